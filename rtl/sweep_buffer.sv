// Sweep buffer

module sweep_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // record writes
  input  logic        write_en,
  input  logic [11:0] write_index,
  input  logic [15:0] write_data,

  // sample reads
  input  logic        read_en,
  input  logic [11:0] read_index,
  output logic [15:0] sample
);

  logic [3:0]  select_n;
  logic        write_n;
  logic        half;
  logic [1:0]  bank;
  logic [8:0]  address;
  logic [15:0] data;
  wire [31:0]  dout [4];
  logic [31:0] capture [4];
  logic [1:0]  bank_d1;
  logic [1:0]  bank_d2;
  logic        half_d1;
  logic        half_d2;
  logic [31:0] word;

  // register the macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_n <= 4'hF;
      write_n <= 1'b1;
    end else begin
      select_n <= 4'hF;
      write_n <= 1'b1;
      if (write_en) begin
        select_n[write_index[11:10]] <= 1'b0;
        write_n <= 1'b0;
      end else if (read_en) begin
        select_n[read_index[11:10]] <= 1'b0;
      end
    end
  end

  // register the macro address and data
  always_ff @(posedge clk) begin
    if (write_en) begin
      bank <= write_index[11:10];
      address <= write_index[9:1];
      half <= write_index[0];
    end else begin
      bank <= read_index[11:10];
      address <= read_index[9:1];
      half <= read_index[0];
    end
    data <= write_data;
  end

  // macros with a capture register at each
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_512x32 #(
      .GATED (1'b1)
    ) u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .csb     (select_n[b]),
      .web     (write_n),
      .wmask   ({half, half, ~half, ~half}),
      .addr    (address),
      .din     ({data, data}),
      .dout    (dout[b])
    );

    always_ff @(posedge clk) begin
      capture[b] <= dout[b];
    end
  end

  // delay the bank and half to the capture
  always_ff @(posedge clk) begin
    bank_d1 <= bank;
    bank_d2 <= bank_d1;
    half_d1 <= half;
    half_d2 <= half_d1;
  end

  // select the bank and half
  assign word = capture[bank_d2];

  always_ff @(posedge clk) begin
    sample <= half_d2 ? word[31:16] : word[15:0];
  end

endmodule
