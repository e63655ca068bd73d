// Unit clock-gate records

package unit_gate_monitor_pkg;

  localparam int MAX_GATES = 32;

  // On the RTL the busiest gates were open on 0.95% of edges in basic (gauge
  // store and control) and 1.22% in workload (post-chirp), with the drain and
  // configuration gates under 0.1% in both. The limit of 10% stays about eight
  // times above that and far from the 100% of an enable stuck at 1.
  localparam real OPEN_LIMIT_PERCENT = 10.0;

  int unsigned gates;
  string       path [MAX_GATES];
  int unsigned edges [MAX_GATES];
  int unsigned open_edges [MAX_GATES];
  int unsigned unknown_edges [MAX_GATES];
  int unsigned off_edges [MAX_GATES];

  // add a gate by the path of its monitor and return its index, -1 past the table
  function automatic int register(input string name);
    int index;
    int cut;

    index = gates;
    gates++;
    if (index >= MAX_GATES) begin
      return -1;
    end
    cut = name.len() - 1;
    while (cut > 0 && name[cut] != ".") begin
      cut--;
    end
    path[index] = name.substr(0, cut - 1);
    return index;
  endfunction

endpackage
