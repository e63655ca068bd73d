// Gauge unit

module gauge_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // range-buffer banks from the engine
  input  logic        bank_hand_valid,
  input  logic        bank_hand_index,
  input  logic [7:0]  bank_hand_first,
  input  logic [3:0]  bank_hand_count,
  input  logic [2:0]  bank_hand_select,
  input  logic [1:0]  bank_hand_windows_m1,
  output logic        bank_release_valid,
  output logic        bank_release_index,

  // range-buffer reads, data two cycles later
  output logic        range_rd_en,
  output logic        range_rd_bank,
  output logic [7:0]  range_rd_addr,
  input  logic [31:0] range_rd_data,

  // window table ring port
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata,

  output logic        busy,

  // spectrum stream
  output logic        spec_valid,
  input  logic        spec_ready,
  output logic        spec_last,
  output logic [31:0] spec_data
);

  typedef struct packed {
    logic       index;
    logic [7:0] first;
    logic [3:0] count;
    logic [2:0] select;
    logic [1:0] windows_m1;
  } bank_t;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    LOAD,
    COMPUTE,
    OUTPUT,
    FLUSH,
    DRAIN
  } state_t;

  logic        control_clk;
  logic        store_clk;

  bank_t       queue [2];
  bank_t       head;
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  held;
  logic        pop;

  state_t      state;
  logic [6:0]  step;
  logic [7:0]  base;
  logic [3:0]  gauge;
  logic        fits;

  logic        read_issue;
  logic        read_en;
  logic [7:0]  coef_addr;
  logic [15:0] coef;
  logic        read_wait;
  logic [4:0]  read_wait_index;
  logic        read_done;
  logic [4:0]  read_done_index;
  logic        load_valid;
  logic [4:0]  load_index;
  logic [31:0] load_bin;
  logic [15:0] load_coef;

  logic [3:0]  butterfly;
  logic [4:0]  next_a_index;
  logic [4:0]  next_c_index;
  logic [3:0]  next_twiddle;
  logic        butterfly_valid;
  logic [4:0]  a_index;
  logic [4:0]  c_index;
  logic [3:0]  twiddle;

  logic        fetch_issue;
  logic        fetch_pending;
  logic        pending_last;
  logic        fetch_load;
  logic        fetch_valid;
  logic        fetch_last;
  logic [31:0] fetch_data;
  logic        accept;
  logic        skid_valid;
  logic        skid_last;
  logic [31:0] skid_data;

  // Gate the control registers on the hand-over as well as on busy, because
  // the queue and held load in the hand-over cycle while busy is still low.
  // The release pulse keeps the gate open for the edge that clears it.
  unit_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (bank_hand_valid | busy | bank_release_valid),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // gate the store and butterfly while no bank is held
  unit_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  // queue the handed banks in order
  always_ff @(posedge control_clk) begin
    if (bank_hand_valid) begin
      queue[write_slot] <= {bank_hand_index, bank_hand_first, bank_hand_count, bank_hand_select, bank_hand_windows_m1};
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      held <= 2'd0;
    end else begin
      if (bank_hand_valid) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      held <= held + {1'b0, bank_hand_valid} - {1'b0, pop};
    end
  end

  assign head = queue[read_slot];
  assign busy = |held;

  // test the gauge against its count and the filled bins
  assign fits = (gauge < head.count) && (base <= {head.windows_m1, 6'd32});

  // release the bank once its last word has been taken
  assign pop = (state == DRAIN) && !fetch_valid && !spec_valid && !skid_valid;

  // sequence the gauges of the head bank
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (busy) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          step <= 7'd0;
          if (fits) begin
            state <= LOAD;
          end else begin
            state <= DRAIN;
          end
        end
        // Let the last load pass the multiplier inputs before the first butterfly, and keep
        // operand a free until the previous gauge's last word has moved on to the stream.
        LOAD: begin
          if (step != 7'd33) begin
            step <= step + 7'd1;
          end else if (!fetch_valid) begin
            step <= 7'd0;
            state <= COMPUTE;
          end
        end
        // Start reading out right after the last butterfly. The last stage writes the words of
        // the first outputs early, so a read never overtakes its write (one cycle to spare).
        COMPUTE: begin
          if (step == 7'd79) begin
            step <= 7'd0;
            state <= OUTPUT;
          end else begin
            step <= step + 7'd1;
          end
        end
        OUTPUT: begin
          if (fetch_issue) begin
            step <= step + 7'd1;
            if (step[4:0] == 5'd31) begin
              state <= FLUSH;
            end
          end
        end
        FLUSH: begin
          if (!fetch_pending) begin
            state <= CHECK;
          end
        end
        default: begin
          if (pop) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // step to the next gauge after the store has been read out
  always_ff @(posedge control_clk) begin
    if (state == IDLE) begin
      base <= head.first;
      gauge <= 4'd0;
    end else if (state == FLUSH && !fetch_pending) begin
      base <= base + 8'd16;
      gauge <= gauge + 4'd1;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_release_valid <= 1'b0;
      bank_release_index <= 1'b0;
    end else begin
      bank_release_valid <= pop;
      if (pop) begin
        bank_release_index <= head.index;
      end
    end
  end

  // read 32 bins and their coefficients
  assign read_issue = (state == LOAD) && !step[5];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_wait <= 1'b0;
      read_done <= 1'b0;
      load_valid <= 1'b0;
      range_rd_bank <= 1'b0;
      range_rd_addr <= 8'd0;
      coef_addr <= 8'd0;
    end else begin
      read_en <= read_issue;
      read_wait <= read_en;
      read_done <= read_wait;
      load_valid <= read_done;
      if (read_issue) begin
        range_rd_bank <= head.index;
        range_rd_addr <= base + {3'd0, step[4:0]};
        coef_addr <= {head.select, step[4:0]};
      end
    end
  end

  always_ff @(posedge control_clk) begin
    read_wait_index <= coef_addr[4:0];
    read_done_index <= read_wait_index;
    load_index <= read_done_index;
  end

  // register the words away from the macros
  always_ff @(posedge control_clk) begin
    load_bin <= range_rd_data;
    load_coef <= coef;
  end

  assign range_rd_en = read_en;

  window_table u_window_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .table_valid (table_valid),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_done  (table_done),
    .table_rdata (table_rdata),
    .read_en     (read_en),
    .read_addr   (coef_addr),
    .read_coef   (coef)
  );

  // place the butterfly pair at the stage span, twiddle index i << s
  assign butterfly = step[3:0];

  always_comb begin
    case (step[6:4])
      3'd0: begin
        next_a_index = {1'b0, butterfly};
        next_c_index = {1'b1, butterfly};
        next_twiddle = butterfly;
      end
      3'd1: begin
        next_a_index = {butterfly[3], 1'b0, butterfly[2:0]};
        next_c_index = {butterfly[3], 1'b1, butterfly[2:0]};
        next_twiddle = {butterfly[2:0], 1'b0};
      end
      3'd2: begin
        next_a_index = {butterfly[3:2], 1'b0, butterfly[1:0]};
        next_c_index = {butterfly[3:2], 1'b1, butterfly[1:0]};
        next_twiddle = {butterfly[1:0], 2'd0};
      end
      3'd3: begin
        next_a_index = {butterfly[3:1], 1'b0, butterfly[0]};
        next_c_index = {butterfly[3:1], 1'b1, butterfly[0]};
        next_twiddle = {butterfly[0], 3'd0};
      end
      default: begin
        next_a_index = {butterfly, 1'b0};
        next_c_index = {butterfly, 1'b1};
        next_twiddle = 4'd0;
      end
    endcase
  end

  // address the store: a butterfly, or output word m at bit-reversed m
  assign fetch_issue = (state == OUTPUT) && (!fetch_pending || fetch_load);

  always_ff @(posedge control_clk) begin
    if (state == COMPUTE) begin
      a_index <= next_a_index;
      c_index <= next_c_index;
      twiddle <= next_twiddle;
    end else if (fetch_issue) begin
      a_index <= {step[0], step[1], step[2], step[3], step[4]};
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_valid <= 1'b0;
      fetch_pending <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      butterfly_valid <= (state == COMPUTE);
      if (fetch_issue) begin
        fetch_pending <= 1'b1;
        pending_last <= (step[4:0] == 5'd31);
      end else if (fetch_load) begin
        fetch_pending <= 1'b0;
      end
    end
  end

  gauge_fft u_fft (
    .clk             (store_clk),
    .rst_n           (rst_n),
    .butterfly_valid (butterfly_valid),
    .a_index         (a_index),
    .c_index         (c_index),
    .twiddle         (twiddle),
    .fetch_enable    (fetch_load),
    .fetch_data      (fetch_data),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .load_bin        (load_bin),
    .load_coef       (load_coef)
  );

  // Move words to the stream register through a skid register, so that
  // spec_ready reaches only the output registers: it arrives late in the
  // cycle, after its 5.9 ns budget.
  assign accept = fetch_valid && !skid_valid;
  assign fetch_load = !fetch_valid || accept;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      skid_valid <= 1'b0;
      spec_valid <= 1'b0;
      spec_last <= 1'b0;
    end else begin
      if (fetch_load) begin
        fetch_valid <= fetch_pending;
        fetch_last <= pending_last;
      end
      if (!spec_valid || spec_ready) begin
        spec_valid <= skid_valid || accept;
        spec_last <= skid_valid ? skid_last : fetch_last;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!spec_valid || spec_ready) begin
      spec_data <= skid_valid ? skid_data : fetch_data;
    end
    if (accept) begin
      skid_last <= fetch_last;
      skid_data <= fetch_data;
    end
  end

endmodule
