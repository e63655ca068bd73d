// Chirp generator

module chirp_gen
  import ofdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // committed zoom settings, taken at the start sample
  input  logic        sweep_accept,
  input  logic [31:0] zoom_start,
  input  logic [31:0] zoom_step,

  // sequencing
  input  logic        setup,
  input  logic        kernel_load,
  input  logic        kernel_run,
  input  logic        sample_load,
  input  logic        sample_run,
  input  logic        stepper_start,
  input  logic        stepper_reinit,
  input  logic        window_advance,

  // table reads
  output logic [7:0]  pre_index,
  output logic        kernel_read,
  output logic [7:0]  kernel_index,
  input  logic [23:0] pre_value,
  input  logic [23:0] kernel_value,

  // table values after the quadrant fix
  output logic [11:0] pre_c,
  output logic [11:0] pre_s,
  output logic [11:0] kernel_c,
  output logic [11:0] kernel_s
);

  localparam int STEP_W = $clog2(2 * LANES + 1);

  logic [31:0]        start;
  logic [PHASE_W-1:0] step;
  logic [PHASE_W-1:0] window_phase;
  logic [PHASE_W-1:0] pre_phase;
  logic [PHASE_W-1:0] pre_delta;
  logic [PHASE_W-1:0] next_kernel;
  logic [PHASE_W-1:0] next_odd;
  logic [PHASE_W-1:0] kernel_phase;
  logic [PHASE_W-1:0] kernel_delta;
  logic [STEP_W-1:0]  steps_left;
  logic [1:0]         pre_quadrant [3];
  logic [1:0]         kernel_quadrant [4];

  // keep the job's settings beside the phase adders
  always_ff @(posedge clk) begin
    if (sweep_accept) begin
      start <= zoom_start;
      step <= PHASE_W'(zoom_step);
    end
  end

  // rotate a quarter-wave entry into its quadrant
  function automatic logic [23:0] rotate(input logic [1:0] quadrant, input logic [11:0] c,
                                         input logic [11:0] s);
    case (quadrant)
      2'd0: rotate = {c, s};
      2'd1: rotate = {-s, c};
      2'd2: rotate = {-c, -s};
      default: rotate = {s, -c};
    endcase
  endfunction

  // start phase increment of each window: 2 Fw + S
  always_ff @(posedge clk) begin
    if (setup) begin
      window_phase <= {start, 1'b0} + step;
    end else if (window_advance) begin
      window_phase <= window_phase + {step[PHASE_W-8:0], 7'd0};
    end
  end

  // step the pre-chirp phase once a sample
  always_ff @(posedge clk) begin
    if (sample_load) begin
      pre_phase <= '0;
      pre_delta <= window_phase;
    end else if (sample_run) begin
      pre_phase <= pre_phase + pre_delta;
      pre_delta <= pre_delta + {step[PHASE_W-2:0], 1'b0};
    end
  end

  // Step the start of the next pass upwards while the current pass runs. The pair
  // holds S m^2 and S (2m - 1) for the first kernel index m of a pass. One step of m
  // takes two cycles, so that each register sees a two-operand add.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
    end else if (setup || (stepper_start && stepper_reinit)) begin
      steps_left <= STEP_W'(2 * LANES - 4);
    end else if (stepper_start) begin
      steps_left <= STEP_W'(2 * LANES);
    end else if (steps_left != '0) begin
      steps_left <= steps_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (setup || (stepper_start && stepper_reinit)) begin
      next_kernel <= step;
      next_odd <= step;
    end else if (steps_left[0]) begin
      next_kernel <= next_kernel + next_odd;
    end else if (steps_left != '0) begin
      next_odd <= next_odd + {step[PHASE_W-2:0], 1'b0};
    end
  end

  // step the kernel phase downwards once a cycle
  always_ff @(posedge clk) begin
    if (kernel_load) begin
      kernel_phase <= next_kernel;
      kernel_delta <= next_odd;
    end else if (kernel_run) begin
      kernel_phase <= kernel_phase - kernel_delta;
      kernel_delta <= kernel_delta - {step[PHASE_W-2:0], 1'b0};
    end
  end

  // address the tables, the kernel one cycle later to align it with the samples
  assign pre_index = pre_phase[30:23];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_read <= 1'b0;
    end else begin
      kernel_read <= kernel_run;
    end
  end

  always_ff @(posedge clk) begin
    kernel_index <= kernel_phase[30:23];
  end

  // delay the quadrants to the captured words
  always_ff @(posedge clk) begin
    pre_quadrant[0] <= pre_phase[32:31];
    pre_quadrant[1] <= pre_quadrant[0];
    pre_quadrant[2] <= pre_quadrant[1];
    kernel_quadrant[0] <= kernel_phase[32:31];
    kernel_quadrant[1] <= kernel_quadrant[0];
    kernel_quadrant[2] <= kernel_quadrant[1];
    kernel_quadrant[3] <= kernel_quadrant[2];
  end

  // fix quadrant and sign
  always_ff @(posedge clk) begin
    {pre_c, pre_s} <= rotate(pre_quadrant[2], pre_value[23:12], pre_value[11:0]);
    {kernel_c, kernel_s} <= rotate(kernel_quadrant[3], kernel_value[23:12], kernel_value[11:0]);
  end

endmodule
