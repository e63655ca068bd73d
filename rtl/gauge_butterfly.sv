// Butterfly and weighting pipeline

module gauge_butterfly (
  input  logic        clk,
  input  logic        rst_n,

  // butterfly operands from the store
  input  logic        butterfly_valid,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_c,
  input  logic [3:0]  twiddle,
  input  logic [4:0]  top_index,
  input  logic [4:0]  bottom_index,

  // range bin and window coefficient
  input  logic        load_valid,
  input  logic [4:0]  load_index,
  input  logic [31:0] load_bin,
  input  logic [15:0] load_coef,

  // write-back to the store, both results of a butterfly together
  output logic        write_valid,
  output logic        write_top,
  output logic [4:0]  top_addr,
  output logic [31:0] top_data,
  output logic [4:0]  bottom_addr,
  output logic [31:0] bottom_data
);

  logic [15:0] half_sum_real;
  logic [15:0] half_sum_imag;
  logic [16:0] difference_real;
  logic [16:0] difference_imag;
  logic [17:0] difference_sum;
  logic [15:0] twiddle_real;
  logic [15:0] twiddle_difference;
  logic [15:0] twiddle_sum;

  logic        multiply_valid;
  logic        multiply_load;
  logic [4:0]  multiply_addr;
  logic [4:0]  multiply_top_addr;
  logic [31:0] multiply_top_data;
  logic [17:0] term_sum;
  logic [16:0] term_real;
  logic [16:0] term_imag;
  logic [15:0] factor_real;
  logic [15:0] factor_difference;
  logic [15:0] factor_sum;
  logic [1:0]  round_half;
  logic [33:0] first_sum;
  logic [33:0] first_carry;
  logic [33:0] second_sum;
  logic [33:0] second_carry;
  logic [33:0] third_sum;
  logic [33:0] third_carry;
  logic [33:0] real_sum;
  logic [33:0] real_carry;
  logic [33:0] imag_sum;
  logic [33:0] imag_carry;

  logic        combine_valid;
  logic        combine_load;
  logic [4:0]  combine_addr;
  logic [4:0]  combine_top_addr;
  logic [31:0] combine_top_data;
  logic [33:0] first_carry_q;
  logic [33:0] real_sum_q;
  logic [33:0] real_carry_q;
  logic [33:0] imag_sum_q;
  logic [33:0] imag_carry_q;
  logic [18:0] product_real;
  logic [18:0] product_imag;

  logic        scale_valid;
  logic        scale_load;
  logic [4:0]  scale_addr;
  logic [4:0]  scale_top_addr;
  logic [31:0] scale_top_data;
  logic [18:0] scaled_real;
  logic [18:0] scaled_imag;
  logic [18:0] shifted_real;
  logic [18:0] shifted_imag;

  // clip a value shifted down to 19 bits
  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18] && !(&value[17:15])) begin
      return 16'h8000;
    end else if (!value[18] && (|value[17:15])) begin
      return 16'h7FFF;
    end else begin
      return value[15:0];
    end
  endfunction

  // twiddle factor W_real = round(16384 cos(2 pi t / 32))
  function automatic logic [15:0] twiddle_cos(input int t);
    case (t)
      0:       return 16'd16384;
      1:       return 16'd16069;
      2:       return 16'd15137;
      3:       return 16'd13623;
      4:       return 16'd11585;
      5:       return 16'd9102;
      6:       return 16'd6270;
      7:       return 16'd3196;
      8:       return 16'd0;
      9:       return -16'd3196;
      10:      return -16'd6270;
      11:      return -16'd9102;
      12:      return -16'd11585;
      13:      return -16'd13623;
      14:      return -16'd15137;
      default: return -16'd16069;
    endcase
  endfunction

  // twiddle factor W_imag = round(16384 sin(2 pi t / 32))
  function automatic logic [15:0] twiddle_sin(input int t);
    case (t)
      0:       return 16'd0;
      1:       return 16'd3196;
      2:       return 16'd6270;
      3:       return 16'd9102;
      4:       return 16'd11585;
      5:       return 16'd13623;
      6:       return 16'd15137;
      7:       return 16'd16069;
      8:       return 16'd16384;
      9:       return 16'd16069;
      10:      return 16'd15137;
      11:      return 16'd13623;
      12:      return 16'd11585;
      13:      return 16'd9102;
      14:      return 16'd6270;
      default: return 16'd3196;
    endcase
  endfunction

  // look up the factors of the three-multiply complex product
  always_comb begin
    twiddle_real = '0;
    twiddle_difference = '0;
    twiddle_sum = '0;
    for (int t = 0; t < 16; t++) begin
      if (twiddle == 4'(t)) begin
        twiddle_real = twiddle_cos(t);
        twiddle_difference = twiddle_sin(t) - twiddle_cos(t);
        twiddle_sum = twiddle_cos(t) + twiddle_sin(t);
      end
    end
  end

  // add and subtract the operands
  assign half_sum_real = 16'(({operand_a[31], operand_a[31:16]} + {operand_c[31], operand_c[31:16]} + 17'd1) >> 1);
  assign half_sum_imag = 16'(({operand_a[15], operand_a[15:0]} + {operand_c[15], operand_c[15:0]} + 17'd1) >> 1);
  assign difference_real = {operand_a[31], operand_a[31:16]} - {operand_c[31], operand_c[31:16]};
  assign difference_imag = {operand_a[15], operand_a[15:0]} - {operand_c[15], operand_c[15:0]};
  assign difference_sum = {operand_a[31], operand_a[31], operand_a[31:16]}
                        + {operand_a[15], operand_a[15], operand_a[15:0]}
                        - {operand_c[31], operand_c[31], operand_c[31:16]}
                        - {operand_c[15], operand_c[15], operand_c[15:0]};

  // halve the sum for the top output; it waits for the bottom one so that the pair is written together
  always_ff @(posedge clk) begin
    multiply_top_addr <= top_index;
    multiply_top_data <= {half_sum_real, half_sum_imag};
    combine_top_addr <= multiply_top_addr;
    combine_top_data <= multiply_top_data;
    scale_top_addr <= combine_top_addr;
    scale_top_data <= combine_top_data;
    top_addr <= scale_top_addr;
    top_data <= scale_top_data;
  end

  // Select the products. A butterfly uses the three-multiply complex product
  //   real = t_sum * W_real - t_imag * (W_real + W_imag)
  //   imag = t_sum * W_real + t_real * (W_imag - W_real)
  // with t = a - c and t_sum = t_real + t_imag. A bin uses the same products with W_real = 0,
  // the coefficient as both terms, its imaginary part as the second factor and its real part
  // as the third, which is then not negated.
  always_ff @(posedge clk) begin
    term_sum <= difference_sum;
    if (load_valid) begin
      multiply_load <= 1'b1;
      multiply_addr <= load_index;
      term_real <= {1'b0, load_coef};
      term_imag <= {1'b0, load_coef};
      factor_real <= 16'd0;
      factor_difference <= load_bin[15:0];
      factor_sum <= load_bin[31:16];
    end else begin
      multiply_load <= 1'b0;
      multiply_addr <= bottom_index;
      term_real <= difference_real;
      term_imag <= difference_imag;
      factor_real <= twiddle_real;
      factor_difference <= twiddle_difference;
      factor_sum <= twiddle_sum;
    end
  end

  // multiply, first stage: three products in carry-save form, half an output step added to the shared one
  assign round_half = multiply_load ? 2'd2 : 2'd1;

  gauge_multiplier #(.TERM_WIDTH(18)) u_first (
    .term       (term_sum),
    .factor     (factor_real),
    .negate     (1'b0),
    .round_bits (round_half),
    .sum        (first_sum),
    .carry      (first_carry)
  );

  gauge_multiplier #(.TERM_WIDTH(17)) u_second (
    .term       (term_real),
    .factor     (factor_difference),
    .negate     (1'b0),
    .round_bits (2'd0),
    .sum        (second_sum),
    .carry      (second_carry)
  );

  gauge_multiplier #(.TERM_WIDTH(17)) u_third (
    .term       (term_imag),
    .factor     (factor_sum),
    .negate     (!multiply_load),
    .round_bits (2'd0),
    .sum        (third_sum),
    .carry      (third_carry)
  );

  // add the shared sum row to both products; its carry row waits for the next stage
  assign real_sum = third_sum ^ third_carry ^ first_sum;
  assign real_carry = ((third_sum & third_carry) | (third_sum & first_sum) | (third_carry & first_sum)) << 1;
  assign imag_sum = second_sum ^ second_carry ^ first_sum;
  assign imag_carry = ((second_sum & second_carry) | (second_sum & first_sum) | (second_carry & first_sum)) << 1;

  always_ff @(posedge clk) begin
    combine_load <= multiply_load;
    combine_addr <= multiply_addr;
    first_carry_q <= first_carry;
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // multiply, second stage: resolve the carries, kept from bit 15 up
  assign product_real = 19'((real_sum_q + real_carry_q + first_carry_q) >> 15);
  assign product_imag = 19'((imag_sum_q + imag_carry_q + first_carry_q) >> 15);

  always_ff @(posedge clk) begin
    scale_load <= combine_load;
    scale_addr <= combine_addr;
    scaled_real <= product_real;
    scaled_imag <= product_imag;
  end

  // shift by 16 for a weighted bin and by 15 for a butterfly, then clip
  assign shifted_real = scale_load ? {scaled_real[18], scaled_real[18:1]} : scaled_real;
  assign shifted_imag = scale_load ? {scaled_imag[18], scaled_imag[18:1]} : scaled_imag;

  always_ff @(posedge clk) begin
    write_top <= !scale_load;
    bottom_addr <= scale_addr;
    bottom_data <= {saturate(shifted_real), saturate(shifted_imag)};
  end

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      combine_valid <= 1'b0;
      scale_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      multiply_valid <= butterfly_valid | load_valid;
      combine_valid <= multiply_valid;
      scale_valid <= combine_valid;
      write_valid <= scale_valid;
    end
  end

endmodule
