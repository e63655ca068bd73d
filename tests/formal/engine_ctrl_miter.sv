// Sequencer mutant miter

module engine_ctrl_miter (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] window_count_m1,
  input logic [7:0] gauge_first,
  input logic [3:0] gauge_count,
  input logic [2:0] window_select,
  input logic       sweep_accept,
  input logic       record_done,
  input logic       bank_release_valid,
  input logic       bank_release_index,
  input logic       postchirp_busy
);

  localparam int OUT_W = 1 + 1 + 1 + 1 + 8 + 4 + 3 + 2 + 2 + 1 + 1 + 32 + 7 + 1 + 12 + 5 + 1;

  logic [OUT_W-1:0] design_out;
  logic [OUT_W-1:0] mutant_out;
  logic             first_cycle = 1'b1;

  // both sequencers on the same inputs
  engine_ctrl u_design (
    .clk                  (clk),
    .rst_n                (rst_n),
    .window_count_m1      (window_count_m1),
    .gauge_first          (gauge_first),
    .gauge_count          (gauge_count),
    .window_select        (window_select),
    .sweep_accept         (sweep_accept),
    .record_done          (record_done),
    .buffer_free          (design_out[0]),
    .job_bank             (design_out[1]),
    .bank_hand_valid      (design_out[2]),
    .bank_hand_index      (design_out[3]),
    .bank_hand_first      (design_out[11:4]),
    .bank_hand_count      (design_out[15:12]),
    .bank_hand_select     (design_out[18:16]),
    .bank_hand_windows_m1 (design_out[20:19]),
    .bank_release_valid   (bank_release_valid),
    .bank_release_index   (bank_release_index),
    .bank_owned           (design_out[22:21]),
    .job_event            (design_out[23]),
    .job_running          (design_out[24]),
    .window_cycles        (design_out[56:25]),
    .gen_setup            (design_out[57]),
    .kernel_load          (design_out[58]),
    .kernel_run           (design_out[59]),
    .sample_load          (design_out[60]),
    .stepper_start        (design_out[61]),
    .stepper_reinit       (design_out[62]),
    .window_advance       (design_out[63]),
    .sample_run           (design_out[64]),
    .sample_index         (design_out[76:65]),
    .post_latch           (design_out[77]),
    .acc_first            (design_out[78]),
    .drain_load           (design_out[79]),
    .enable_full          (design_out[80]),
    .enable_part          (design_out[81]),
    .drain_start          (design_out[82]),
    .postchirp_busy       (postchirp_busy)
  );

  engine_ctrl_mutant u_mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .window_count_m1      (window_count_m1),
    .gauge_first          (gauge_first),
    .gauge_count          (gauge_count),
    .window_select        (window_select),
    .sweep_accept         (sweep_accept),
    .record_done          (record_done),
    .buffer_free          (mutant_out[0]),
    .job_bank             (mutant_out[1]),
    .bank_hand_valid      (mutant_out[2]),
    .bank_hand_index      (mutant_out[3]),
    .bank_hand_first      (mutant_out[11:4]),
    .bank_hand_count      (mutant_out[15:12]),
    .bank_hand_select     (mutant_out[18:16]),
    .bank_hand_windows_m1 (mutant_out[20:19]),
    .bank_release_valid   (bank_release_valid),
    .bank_release_index   (bank_release_index),
    .bank_owned           (mutant_out[22:21]),
    .job_event            (mutant_out[23]),
    .job_running          (mutant_out[24]),
    .window_cycles        (mutant_out[56:25]),
    .gen_setup            (mutant_out[57]),
    .kernel_load          (mutant_out[58]),
    .kernel_run           (mutant_out[59]),
    .sample_load          (mutant_out[60]),
    .stepper_start        (mutant_out[61]),
    .stepper_reinit       (mutant_out[62]),
    .window_advance       (mutant_out[63]),
    .sample_run           (mutant_out[64]),
    .sample_index         (mutant_out[76:65]),
    .post_latch           (mutant_out[77]),
    .acc_first            (mutant_out[78]),
    .drain_load           (mutant_out[79]),
    .enable_full          (mutant_out[80]),
    .enable_part          (mutant_out[81]),
    .drain_start          (mutant_out[82]),
    .postchirp_busy       (postchirp_busy)
  );

  // Hold reset in the first cycle, so both copies start from their reset state whatever the
  // registers power up to. Reset stays a free input after that.
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    assert (design_out == mutant_out);
  end

  // Strengthen the induction: the copies hold the same state, and the setup counter is 0
  // outside SETUP, so the mutated compare never meets a count of 7 in FLUSH.
  always_comb begin
    if (!first_cycle) begin
      assert (u_design.state == u_mutant.state);
      assert (u_design.setup_left == u_mutant.setup_left);
      assert (u_design.slot == u_mutant.slot);
      assert (u_design.pass == u_mutant.pass);
      assert (u_design.window == u_mutant.window);
      assert (u_design.preslot == u_mutant.preslot);
      assert (u_design.record_ready == u_mutant.record_ready);
      assert (u_design.window_timer == u_mutant.window_timer);
      assert (u_design.window_measured == u_mutant.window_measured);
      assert (u_design.snap_windows_m1 == u_mutant.snap_windows_m1);
      assert (u_design.snap_first == u_mutant.snap_first);
      assert (u_design.snap_count == u_mutant.snap_count);
      assert (u_design.snap_select == u_mutant.snap_select);
      assert (u_design.sample_run == u_mutant.sample_run);
      assert (u_design.sample_index == u_mutant.sample_index);
      assert (u_design.first_delay == u_mutant.first_delay);
      assert (u_design.last_delay == u_mutant.last_delay);
      assert (u_design.run_delay == u_mutant.run_delay);
      assert (u_design.part_delay == u_mutant.part_delay);
      assert (u_design.buffer_free == u_mutant.buffer_free);
      assert (u_design.bank_owned == u_mutant.bank_owned);
      assert (u_design.job_bank == u_mutant.job_bank);
      assert (u_design.bank_hand_valid == u_mutant.bank_hand_valid);
      assert (u_design.bank_hand_index == u_mutant.bank_hand_index);
      assert (u_design.state == 2'd1 || u_design.setup_left == 3'd0);
    end
  end

endmodule
