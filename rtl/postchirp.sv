// Post-chirp multiplier

module postchirp
  import ofdr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // sequencing
  input  logic               job_start,
  input  logic               start,
  input  logic               sweep_accept,
  input  logic [4:0]         bin_shift,
  output logic               busy,

  // drain chain head
  input  logic [ACC_W-1:0]   head_r,
  input  logic [ACC_W-1:0]   head_i,
  input  logic [TABLE_W-1:0] head_c,
  input  logic [TABLE_W-1:0] head_s,
  output logic               drain_shift,

  // range-buffer writes
  output logic               write_en,
  output logic [7:0]         write_addr,
  output logic [31:0]        write_data
);

  localparam int LANE_W = $clog2(LANES + 1);
  localparam int SUM_W = ACC_W + TABLE_W + 1;
  localparam int SHIFT_W = SUM_W - 15;

  logic                      gated_clk;
  logic [4:0]                shift;
  logic                      active;
  logic [3:0]                step;
  logic [LANE_W-1:0]         lanes_left;
  logic [5:0]                bin;

  logic signed [SUM_W-1:0]   multiplicand;
  logic [TABLE_W:3]          upper_slices;
  logic signed [3:0]         slice;
  logic signed [SUM_W-1:0]   partial;
  logic signed [SUM_W-1:0]   sum;
  logic signed [SHIFT_W-1:0] scaled;
  logic signed [SHIFT_W-1:0] shifted;
  logic signed [SHIFT_W:0]   incremented;
  logic signed [SHIFT_W-1:0] rounded;
  logic [15:0]               saturated;
  logic [15:0]               bin_value;
  logic [15:0]               real_part;

  logic signed [TABLE_W:0]   table_value;

  // stage tags: valid, first and last slice of a pair, imaginary half
  logic                      operand_valid;
  logic                      operand_first;
  logic                      operand_last;
  logic                      operand_imag;
  logic                      partial_valid;
  logic                      partial_first;
  logic                      partial_last;
  logic                      partial_imag;
  logic                      sum_done;
  logic                      sum_imag;
  logic                      shift_done;
  logic                      shift_imag;
  logic                      value_done;
  logic                      value_imag;

  // Gate the unit between passes. Job start, pass start and sweep accept load
  // registers while the unit is idle, so they open the gate too.
  unit_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | start | job_start | sweep_accept),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // Each drained bin takes sixteen cycles, four 3-bit slices for each of the products
  // r*c, i*s, i*c and r*(-s). The head is read at the first slice of each product, so
  // the drain can shift during the last product.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      lanes_left <= '0;
      bin <= '0;
      drain_shift <= 1'b0;
    end else begin
      drain_shift <= active && (step == 4'd12);
      if (job_start) begin
        bin <= '0;
      end
      if (start) begin
        active <= 1'b1;
        step <= '0;
        lanes_left <= LANE_W'(LANES);
      end else if (active) begin
        step <= step + 1'b1;
        if (step == 4'd15) begin
          lanes_left <= lanes_left - 1'b1;
          bin <= bin + 1'b1;
          if (lanes_left == LANE_W'(1) || bin == 6'd63) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // Select the table value of each product. Negating s here leaves a plain sum, and
  // the extra bit keeps -(-2048) exact.
  assign table_value = (step[3:2] == 2'd3) ? -(TABLE_W+1)'($signed(head_s)) :
                       step[2] ? (TABLE_W+1)'($signed(head_s)) :
                       (TABLE_W+1)'($signed(head_c));

  // load a product's operands, then step through the slices, the top slice signed
  always_ff @(posedge gated_clk) begin
    if (step[1:0] == 2'd0) begin
      multiplicand <= SUM_W'($signed((step[3:2] == 2'd0 || step[3:2] == 2'd3) ? head_r : head_i));
      upper_slices <= table_value[TABLE_W:3];
      slice <= {1'b0, table_value[2:0]};
    end else begin
      multiplicand <= multiplicand <<< 3;
      case (step[1:0])
        2'd1: slice <= {1'b0, upper_slices[5:3]};
        2'd2: slice <= {1'b0, upper_slices[8:6]};
        default: slice <= upper_slices[12:9];
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_imag <= 1'b0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_imag <= 1'b0;
      sum_done <= 1'b0;
      sum_imag <= 1'b0;
      shift_done <= 1'b0;
      shift_imag <= 1'b0;
      value_done <= 1'b0;
      value_imag <= 1'b0;
    end else begin
      operand_valid <= active;
      operand_first <= (step[2:0] == 3'd0);
      operand_last <= (step[2:0] == 3'd7);
      operand_imag <= step[3];
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last <= operand_valid && operand_last;
      partial_imag <= operand_imag;
      sum_done <= partial_last;
      sum_imag <= partial_imag;
      shift_done <= sum_done;
      shift_imag <= sum_imag;
      value_done <= shift_done;
      value_imag <= shift_imag;
    end
  end

  // multiply by one slice
  always_ff @(posedge gated_clk) begin
    partial <= SUM_W'(multiplicand * slice);
  end

  // sum the slices of a pair of products
  always_ff @(posedge gated_clk) begin
    if (partial_valid) begin
      sum <= (partial_first ? '0 : sum) + partial;
    end
  end

  // keep the job's bin shift
  always_ff @(posedge gated_clk) begin
    if (sweep_accept) begin
      shift <= bin_shift;
    end
  end

  // shift by 15 + bin_shift, rounding deferred
  assign scaled = SHIFT_W'(sum >>> 15);

  always_ff @(posedge gated_clk) begin
    shifted <= scaled >>> shift;
  end

  // round the last bit and saturate to 16 bits
  assign incremented = shifted + 35'sd1;
  assign rounded = SHIFT_W'(incremented >>> 1);

  assign saturated = (rounded > 34'sd32767) ? 16'h7FFF :
                     (rounded < -34'sd32768) ? 16'h8000 :
                     rounded[15:0];

  always_ff @(posedge gated_clk) begin
    bin_value <= saturated;
  end

  // pair the real and imaginary halves into one word
  always_ff @(posedge gated_clk) begin
    if (value_done && !value_imag) begin
      real_part <= bin_value;
    end
    if (value_done && value_imag) begin
      write_data <= {real_part, bin_value};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      write_addr <= '0;
    end else begin
      write_en <= value_done && value_imag;
      if (job_start) begin
        write_addr <= '0;
      end else if (write_en) begin
        write_addr <= write_addr + 1'b1;
      end
    end
  end

  assign busy = active | operand_valid | partial_valid | sum_done | shift_done | value_done | write_en;

endmodule
