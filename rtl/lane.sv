// Complex multiply-accumulate lane

module lane
  import ofdr_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    enable,

  // broadcast sample and flags
  input  logic [TABLE_W-1:0]      sample_i,
  input  logic [TABLE_W-1:0]      sample_q,
  input  logic                    post_latch,
  input  logic                    acc_first,
  input  logic                    drain_load,
  input  logic                    drain_shift,

  // kernel shift chain
  input  logic [TABLE_W-1:0]      kernel_in_c,
  input  logic [TABLE_W-1:0]      kernel_in_s,
  output logic [TABLE_W-1:0]      kernel_c,
  output logic [TABLE_W-1:0]      kernel_s,

  // drain chain towards the head
  input  logic [ACC_W-1:0]        drain_in_r,
  input  logic [ACC_W-1:0]        drain_in_i,
  input  logic [TABLE_W-1:0]      drain_in_c,
  input  logic [TABLE_W-1:0]      drain_in_s,
  output logic [ACC_W-1:0]        drain_r,
  output logic [ACC_W-1:0]        drain_i,
  output logic [TABLE_W-1:0]      drain_c,
  output logic [TABLE_W-1:0]      drain_s
);

  localparam int PART_W = 18;
  localparam int MUL_W = PRODUCT_W - 1;

  logic                       gated_clk;
  logic                       drain_clk;
  logic signed [TABLE_W-1:0]  operand_i;
  logic signed [TABLE_W-1:0]  operand_q;
  logic signed [PART_W-1:0]   high [4];
  logic signed [PART_W-1:0]   low [4];
  logic signed [MUL_W-1:0]    product [4];
  logic signed [PRODUCT_W-1:0] sum_r;
  logic signed [PRODUCT_W-1:0] sum_i;
  logic signed [ACC_W-1:0]    acc_r;
  logic signed [ACC_W-1:0]    acc_i;
  logic signed [ACC_W-1:0]    base_r;
  logic signed [ACC_W-1:0]    base_i;
  logic signed [ACC_W-1:0]    next_r;
  logic signed [ACC_W-1:0]    next_i;
  logic [TABLE_W-1:0]         post_c;
  logic [TABLE_W-1:0]         post_s;

  // gate the arithmetic and kernel registers
  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // split a product over the kernel value halves
  function automatic logic signed [PART_W-1:0] high_part(input logic signed [TABLE_W-1:0] a,
                                                         input logic [5:0] h);
    high_part = a * $signed(h);
  endfunction

  function automatic logic signed [PART_W-1:0] low_part(input logic signed [TABLE_W-1:0] a,
                                                        input logic [5:0] h);
    low_part = a * $signed({1'b0, h});
  endfunction

  // latch the operands and shift the kernel
  always_ff @(posedge gated_clk) begin
    operand_i <= sample_i;
    operand_q <= sample_q;
    kernel_c <= kernel_in_c;
    kernel_s <= kernel_in_s;
  end

  // keep h(k) of sample 0 as the post-chirp value
  always_ff @(posedge gated_clk) begin
    if (post_latch) begin
      post_c <= kernel_c;
      post_s <= kernel_s;
    end
  end

  // multiply, first stage: i*c, q*s, i*s, q*c
  always_ff @(posedge gated_clk) begin
    high[0] <= high_part(operand_i, kernel_c[11:6]);
    low[0] <= low_part(operand_i, kernel_c[5:0]);
    high[1] <= high_part(operand_q, kernel_s[11:6]);
    low[1] <= low_part(operand_q, kernel_s[5:0]);
    high[2] <= high_part(operand_i, kernel_s[11:6]);
    low[2] <= low_part(operand_i, kernel_s[5:0]);
    high[3] <= high_part(operand_q, kernel_c[11:6]);
    low[3] <= low_part(operand_q, kernel_c[5:0]);
  end

  // multiply, second stage
  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 4; p++) begin
      product[p] <= (MUL_W'(high[p]) <<< 6) + MUL_W'(low[p]);
    end
  end

  // complex sum
  always_ff @(posedge gated_clk) begin
    sum_r <= product[0] - product[1];
    sum_i <= product[2] + product[3];
  end

  // accumulate, restarting at sample 0
  assign base_r = acc_first ? '0 : acc_r;
  assign base_i = acc_first ? '0 : acc_i;
  assign next_r = base_r + ACC_W'(sum_r);
  assign next_i = base_i + ACC_W'(sum_i);

  always_ff @(posedge gated_clk) begin
    acc_r <= next_r;
    acc_i <= next_i;
  end

  // Load the drain from the adder output, so the last sum needs no extra cycle.
  // The drain has a gate of its own, open on its load and shift only, so that
  // it finishes after the lane is gated.
  unit_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load | drain_shift),
    .test_enable (scan_en),
    .gclk        (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_r <= drain_load ? next_r : drain_in_r;
    drain_i <= drain_load ? next_i : drain_in_i;
    drain_c <= drain_load ? post_c : drain_in_c;
    drain_s <= drain_load ? post_s : drain_in_s;
  end

endmodule
