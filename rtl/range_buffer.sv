// Range buffer, ping-pong banks

module range_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [1:0]  bank_owned,

  // engine writes to the bank it owns
  input  logic        write_en,
  input  logic        write_bank,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  // gauge-unit reads from the banks it owns
  input  logic        read_en,
  input  logic        read_bank,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  wire [31:0]  dout [2];
  logic [31:0] capture [2];
  logic        read_bank_d1;
  logic        read_bank_d2;

  // each bank serves its owner alone
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic gauge_read;
    logic engine_write;

    assign gauge_read = bank_owned[b] && read_en && (read_bank == b[0]);
    assign engine_write = !bank_owned[b] && write_en && (write_bank == b[0]);

    sram_256x32 #(
      .GATED (1'b1)
    ) u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .csb     (!(gauge_read || engine_write)),
      .web     (!engine_write),
      .wmask   (4'hF),
      .addr    (bank_owned[b] ? read_addr : write_addr),
      .din     (write_data),
      .dout    (dout[b])
    );

    always_ff @(posedge clk) begin
      capture[b] <= dout[b];
    end
  end

  // select the bank two cycles after the read
  always_ff @(posedge clk) begin
    read_bank_d1 <= read_bank;
    read_bank_d2 <= read_bank_d1;
  end

  assign read_data = capture[read_bank_d2];

endmodule
