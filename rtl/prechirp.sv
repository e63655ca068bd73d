// Pre-chirp multiplier

module prechirp (
  input  logic        clk,
  input  logic [15:0] sample,
  input  logic [11:0] pre_c,
  input  logic [11:0] pre_s,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  logic signed [15:0] x;
  logic signed [21:0] real_high;
  logic signed [21:0] real_low;
  logic signed [21:0] imag_high;
  logic signed [21:0] imag_low;
  logic signed [27:0] real_sum;
  logic signed [27:0] imag_sum;

  assign x = sample;

  // form partial products over the table value halves
  always_ff @(posedge clk) begin
    real_high <= x * $signed(pre_c[11:6]);
    real_low <= x * $signed({1'b0, pre_c[5:0]});
    imag_high <= x * $signed(pre_s[11:6]);
    imag_low <= x * $signed({1'b0, pre_s[5:0]});
  end

  // add, negate the imaginary part and round to 12 bits
  assign real_sum = (28'(real_high) <<< 6) + 28'(real_low) + 28'sd16384;
  assign imag_sum = 28'sd16384 - (28'(imag_high) <<< 6) - 28'(imag_low);

  always_ff @(posedge clk) begin
    out_i <= 12'(real_sum >>> 15);
    out_q <= 12'(imag_sum >>> 15);
  end

endmodule
