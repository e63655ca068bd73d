// SRAM clock monitor

package sram_clock_monitor_pkg;

  // gated macros, by instance path; the chirp table runs on the free clock
  localparam int GATED_MACROS = 7;

  int unsigned macros;
  int unsigned gated;
  int unsigned failures;

  function automatic bit is_gated(input string path);
    string key;

    key = "u_chirp_table";
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage

module sram_clock_monitor (
  input wire clk0,
  input wire csb0
);

  import sram_clock_monitor_pkg::*;

  bit          gated_macro;
  int unsigned edges;
  int unsigned selected;
  int unsigned idle;
  int unsigned off_phase;

  initial begin
    gated_macro = is_gated($sformatf("%m"));
    macros++;
    if (gated_macro) begin
      gated++;
    end
  end

  // A gated macro must see a clock edge only while it is selected, and on
  // the core clock's rising edge.
  always @(posedge clk0) begin
    edges++;
    if ($root.ofdr_engine_tb.core_clk !== 1'b1) begin
      if (off_phase == 0) begin
        $display("[%0t] FAIL %m clocked off the core clock's rising edge", $realtime);
        failures++;
      end
      off_phase++;
    end
    if (csb0 === 1'b0) begin
      selected++;
    end else begin
      if (gated_macro && idle == 0) begin
        $display("[%0t] FAIL %m clocked while deselected (csb0 %b)", $realtime, csb0);
        failures++;
      end
      idle++;
    end
  end

  final begin
    $display("sram clock: %m %s, %0d edges, %0d selected, %0d deselected", gated_macro ? "gated" : "free",
             edges, selected, idle);
  end

endmodule

// verdict over all macros
module sram_clock_verdict;

  import sram_clock_monitor_pkg::*;

  final begin
    if (gated != GATED_MACROS) begin
      $display("SRAM-GATING FAIL: %0d gated macros of %0d seen, expected %0d", gated, macros, GATED_MACROS);
    end else if (failures != 0) begin
      $display("SRAM-GATING FAIL: %0d gated macros clocked while deselected or off the core clock's rising edge",
               failures);
    end else begin
      $display("SRAM-GATING PASS: %0d gated macros of %0d clocked only while selected", gated, macros);
    end
  end

endmodule

bind ofdr_engine_tb sram_clock_verdict u_sram_clock_verdict ();

bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_clock_monitor u_sram_clock_monitor (
  .clk0 (clk0),
  .csb0 (csb0)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 sram_clock_monitor u_sram_clock_monitor (
  .clk0 (clk0),
  .csb0 (csb0)
);
