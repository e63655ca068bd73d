// Engine sequencer

module engine_ctrl
  import ofdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // committed configuration
  input  logic [1:0]  window_count_m1,
  input  logic [7:0]  gauge_first,
  input  logic [3:0]  gauge_count,
  input  logic [2:0]  window_select,

  // record capture
  input  logic        sweep_accept,
  input  logic        record_done,
  output logic        buffer_free,

  // range-buffer bank of the job
  output logic        job_bank,

  // bank hand-over to the gauge unit
  output logic        bank_hand_valid,
  output logic        bank_hand_index,
  output logic [7:0]  bank_hand_first,
  output logic [3:0]  bank_hand_count,
  output logic [2:0]  bank_hand_select,
  output logic [1:0]  bank_hand_windows_m1,
  input  logic        bank_release_valid,
  input  logic        bank_release_index,
  output logic [1:0]  bank_owned,

  // status
  output logic        job_event,
  output logic        job_running,
  output logic [31:0] window_cycles,

  // chirp generator
  output logic        gen_setup,
  output logic        kernel_load,
  output logic        kernel_run,
  output logic        sample_load,
  output logic        stepper_start,
  output logic        stepper_reinit,
  output logic        window_advance,

  // sample stream
  output logic        sample_run,
  output logic [11:0] sample_index,

  // lanes
  output logic        post_latch,
  output logic        acc_first,
  output logic        drain_load,
  output logic        enable_full,
  output logic        enable_part,

  // post-chirp
  output logic        drain_start,
  input  logic        postchirp_busy
);

  localparam int PASS_CYCLES = RECORD + LANES - 1;
  localparam int SLOT_W = $clog2(PASS_CYCLES);
  localparam int PASS_W = $clog2(PASSES);
  localparam int TIMER_W = $clog2(PASSES * PASS_CYCLES + 1);

  // The kernel reaches lane 0 two cycles sooner than a sample reaches the lanes and
  // must lead it by LANES - 1 cycles, so samples start LANES - 3 cycles into the pass.
  // At three lanes the sample load falls in the last cycle of the previous pass.
  localparam bit EARLY_SAMPLES = (LANES < 4);
  localparam int SAMPLE_SLOT = EARLY_SAMPLES ? 0 : LANES - 4;

  // first lane-enable tap: kernel preload into lane 0, less the pair register
  localparam int FIRST_TAP = 7 - LANES;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    FLUSH
  } state_t;

  state_t              state;
  logic [2:0]          setup_left;
  logic [SLOT_W-1:0]   slot;
  logic [PASS_W-1:0]   pass;
  logic [1:0]          window;
  logic                preslot;
  logic                record_ready;
  logic                job_go;
  logic                running;
  logic                slot_end;
  logic                last_pass;
  logic                final_pass;
  logic                pending;
  logic                hand_over;
  logic [TIMER_W-1:0]  window_timer;
  logic [TIMER_W-1:0]  window_measured;

  logic [1:0]          snap_windows_m1;
  logic [7:0]          snap_first;
  logic [3:0]          snap_count;
  logic [2:0]          snap_select;

  logic                sample_first;
  logic                sample_last;
  logic [10:1]         first_delay;
  logic [11:1]         last_delay;
  logic [9:1]          run_delay;
  logic [9:1]          part_delay;

  // snapshot of the gauge settings at the start sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_windows_m1 <= '0;
      snap_first <= '0;
      snap_count <= '0;
      snap_select <= '0;
    end else if (sweep_accept) begin
      snap_windows_m1 <= window_count_m1;
      snap_first <= gauge_first;
      snap_count <= gauge_count;
      snap_select <= window_select;
    end
  end

  // job sequencing
  assign running = (state == RUN);
  assign job_go = (state == IDLE) && record_ready && !bank_owned[job_bank];
  assign slot_end = (slot == SLOT_W'(PASS_CYCLES - 1));
  assign last_pass = (pass == PASS_W'(PASSES - 1));
  assign final_pass = last_pass && (window == snap_windows_m1) && !preslot;
  assign pending = sample_run || (|last_delay) || postchirp_busy;
  assign hand_over = (state == FLUSH) && !pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      setup_left <= '0;
      slot <= '0;
      pass <= '0;
      window <= '0;
      preslot <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (job_go) begin
            state <= SETUP;
            setup_left <= 3'd7;
          end
        end
        SETUP: begin
          if (setup_left == 3'd0) begin
            state <= RUN;
            slot <= SLOT_W'(PASS_CYCLES - 1);
            pass <= '0;
            window <= '0;
            preslot <= 1'b1;
          end else begin
            setup_left <= setup_left - 1'b1;
          end
        end
        RUN: begin
          if (slot_end) begin
            slot <= '0;
            if (preslot) begin
              preslot <= 1'b0;
            end else if (final_pass) begin
              state <= FLUSH;
            end else if (last_pass) begin
              pass <= '0;
              window <= window + 1'b1;
            end else begin
              pass <= pass + 1'b1;
            end
          end else begin
            slot <= slot + 1'b1;
          end
        end
        default: begin
          if (!pending) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign job_running = (state != IDLE);

  // generator controls
  assign gen_setup = (state == SETUP) && (setup_left == 3'd7);
  assign kernel_run = running;
  assign kernel_load = running && slot_end && !final_pass;
  assign stepper_start = running && !preslot && (slot == '0);
  assign stepper_reinit = last_pass;
  assign window_advance = running && !preslot && last_pass && (slot == SLOT_W'(PASS_CYCLES - 2));

  if (EARLY_SAMPLES) begin : g_early
    assign sample_load = kernel_load;
  end else begin : g_late
    assign sample_load = running && !preslot && (slot == SLOT_W'(SAMPLE_SLOT));
  end

  // sample counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_run <= 1'b0;
      sample_index <= '0;
    end else if (sample_load) begin
      sample_run <= 1'b1;
      sample_index <= '0;
    end else if (sample_run) begin
      sample_index <= sample_index + 1'b1;
      if (&sample_index) begin
        sample_run <= 1'b0;
      end
    end
  end

  // delay the sample flags to the lane pipeline stages
  assign sample_first = sample_run && (sample_index == '0);
  assign sample_last = sample_run && (&sample_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
      last_delay <= '0;
      run_delay <= '0;
      part_delay <= '0;
    end else begin
      first_delay <= {first_delay[9:1], sample_first};
      last_delay <= {last_delay[10:1], sample_last};
      run_delay <= {run_delay[8:1], sample_run};
      part_delay <= {part_delay[8:1], sample_run && !last_pass};
    end
  end

  assign post_latch = first_delay[7];
  assign acc_first = first_delay[10];
  assign drain_load = last_delay[10];
  assign drain_start = last_delay[11];

  // Enable a lane from its first kernel preload to its last complex sum. The last
  // accumulate needs no edge because the drain loads the adder output.
  assign enable_full = |run_delay[9:FIRST_TAP];
  assign enable_part = |part_delay[9:FIRST_TAP];

  // window period, from a first pass to the next window's first pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_timer <= '0;
      window_measured <= '0;
    end else if (gen_setup) begin
      window_timer <= TIMER_W'(1);
    end else if (running && !preslot) begin
      if (slot_end && last_pass) begin
        window_measured <= window_timer;
        window_timer <= TIMER_W'(1);
      end else begin
        window_timer <= window_timer + 1'b1;
      end
    end
  end

  assign window_cycles = 32'(window_measured);

  // record, bank ownership and hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_ready <= 1'b0;
      buffer_free <= 1'b1;
      bank_owned <= '0;
      job_bank <= 1'b0;
      bank_hand_valid <= 1'b0;
      bank_hand_index <= 1'b0;
    end else begin
      bank_hand_valid <= hand_over;
      if (record_done) begin
        record_ready <= 1'b1;
        buffer_free <= 1'b0;
      end else if (job_go) begin
        record_ready <= 1'b0;
      end
      if (hand_over) begin
        buffer_free <= 1'b1;
        job_bank <= !job_bank;
        bank_hand_index <= job_bank;
        bank_owned[job_bank] <= 1'b1;
      end
      if (bank_release_valid) begin
        bank_owned[bank_release_index] <= 1'b0;
      end
    end
  end

  assign job_event = bank_hand_valid;
  assign bank_hand_first = snap_first;
  assign bank_hand_count = snap_count;
  assign bank_hand_select = snap_select;
  assign bank_hand_windows_m1 = snap_windows_m1;

endmodule
