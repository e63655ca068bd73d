// Unit clock gate

module unit_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Use another scan gate cell than the lanes' gate, so that each kind has
  // its own monitor. The flow keeps this cell from being resized.
  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
