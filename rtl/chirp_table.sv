// Chirp table, two identical copies

module chirp_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ring port
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata,

  // pre-chirp reads from copy 0
  input  logic        pre_read,
  input  logic [7:0]  pre_index,
  output logic [23:0] pre_value,

  // kernel reads from copy 1
  input  logic        kernel_read,
  input  logic [7:0]  kernel_index,
  output logic [23:0] kernel_value
);

  logic [1:0]  select_n;
  logic        write_n;
  logic [7:0]  address [2];
  logic [31:0] data;
  wire [31:0]  dout [2];
  logic [31:0] capture [2];
  logic [2:0]  ring_pending;

  // register the macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_n <= 2'b11;
      write_n <= 1'b1;
    end else if (table_valid) begin
      select_n <= {~table_write, 1'b0};
      write_n <= ~table_write;
    end else begin
      select_n <= {~kernel_read, ~pre_read};
      write_n <= 1'b1;
    end
  end

  // register the macro address and data
  always_ff @(posedge clk) begin
    if (table_valid) begin
      address[0] <= table_addr;
      address[1] <= table_addr;
    end else begin
      address[0] <= pre_index;
      address[1] <= kernel_index;
    end
    data <= table_wdata;
  end

  // macros with a capture register at each
  for (genvar c = 0; c < 2; c++) begin : g_copy
    sram_256x32 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .csb     (select_n[c]),
      .web     (write_n),
      .wmask   (4'hF),
      .addr    (address[c]),
      .din     (data),
      .dout    (dout[c])
    );

    always_ff @(posedge clk) begin
      capture[c] <= dout[c];
    end
  end

  // cosine in bits 27:16, sine in bits 11:0
  assign pre_value = {capture[0][27:16], capture[0][11:0]};
  assign kernel_value = {capture[1][27:16], capture[1][11:0]};

  // answer the ring once copy 0 is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending <= '0;
    end else begin
      ring_pending <= {ring_pending[1:0], table_valid};
    end
  end

  assign table_done = ring_pending[2];
  assign table_rdata = capture[0];

endmodule
