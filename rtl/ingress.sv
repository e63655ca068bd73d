// Sample ingress and record capture

module ingress (
  // sample side
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [15:0] smp_data,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        enable,
  input  logic        buffer_free,
  output logic        sweep_accept,
  output logic        record_done,
  output logic        drop_event,
  output logic        abort_event,
  output logic        capturing,
  output logic        link_open,
  output logic        record_wr_en,
  output logic [11:0] record_wr_index,
  output logic [15:0] record_wr_data
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int WORD_W = 17;

  // sample side
  logic                 sample_valid;
  logic                 sample_start;
  logic [15:0]          sample_data;
  logic                 cleared;
  logic                 run;
  logic                 closed_smp;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_address;
  logic [WORD_W-1:0]    fifo [DEPTH];

  // core side
  logic                 closed;
  logic                 open;
  logic                 cleared_core;
  logic                 run_core;
  logic [POINTER_W-1:0] write_pointer_core;
  logic [POINTER_W-1:0] read_address;
  logic                 closing;
  logic                 read;
  logic                 word_valid;
  logic                 word_start;
  logic [15:0]          word_data;
  logic                 take;
  logic                 start_enabled;
  logic                 free;
  logic                 accept;
  logic                 append;
  logic                 last;

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] value);
    logic [POINTER_W-1:0] result;
    result[POINTER_W-1] = value[POINTER_W-1];
    for (int b = POINTER_W - 2; b >= 0; b--) begin
      result[b] = result[b+1] ^ value[b];
    end
    return result;
  endfunction

  // sample side

  // register the port
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge smp_clk) begin
    sample_start <= smp_start;
    sample_data <= smp_data;
  end

  // Reset to 0, so that the sample side waits for a closed link that it has
  // really seen before it moves the write pointer.
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_closed_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (closed),
    .q     (closed_smp)
  );

  // Link state: HOLD (0, 0), CLEARED (1, 0), RUN (1, 1) as (cleared, run).
  // cleared stays high in RUN, so that each step changes one exported bit.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      cleared <= 1'b0;
      run <= 1'b0;
    end else if (!cleared && closed_smp) begin
      cleared <= 1'b1;
    end else if (cleared && !run && !closed_smp) begin
      run <= 1'b1;
    end else if (run && closed_smp) begin
      cleared <= 1'b0;
      run <= 1'b0;
    end
  end

  // The write pointer has no reset. It is set to 0 on the way from HOLD to
  // CLEARED, while the core side is closed, and otherwise steps by one Gray
  // code, so the core never samples it while it jumps.
  assign write_address = from_gray(write_pointer);

  always_ff @(posedge smp_clk) begin
    if (!cleared && closed_smp) begin
      write_pointer <= '0;
    end else if (run && sample_valid) begin
      write_pointer <= to_gray(write_address + 1'b1);
    end
  end

  always_ff @(posedge smp_clk) begin
    if (run && sample_valid) begin
      fifo[write_address] <= {sample_start, sample_data};
    end
  end

  // core side

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_cleared_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cleared),
    .q     (cleared_core)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_run_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (run),
    .q     (run_core)
  );

  for (genvar b = 0; b < POINTER_W; b++) begin : g_pointer_sync
    sync_bit #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_pointer[b]),
      .q     (write_pointer_core[b])
    );
  end

  // Link state: CLOSED (1, 0), ARMED (0, 0), OPEN (0, 1) as (closed, open).
  assign closing = open & ~run_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      closed <= 1'b1;
      open <= 1'b0;
    end else if (closed) begin
      closed <= ~(cleared_core & ~run_core);
    end else if (!open) begin
      open <= run_core;
      closed <= ~cleared_core & ~run_core;
    end else if (closing) begin
      open <= 1'b0;
      closed <= 1'b1;
    end
  end

  assign link_open = open;

  // Read one entry a cycle while open. There is no full flag: the core never
  // waits and reads faster than samples arrive, so only a few entries are
  // ever held (two in simulation; the 3-bit pointers allow seven).
  assign read = open & run_core & (to_gray(read_address) != write_pointer_core);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_address <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= read;
      if (closing) begin
        read_address <= '0;
      end else if (read) begin
        read_address <= read_address + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read) begin
      {word_start, word_data} <= fifo[read_address];
    end
  end

  // capture decisions
  assign take = word_valid & open & run_core;
  assign start_enabled = take & word_start & enable;
  assign free = buffer_free & ~record_done;
  assign accept = start_enabled & (capturing | free);
  assign append = take & capturing & ~start_enabled;
  assign last = append & (record_wr_index == 12'd4094);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capturing <= 1'b0;
      sweep_accept <= 1'b0;
      drop_event <= 1'b0;
      abort_event <= 1'b0;
      record_done <= 1'b0;
      record_wr_en <= 1'b0;
      record_wr_index <= 12'd0;
    end else begin
      sweep_accept <= accept;
      drop_event <= start_enabled & ~capturing & ~free;
      abort_event <= capturing & (start_enabled | closing);
      record_done <= last;
      record_wr_en <= accept | append;
      if (accept) begin
        capturing <= 1'b1;
        record_wr_index <= 12'd0;
      end else if (append) begin
        capturing <= ~last;
        record_wr_index <= record_wr_index + 12'd1;
      end else if (closing) begin
        capturing <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept || append) begin
      record_wr_data <= word_data;
    end
  end

endmodule
