// Sweep-buffer SRAM wrapper

module sram_512x32 #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        csb,
  input  logic        web,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic macro_clk;

  sram_clock_gate #(
    .GATED (GATED)
  ) u_clock_gate (
    .clk         (clk),
    .select_n    (csb),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  // tie off the read-only port 1
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
