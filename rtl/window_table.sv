// Window coefficient table

module window_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ring port, only used while the engine is idle
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata,

  // coefficient reads from the gauge logic
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_coef
);

  logic        ring_access;
  logic        ring_wait;
  logic        macro_csb;
  logic        macro_web;
  logic [7:0]  macro_addr;
  logic [31:0] macro_dout;
  logic [31:0] capture;

  // time a ring access through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_access <= 1'b0;
      ring_wait <= 1'b0;
      table_done <= 1'b0;
    end else begin
      ring_access <= table_valid;
      ring_wait <= ring_access;
      table_done <= ring_wait;
    end
  end

  // share port 0 between the ring and the gauge reads
  assign macro_csb = ~(ring_access | read_en);
  assign macro_web = ~(ring_access & table_write);
  assign macro_addr = ring_access ? table_addr : read_addr;

  sram_256x32 #(
    .GATED (1'b1)
  ) u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (macro_csb),
    .web     (macro_web),
    .wmask   (4'hF),
    .addr    (macro_addr),
    .din     (table_wdata),
    .dout    (macro_dout)
  );

  // capture the word beside the macro
  always_ff @(posedge clk) begin
    capture <= macro_dout;
  end

  assign table_rdata = capture;
  assign read_coef = capture[15:0];

endmodule
