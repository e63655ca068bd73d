// Lane clock-gate monitor

module gate_monitor (
  input wire CLK,
  input wire GATE
);

  import gate_monitor_pkg::*;

  int lane;

  // register this cell under its lane
  initial begin
    lane = lane_of($sformatf("%m"));
    cells++;
    if (lane < 0 || lane >= MAX_LANES) begin
      unplaced++;
      $display("[%0t] gate monitor: no lane number in %m", $realtime);
      lane = -1;
    end else begin
      seen[lane]++;
    end
  end

  // The latch closes at the rising edge, so the enable read here is the one that clocks the lane.
  always @(posedge CLK) begin
    if (lane >= 0) begin
      if (GATE === 1'b1) begin
        high_cycles[lane]++;
      end
      if (expect_idle) begin
        if (GATE !== 1'b0) begin
          if (idle_violations[lane] == 0) begin
            $display("[%0t] FAIL lane %0d clock enable is %b while the lane is idle", $realtime, lane, GATE);
          end
          idle_violations[lane]++;
        end else begin
          idle_cycles[lane]++;
        end
      end
    end
  end

endmodule

// RTL lane count, which tells a flattened netlist without cell instances from a lost bind
module lane_probe;

  initial begin
    gate_monitor_pkg::rtl_lanes++;
  end

endmodule

bind lane lane_probe u_lane_probe ();

bind sky130_fd_sc_hd__sdlclkp_4 gate_monitor u_gate_monitor (
  .CLK  (CLK),
  .GATE (GATE)
);
