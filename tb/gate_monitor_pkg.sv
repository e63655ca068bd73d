// Lane clock-gate records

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
