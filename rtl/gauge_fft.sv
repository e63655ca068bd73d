// Working store of the 32-point transform

module gauge_fft (
  input  logic        clk,
  input  logic        rst_n,

  // store reads: a butterfly pair, or one output word through operand a
  input  logic        butterfly_valid,
  input  logic [4:0]  a_index,
  input  logic [4:0]  c_index,
  input  logic [3:0]  twiddle,
  input  logic        fetch_enable,
  output logic [31:0] fetch_data,

  // range bin and window coefficient
  input  logic        load_valid,
  input  logic [4:0]  load_index,
  input  logic [31:0] load_bin,
  input  logic [15:0] load_coef
);

  // Word x[i] lives in bank ^i at row i[4:1]. The two words of a butterfly differ in one
  // index bit, so each bank gives one operand and takes one result in every cycle.
  logic [31:0] bank_even [16];
  logic [31:0] bank_odd [16];

  logic        a_odd;
  logic [3:0]  even_row;
  logic [3:0]  odd_row;
  logic [31:0] even_word;
  logic [31:0] odd_word;

  logic        operand_valid;
  logic [31:0] operand_a;
  logic [31:0] operand_c;
  logic [3:0]  operand_twiddle;
  logic [4:0]  operand_a_index;
  logic [4:0]  operand_c_index;

  logic        write_valid;
  logic        write_top;
  logic [4:0]  top_addr;
  logic [31:0] top_data;
  logic [4:0]  bottom_addr;
  logic [31:0] bottom_data;
  logic        top_even;
  logic        top_odd;
  logic        even_we;
  logic        odd_we;
  logic [3:0]  even_write_row;
  logic [3:0]  odd_write_row;
  logic [31:0] even_write_data;
  logic [31:0] odd_write_data;

  // read one word from each bank and swap them into place
  assign a_odd = ^a_index;
  assign even_row = a_odd ? c_index[4:1] : a_index[4:1];
  assign odd_row = a_odd ? a_index[4:1] : c_index[4:1];
  assign even_word = bank_even[even_row];
  assign odd_word = bank_odd[odd_row];

  // operand a holds while an output word waits
  always_ff @(posedge clk) begin
    if (fetch_enable) begin
      operand_a <= a_odd ? odd_word : even_word;
    end
    operand_c <= a_odd ? even_word : odd_word;
    operand_twiddle <= twiddle;
    operand_a_index <= a_index;
    operand_c_index <= c_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= butterfly_valid;
    end
  end

  assign fetch_data = operand_a;

  gauge_butterfly u_butterfly (
    .clk             (clk),
    .rst_n           (rst_n),
    .butterfly_valid (operand_valid),
    .operand_a       (operand_a),
    .operand_c       (operand_c),
    .twiddle         (operand_twiddle),
    .top_index       (operand_a_index),
    .bottom_index    (operand_c_index),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .load_bin        (load_bin),
    .load_coef       (load_coef),
    .write_valid     (write_valid),
    .write_top       (write_top),
    .top_addr        (top_addr),
    .top_data        (top_data),
    .bottom_addr     (bottom_addr),
    .bottom_data     (bottom_data)
  );

  // steer each result to its bank
  assign top_even = write_top && !(^top_addr);
  assign top_odd = write_top && (^top_addr);
  assign even_we = write_valid && (top_even || !(^bottom_addr));
  assign odd_we = write_valid && (top_odd || (^bottom_addr));
  assign even_write_row = top_even ? top_addr[4:1] : bottom_addr[4:1];
  assign odd_write_row = top_odd ? top_addr[4:1] : bottom_addr[4:1];
  assign even_write_data = top_even ? top_data : bottom_data;
  assign odd_write_data = top_odd ? top_data : bottom_data;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      if (even_we && even_write_row == 4'(r)) begin
        bank_even[r] <= even_write_data;
      end
      if (odd_we && odd_write_row == 4'(r)) begin
        bank_odd[r] <= odd_write_data;
      end
    end
  end

endmodule
