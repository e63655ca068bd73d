// OFDR zoom-transform strain engine

module ofdr_engine
  import ofdr_pkg::*;
(
  // core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // samples from the resampler
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [15:0] smp_data,

  // spectrum stream to the correlator
  output logic        spec_valid,
  input  logic        spec_ready,
  output logic        spec_last,
  output logic [31:0] spec_data,

  // configuration ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // reset synchronizers
  logic core_reset_n;
  logic smp_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_smp_reset (
    .clk       (smp_clk),
    .rst_n_in  (smp_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // ring node and its handshake to the core
  logic        issue_valid;
  logic        issue_write;
  logic [15:0] issue_addr;
  logic [31:0] issue_wdata;
  logic        issue_withdraw;
  logic        issue_ready;
  logic        core_live;
  logic        answer_valid;
  logic [1:0]  answer_status;
  logic [31:0] answer_rdata;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .issue_valid    (issue_valid),
    .issue_write    (issue_write),
    .issue_addr     (issue_addr),
    .issue_wdata    (issue_wdata),
    .issue_withdraw (issue_withdraw),
    .issue_ready    (issue_ready),
    .core_live      (core_live),
    .answer_valid   (answer_valid),
    .answer_status  (answer_status),
    .answer_rdata   (answer_rdata)
  );

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_rdata;

  config_cdc u_config_cdc (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .issue_valid    (issue_valid),
    .issue_write    (issue_write),
    .issue_addr     (issue_addr),
    .issue_wdata    (issue_wdata),
    .issue_withdraw (issue_withdraw),
    .issue_ready    (issue_ready),
    .core_live      (core_live),
    .answer_valid   (answer_valid),
    .answer_status  (answer_status),
    .answer_rdata   (answer_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_status  (access_status),
    .access_rdata   (access_rdata)
  );

  // configuration registers
  logic        enable;
  logic [31:0] zoom_start;
  logic [31:0] zoom_step;
  logic [1:0]  window_count_m1;
  logic [7:0]  gauge_first;
  logic [3:0]  gauge_count;
  logic [2:0]  window_select;
  logic [4:0]  bin_shift;
  logic        engine_idle;
  logic [7:0]  status;
  logic        drop_event;
  logic        abort_event;
  logic        job_event;
  logic [31:0] window_cycles;
  logic        table_valid;
  logic        table_write;
  logic        table_select;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic        chirp_table_done;
  logic [31:0] chirp_table_rdata;
  logic        window_table_done;
  logic [31:0] window_table_rdata;

  config_regs u_config_regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_status      (access_status),
    .access_rdata       (access_rdata),
    .enable             (enable),
    .zoom_start         (zoom_start),
    .zoom_step          (zoom_step),
    .window_count_m1    (window_count_m1),
    .gauge_first        (gauge_first),
    .gauge_count        (gauge_count),
    .window_select      (window_select),
    .bin_shift          (bin_shift),
    .engine_idle        (engine_idle),
    .status             (status),
    .drop_event         (drop_event),
    .abort_event        (abort_event),
    .job_event          (job_event),
    .window_cycles      (window_cycles),
    .table_valid        (table_valid),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .chirp_table_done   (chirp_table_done),
    .chirp_table_rdata  (chirp_table_rdata),
    .window_table_done  (window_table_done),
    .window_table_rdata (window_table_rdata)
  );

  // ingress: sample crossing and record capture
  logic        buffer_free;
  logic        sweep_accept;
  logic        record_done;
  logic        capturing;
  logic        link_open;
  logic        record_wr_en;
  logic [11:0] record_wr_index;
  logic [15:0] record_wr_data;

  ingress u_ingress (
    .smp_clk         (smp_clk),
    .smp_rst_n       (smp_reset_n),
    .smp_valid       (smp_valid),
    .smp_start       (smp_start),
    .smp_data        (smp_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .enable          (enable),
    .buffer_free     (buffer_free),
    .sweep_accept    (sweep_accept),
    .record_done     (record_done),
    .drop_event      (drop_event),
    .abort_event     (abort_event),
    .capturing       (capturing),
    .link_open       (link_open),
    .record_wr_en    (record_wr_en),
    .record_wr_index (record_wr_index),
    .record_wr_data  (record_wr_data)
  );

  // zoom-transform core: sweep buffer, chirp, lanes, post-chirp, range buffer
  logic        bank_hand_valid;
  logic        bank_hand_index;
  logic [7:0]  bank_hand_first;
  logic [3:0]  bank_hand_count;
  logic [2:0]  bank_hand_select;
  logic [1:0]  bank_hand_windows_m1;
  logic        bank_release_valid;
  logic        bank_release_index;
  logic        range_rd_en;
  logic        range_rd_bank;
  logic [7:0]  range_rd_addr;
  logic [31:0] range_rd_data;
  logic [1:0]  bank_owned;
  logic        job_running;
  logic        gauge_busy;

  engine_core u_engine_core (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .zoom_start           (zoom_start),
    .zoom_step            (zoom_step),
    .window_count_m1      (window_count_m1),
    .gauge_first          (gauge_first),
    .gauge_count          (gauge_count),
    .window_select        (window_select),
    .bin_shift            (bin_shift),
    .sweep_accept         (sweep_accept),
    .record_done          (record_done),
    .buffer_free          (buffer_free),
    .record_wr_en         (record_wr_en),
    .record_wr_index      (record_wr_index),
    .record_wr_data       (record_wr_data),
    .table_valid          (table_valid & ~table_select),
    .table_write          (table_write),
    .table_addr           (table_addr),
    .table_wdata          (table_wdata),
    .table_done           (chirp_table_done),
    .table_rdata          (chirp_table_rdata),
    .bank_hand_valid      (bank_hand_valid),
    .bank_hand_index      (bank_hand_index),
    .bank_hand_first      (bank_hand_first),
    .bank_hand_count      (bank_hand_count),
    .bank_hand_select     (bank_hand_select),
    .bank_hand_windows_m1 (bank_hand_windows_m1),
    .bank_release_valid   (bank_release_valid),
    .bank_release_index   (bank_release_index),
    .range_rd_en          (range_rd_en),
    .range_rd_bank        (range_rd_bank),
    .range_rd_addr        (range_rd_addr),
    .range_rd_data        (range_rd_data),
    .bank_owned           (bank_owned),
    .job_event            (job_event),
    .job_running          (job_running),
    .window_cycles        (window_cycles)
  );

  // gauge unit and window table

  gauge_unit u_gauge_unit (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .bank_hand_valid      (bank_hand_valid),
    .bank_hand_index      (bank_hand_index),
    .bank_hand_first      (bank_hand_first),
    .bank_hand_count      (bank_hand_count),
    .bank_hand_select     (bank_hand_select),
    .bank_hand_windows_m1 (bank_hand_windows_m1),
    .bank_release_valid   (bank_release_valid),
    .bank_release_index   (bank_release_index),
    .range_rd_en          (range_rd_en),
    .range_rd_bank        (range_rd_bank),
    .range_rd_addr        (range_rd_addr),
    .range_rd_data        (range_rd_data),
    .table_valid          (table_valid & table_select),
    .table_write          (table_write),
    .table_addr           (table_addr),
    .table_wdata          (table_wdata),
    .table_done           (window_table_done),
    .table_rdata          (window_table_rdata),
    .busy                 (gauge_busy),
    .spec_valid           (spec_valid),
    .spec_ready           (spec_ready),
    .spec_last            (spec_last),
    .spec_data            (spec_data)
  );

  // status and idle for table access
  assign status = {link_open, bank_owned, gauge_busy, job_running, ~buffer_free, capturing, enable};
  assign engine_idle = ~enable & ~capturing & buffer_free & ~job_running & ~gauge_busy & ~(|bank_owned);

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
