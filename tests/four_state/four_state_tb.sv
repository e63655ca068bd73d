// Four-state reset check

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 11.764;
  localparam real SMP_PERIOD = 16.0;
  localparam real RING_PERIOD = 50.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        smp_clk = 1'b0;
  logic        smp_rst_n;
  logic        smp_valid;
  logic        smp_start;
  logic [15:0] smp_data;
  logic        spec_valid;
  logic        spec_ready;
  logic        spec_last;
  logic [31:0] spec_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  ofdr_engine dut (.*);

  // run length and reset lengths, in cycles of each reset's own clock
  int unsigned cycles = 400;
  int unsigned core_reset_cycles = 4;
  int unsigned smp_reset_cycles = 4;
  int unsigned ring_reset_cycles = 4;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("smp_reset_cycles=%d", smp_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));

    // Stop a run whose clocks or resets never get going.
    #(RING_PERIOD * (ring_reset_cycles + 4) + SMP_PERIOD * (smp_reset_cycles + 4) +
      CORE_PERIOD * (core_reset_cycles + cycles + 100));
    $display("FOUR-STATE FAIL: time-out before %0d checked core cycles", cycles);
    $fatal(1);
  end

  // free-running clocks with unrelated first edges
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    #7.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // idle inputs, functional mode
  initial begin
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_data = 16'h0000;
    spec_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
  end

  // resets at their minimum length unless a plusarg changes it
  logic core_released;
  logic smp_released;
  logic ring_released;

  reset_pulse #(.NAME("core")) u_core_reset (
    .clk      (core_clk),
    .cycles   (core_reset_cycles),
    .rst_n    (core_rst_n),
    .released (core_released)
  );

  reset_pulse #(.NAME("sample")) u_smp_reset (
    .clk      (smp_clk),
    .cycles   (smp_reset_cycles),
    .rst_n    (smp_rst_n),
    .released (smp_released)
  );

  reset_pulse #(.NAME("ring")) u_ring_reset (
    .clk      (ring_clk),
    .cycles   (ring_reset_cycles),
    .rst_n    (ring_rst_n),
    .released (ring_released)
  );

  // show the unknown start
  initial begin
    #10;
    $display("[%0t] before reset: spec_valid %b spec_last %b ring_out_valid %b scan_out %b",
             $realtime, spec_valid, spec_last, ring_out_valid, scan_out);
  end

  // bookkeeping
  int unsigned errors;
  int unsigned spec_data_unknown;
  int unsigned spec_data_unknown_valid;
  int unsigned ring_data_unknown;
  int unsigned ring_data_unknown_valid;
  int unsigned spec_words;
  int unsigned ring_bytes;

  task automatic control_check(input string name, input logic [7:0] value, input int width);
    if ((^value) === 1'bx) begin
      errors++;
      if (errors <= 20 && width == 1) begin
        $display("[%0t] FAIL %s is %b after reset", $realtime, name, value[0]);
      end
      if (errors <= 20 && width > 1) begin
        $display("[%0t] FAIL %s is %b after reset", $realtime, name, value);
      end
    end
  endtask

  // Check every control output between rising edges of the core clock once
  // all three resets are released; data outputs only count where valid.
  int unsigned core_cycle;
  int unsigned scan_out_unknown;

  always @(negedge core_clk) begin
    if (core_released && smp_released && ring_released) begin
      core_cycle++;
      control_check("spec_valid", {7'b0, spec_valid}, 1);
      control_check("spec_last", {7'b0, spec_last}, 1);
      control_check("ring_out_valid", {7'b0, ring_out_valid}, 1);
      // scan_out is the data of the scan shift: outside shift it shows the
      // last flop of a chain, which may hold no reset value, so it is only
      // reported.
      if ($isunknown(scan_out)) begin
        scan_out_unknown++;
      end
      if ($isunknown(spec_data)) begin
        spec_data_unknown++;
      end
      if (spec_valid === 1'b1) begin
        spec_words++;
        if ($isunknown(spec_data)) begin
          spec_data_unknown_valid++;
          errors++;
          $display("[%0t] FAIL spec_data is %h while spec_valid is high", $realtime, spec_data);
        end
      end
      if (core_cycle % 100 == 0) begin
        $display("[%0t] core cycle %0d: %0d errors", $realtime, core_cycle, errors);
      end
      if (core_cycle == cycles) begin
        finish_run();
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      control_check("ring_out_valid", {7'b0, ring_out_valid}, 1);
      if ($isunknown(ring_out_data)) begin
        ring_data_unknown++;
      end
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        if ($isunknown(ring_out_data)) begin
          ring_data_unknown_valid++;
          errors++;
          $display("[%0t] FAIL ring_out_data is %h while ring_out_valid is high", $realtime, ring_out_data);
        end
      end
    end
  end

  // summary
  task automatic finish_run();
    $display("checked %0d core cycles after the last reset release", core_cycle);
    $display("spec_data unknown in %0d cycles, %0d of them with spec_valid high (%0d words)",
             spec_data_unknown, spec_data_unknown_valid, spec_words);
    $display("ring_out_data unknown in %0d ring cycles, %0d of them with ring_out_valid high (%0d bytes)",
             ring_data_unknown, ring_data_unknown_valid, ring_bytes);
    $display("scan_out unknown in %0d core cycles (scan data, not judged outside shift)", scan_out_unknown);
    $display("final control outputs: spec_valid %b spec_last %b ring_out_valid %b", spec_valid, spec_last,
             ring_out_valid);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d unknown control or valid data samples", errors);
    $fatal(1);
  endtask

endmodule
