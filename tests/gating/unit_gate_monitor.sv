// Unit clock-gate monitor

module unit_gate_monitor (
  input wire CLK,
  input wire GATE,
  input wire SCE
);

  import unit_gate_monitor_pkg::*;

  int index = -1;
  bit known;

  // register this cell by its path, without the monitor's own name
  initial begin
    index = register($sformatf("%m"));
  end

  // The latch closes at the rising edge, so GATE here is the enable that clocks the bank.
  // A gate fed from the wrong clock phase rises while the bench's core clock is low.
  always @(posedge CLK) begin
    if (index >= 0 && SCE === 1'b0) begin
      edges[index]++;
      if ($root.ofdr_engine_tb.core_clk !== 1'b1) begin
        off_edges[index]++;
      end
      if (GATE === 1'b1) begin
        open_edges[index]++;
        known = 1'b1;
      end else if (GATE === 1'b0) begin
        known = 1'b1;
      end else if (known) begin
        if (unknown_edges[index] == 0) begin
          $display("[%0t] FAIL unit clock gate %s has enable %b", $realtime, path[index], GATE);
        end
        unknown_edges[index]++;
      end
    end
  end

endmodule

// Unit clock-gate verdict
module unit_gate_report;

  import unit_gate_monitor_pkg::*;

  final begin
    int expected;
    string reason;
    real percent;

    reason = "";
    if (!$value$plusargs("unit_gates=%d", expected)) begin
      reason = "no expected gate count (+unit_gates=N)";
    end else if (gates != expected) begin
      reason = $sformatf("%0d unit clock gates seen, expected %0d", gates, expected);
    end
    if (gates > MAX_GATES) begin
      reason = $sformatf("%0d unit clock gates seen, the monitor holds %0d", gates, MAX_GATES);
    end

    // list each gate and keep the first fault
    for (int i = 0; i < gates && i < MAX_GATES; i++) begin
      string fault;

      percent = edges[i] == 0 ? 0.0 : 100.0 * open_edges[i] / edges[i];
      $display("unit clock gate %s: open on %0d of %0d edges (%0.2f%%)", path[i], open_edges[i], edges[i], percent);
      fault = "";
      if (edges[i] == 0) begin
        fault = $sformatf("%s saw no clock edge", path[i]);
      end else if (off_edges[i] > 0) begin
        fault = $sformatf("%s clocked off the core clock's rising edge on %0d edges", path[i], off_edges[i]);
      end else if (unknown_edges[i] > 0) begin
        fault = $sformatf("%s had an unknown enable on %0d edges", path[i], unknown_edges[i]);
      end else if (percent > OPEN_LIMIT_PERCENT) begin
        fault = $sformatf("%s open on %0.2f%% of edges, over the limit of %0.1f%%", path[i], percent,
                          OPEN_LIMIT_PERCENT);
      end
      if (fault != "") begin
        $display("FAIL unit clock gate %s", fault);
        if (reason == "") begin
          reason = fault;
        end
      end
    end

    if (reason == "") begin
      $display("UNIT-GATING PASS");
    end else begin
      $display("UNIT-GATING FAIL: %s", reason);
    end
  end

endmodule

// The verdict binds to the bench's top, because the bench itself has no hook for it.
bind ofdr_engine_tb unit_gate_report u_unit_gate_report ();

bind sky130_fd_sc_hd__sdlclkp_2 unit_gate_monitor u_unit_gate_monitor (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE)
);
