// Lane array

module lane_array
  import ofdr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // pre-chirped sample
  input  logic [TABLE_W-1:0] sample_i,
  input  logic [TABLE_W-1:0] sample_q,

  // lane control
  input  logic               post_latch,
  input  logic               acc_first,
  input  logic               drain_load,
  input  logic               drain_shift,
  input  logic               enable_full,
  input  logic               enable_part,

  // kernel into lane 0
  input  logic [TABLE_W-1:0] kernel_c,
  input  logic [TABLE_W-1:0] kernel_s,

  // drain chain head
  output logic [ACC_W-1:0]   head_r,
  output logic [ACC_W-1:0]   head_i,
  output logic [TABLE_W-1:0] head_c,
  output logic [TABLE_W-1:0] head_s
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int LAST_BINS = BINS - (PASSES - 1) * LANES;

  logic [TABLE_W-1:0] pair_i [PAIRS];
  logic [TABLE_W-1:0] pair_q [PAIRS];
  logic [PAIRS-1:0]   pair_post_latch;
  logic [PAIRS-1:0]   pair_acc_first;
  logic [PAIRS-1:0]   pair_drain_load;
  logic [PAIRS-1:0]   pair_drain_shift;
  logic [PAIRS-1:0]   pair_enable_full;
  logic [PAIRS-1:0]   pair_enable_part;

  wire [LANES:0][TABLE_W-1:0] chain_c;
  wire [LANES:0][TABLE_W-1:0] chain_s;
  wire [LANES:0][ACC_W-1:0]   drain_r;
  wire [LANES:0][ACC_W-1:0]   drain_i;
  wire [LANES:0][TABLE_W-1:0] drain_c;
  wire [LANES:0][TABLE_W-1:0] drain_s;

  // broadcast registers, one for each pair of lanes
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_i[p] <= sample_i;
      pair_q[p] <= sample_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_post_latch[p] <= 1'b0;
        pair_acc_first[p] <= 1'b0;
        pair_drain_load[p] <= 1'b0;
        pair_drain_shift[p] <= 1'b0;
        pair_enable_full[p] <= 1'b0;
        pair_enable_part[p] <= 1'b0;
      end else begin
        pair_post_latch[p] <= post_latch;
        pair_acc_first[p] <= acc_first;
        pair_drain_load[p] <= drain_load;
        pair_drain_shift[p] <= drain_shift;
        pair_enable_full[p] <= enable_full;
        pair_enable_part[p] <= enable_part;
      end
    end
  end

  // chain ends
  assign chain_c[0] = kernel_c;
  assign chain_s[0] = kernel_s;
  assign drain_r[LANES] = '0;
  assign drain_i[LANES] = '0;
  assign drain_c[LANES] = '0;
  assign drain_s[LANES] = '0;

  // Lanes from LAST_BINS up have no bin in the last pass of a window. The ports
  // select with parameters because Icarus rejects a genvar in an output port select.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    localparam int LANE = j;
    localparam int PAIR = j / 2;

    lane u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      ((LANE < LAST_BINS) ? pair_enable_full[PAIR] : pair_enable_part[PAIR]),
      .sample_i    (pair_i[PAIR]),
      .sample_q    (pair_q[PAIR]),
      .post_latch  (pair_post_latch[PAIR]),
      .acc_first   (pair_acc_first[PAIR]),
      .drain_load  (pair_drain_load[PAIR]),
      .drain_shift (pair_drain_shift[PAIR]),
      .kernel_in_c (chain_c[LANE]),
      .kernel_in_s (chain_s[LANE]),
      .kernel_c    (chain_c[LANE+1]),
      .kernel_s    (chain_s[LANE+1]),
      .drain_in_r  (drain_r[LANE+1]),
      .drain_in_i  (drain_i[LANE+1]),
      .drain_in_c  (drain_c[LANE+1]),
      .drain_in_s  (drain_s[LANE+1]),
      .drain_r     (drain_r[LANE]),
      .drain_i     (drain_i[LANE]),
      .drain_c     (drain_c[LANE]),
      .drain_s     (drain_s[LANE])
    );
  end

  assign head_r = drain_r[0];
  assign head_i = drain_i[0];
  assign head_c = drain_c[0];
  assign head_s = drain_s[0];

endmodule
