// SRAM clock gate

module sram_clock_gate #(
  parameter bit GATED = 1'b0
) (
  input  logic clk,
  input  logic select_n,
  input  logic test_enable,
  output logic gclk
);

  // Clock a gated macro only in the cycles that select it, because the macro
  // draws its clock power whether it is selected or not.
  if (GATED) begin : g_gate
    sky130_fd_sc_hd__sdlclkp_1 u_cell (
      .CLK  (clk),
      .GATE (!select_n),
      .SCE  (test_enable),
      .GCLK (gclk)
    );
  end else begin : g_free
    assign gclk = clk;
  end

endmodule
