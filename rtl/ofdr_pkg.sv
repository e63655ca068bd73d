// OFDR engine parameters

package ofdr_pkg;

  // lanes and passes
  localparam int LANES = 3;
  localparam int BINS = 64;
  localparam int PASSES = (BINS + LANES - 1) / LANES;
  localparam int RECORD = 4096;

  // arithmetic widths
  localparam int SAMPLE_W = 16;
  localparam int TABLE_W = 12;
  localparam int PRODUCT_W = 25;
  localparam int ACC_W = 36;
  localparam int PHASE_W = 33;

  // configuration ring
  localparam logic [7:0] RING_NODE_ID = 8'h2A;
  localparam int RING_LATENCY = 12;
  localparam int FRAME_BYTES = 9;

  // access status codes
  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h02;
  localparam logic [7:0] STATUS_BAD = 8'h03;
  localparam logic [7:0] STATUS_TIMEOUT = 8'h04;

  // core access answers from the core side
  localparam logic [1:0] ACCESS_OK = 2'd0;
  localparam logic [1:0] ACCESS_REFUSED = 2'd1;
  localparam logic [1:0] ACCESS_BAD = 2'd2;

  // identification register
  localparam logic [31:0] ENGINE_ID = {16'h0FD2, 8'h01, 8'(LANES)};

endpackage
