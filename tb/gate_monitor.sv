// Lane clock-gate monitor

package gate_monitor_pkg;

  localparam int MAX_LANES = 8;

  // set by the bench while every lane must be gated
  bit          expect_idle;

  int unsigned cells;
  int unsigned unplaced;
  int unsigned rtl_lanes;
  int unsigned seen [MAX_LANES];
  int unsigned high_cycles [MAX_LANES];
  int unsigned idle_cycles [MAX_LANES];
  int unsigned idle_violations [MAX_LANES];

  // lane number from an instance path, -1 without one
  function automatic int lane_of(input string path);
    string key;
    int value;

    key = "g_lane[";
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        value = 0;
        for (int k = i + key.len(); k < path.len() && path[k] inside {["0":"9"]}; k++) begin
          value = value * 10 + int'(path[k] - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

endpackage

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
