// Zoom-transform core

module engine_core
  import ofdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // committed configuration
  input  logic [31:0] zoom_start,
  input  logic [31:0] zoom_step,
  input  logic [1:0]  window_count_m1,
  input  logic [7:0]  gauge_first,
  input  logic [3:0]  gauge_count,
  input  logic [2:0]  window_select,
  input  logic [4:0]  bin_shift,

  // record capture
  input  logic        sweep_accept,
  input  logic        record_done,
  output logic        buffer_free,
  input  logic        record_wr_en,
  input  logic [11:0] record_wr_index,
  input  logic [15:0] record_wr_data,

  // chirp table ring port
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata,

  // bank hand-over and release
  output logic        bank_hand_valid,
  output logic        bank_hand_index,
  output logic [7:0]  bank_hand_first,
  output logic [3:0]  bank_hand_count,
  output logic [2:0]  bank_hand_select,
  output logic [1:0]  bank_hand_windows_m1,
  input  logic        bank_release_valid,
  input  logic        bank_release_index,

  // range-buffer reads
  input  logic        range_rd_en,
  input  logic        range_rd_bank,
  input  logic [7:0]  range_rd_addr,
  output logic [31:0] range_rd_data,

  // status
  output logic [1:0]  bank_owned,
  output logic        job_event,
  output logic        job_running,
  output logic [31:0] window_cycles
);

  logic               job_bank;

  logic               gen_setup;
  logic               kernel_load;
  logic               kernel_run;
  logic               sample_load;
  logic               stepper_start;
  logic               stepper_reinit;
  logic               window_advance;
  logic               sample_run;
  logic [11:0]        sample_index;

  logic               post_latch;
  logic               acc_first;
  logic               drain_load;
  logic               drain_shift;
  logic               enable_full;
  logic               enable_part;
  logic               drain_start;
  logic               postchirp_busy;

  logic [7:0]         pre_index;
  logic               kernel_read;
  logic [7:0]         kernel_index;
  logic [23:0]        pre_value;
  logic [23:0]        kernel_value;
  logic [TABLE_W-1:0] pre_c;
  logic [TABLE_W-1:0] pre_s;
  logic [TABLE_W-1:0] kernel_c;
  logic [TABLE_W-1:0] kernel_s;

  logic [15:0]        sample;
  logic [TABLE_W-1:0] sample_i;
  logic [TABLE_W-1:0] sample_q;

  logic [ACC_W-1:0]   head_r;
  logic [ACC_W-1:0]   head_i;
  logic [TABLE_W-1:0] head_c;
  logic [TABLE_W-1:0] head_s;

  logic               bin_write_en;
  logic [7:0]         bin_write_addr;
  logic [31:0]        bin_write_data;

  // sequencing
  engine_ctrl u_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .window_count_m1      (window_count_m1),
    .gauge_first          (gauge_first),
    .gauge_count          (gauge_count),
    .window_select        (window_select),
    .sweep_accept         (sweep_accept),
    .record_done          (record_done),
    .buffer_free          (buffer_free),
    .job_bank             (job_bank),
    .bank_hand_valid      (bank_hand_valid),
    .bank_hand_index      (bank_hand_index),
    .bank_hand_first      (bank_hand_first),
    .bank_hand_count      (bank_hand_count),
    .bank_hand_select     (bank_hand_select),
    .bank_hand_windows_m1 (bank_hand_windows_m1),
    .bank_release_valid   (bank_release_valid),
    .bank_release_index   (bank_release_index),
    .bank_owned           (bank_owned),
    .job_event            (job_event),
    .job_running          (job_running),
    .window_cycles        (window_cycles),
    .gen_setup            (gen_setup),
    .kernel_load          (kernel_load),
    .kernel_run           (kernel_run),
    .sample_load          (sample_load),
    .stepper_start        (stepper_start),
    .stepper_reinit       (stepper_reinit),
    .window_advance       (window_advance),
    .sample_run           (sample_run),
    .sample_index         (sample_index),
    .post_latch           (post_latch),
    .acc_first            (acc_first),
    .drain_load           (drain_load),
    .enable_full          (enable_full),
    .enable_part          (enable_part),
    .drain_start          (drain_start),
    .postchirp_busy       (postchirp_busy)
  );

  // record store
  sweep_buffer u_sweep_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_en    (record_wr_en),
    .write_index (record_wr_index),
    .write_data  (record_wr_data),
    .read_en     (sample_run),
    .read_index  (sample_index),
    .sample      (sample)
  );

  // phases and table lookups
  chirp_gen u_chirp_gen (
    .clk            (clk),
    .rst_n          (rst_n),
    .sweep_accept   (sweep_accept),
    .zoom_start     (zoom_start),
    .zoom_step      (zoom_step),
    .setup          (gen_setup),
    .kernel_load    (kernel_load),
    .kernel_run     (kernel_run),
    .sample_load    (sample_load),
    .sample_run     (sample_run),
    .stepper_start  (stepper_start),
    .stepper_reinit (stepper_reinit),
    .window_advance (window_advance),
    .pre_index      (pre_index),
    .kernel_read    (kernel_read),
    .kernel_index   (kernel_index),
    .pre_value      (pre_value),
    .kernel_value   (kernel_value),
    .pre_c          (pre_c),
    .pre_s          (pre_s),
    .kernel_c       (kernel_c),
    .kernel_s       (kernel_s)
  );

  chirp_table u_chirp_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .table_valid  (table_valid),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_done   (table_done),
    .table_rdata  (table_rdata),
    .pre_read     (sample_run),
    .pre_index    (pre_index),
    .pre_value    (pre_value),
    .kernel_read  (kernel_read),
    .kernel_index (kernel_index),
    .kernel_value (kernel_value)
  );

  // pre-chirp
  prechirp u_prechirp (
    .clk    (clk),
    .sample (sample),
    .pre_c  (pre_c),
    .pre_s  (pre_s),
    .out_i  (sample_i),
    .out_q  (sample_q)
  );

  // multiply-accumulate lanes
  lane_array u_lane_array (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .post_latch  (post_latch),
    .acc_first   (acc_first),
    .drain_load  (drain_load),
    .drain_shift (drain_shift),
    .enable_full (enable_full),
    .enable_part (enable_part),
    .kernel_c    (kernel_c),
    .kernel_s    (kernel_s),
    .head_r      (head_r),
    .head_i      (head_i),
    .head_c      (head_c),
    .head_s      (head_s)
  );

  // post-chirp, rounding and saturation
  postchirp u_postchirp (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_start    (gen_setup),
    .start        (drain_start),
    .sweep_accept (sweep_accept),
    .bin_shift    (bin_shift),
    .busy         (postchirp_busy),
    .head_r       (head_r),
    .head_i       (head_i),
    .head_c       (head_c),
    .head_s       (head_s),
    .drain_shift  (drain_shift),
    .write_en     (bin_write_en),
    .write_addr   (bin_write_addr),
    .write_data   (bin_write_data)
  );

  // range bins
  range_buffer u_range_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .bank_owned (bank_owned),
    .write_en   (bin_write_en),
    .write_bank (job_bank),
    .write_addr (bin_write_addr),
    .write_data (bin_write_data),
    .read_en    (range_rd_en),
    .read_bank  (range_rd_bank),
    .read_addr  (range_rd_addr),
    .read_data  (range_rd_data)
  );

endmodule
