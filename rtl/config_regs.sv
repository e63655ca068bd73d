// Configuration and status registers

module config_regs
  import ofdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from the ring
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [1:0]  access_status,
  output logic [31:0] access_rdata,

  // committed configuration
  output logic        enable,
  output logic [31:0] zoom_start,
  output logic [31:0] zoom_step,
  output logic [1:0]  window_count_m1,
  output logic [7:0]  gauge_first,
  output logic [3:0]  gauge_count,
  output logic [2:0]  window_select,
  output logic [4:0]  bin_shift,

  // engine state and events
  input  logic        engine_idle,
  input  logic [7:0]  status,
  input  logic        drop_event,
  input  logic        abort_event,
  input  logic        job_event,
  input  logic [31:0] window_cycles,

  // table port
  output logic        table_valid,
  output logic        table_write,
  output logic        table_select,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        chirp_table_done,
  input  logic [31:0] chirp_table_rdata,
  input  logic        window_table_done,
  input  logic [31:0] window_table_rdata
);

  // register map: index and whether a write is allowed
  localparam int REGISTERS = 16;
  localparam int CTRL = 0;
  localparam int COMMIT = 1;
  localparam int STATUS = 2;
  localparam int DROPPED = 3;
  localparam int WINDOW_CYCLES = 6;
  localparam int ID = 7;
  localparam int PENDING = 8;
  localparam int COMMITTED = 12;
  localparam int COUNTERS = 3;
  localparam logic [REGISTERS-1:0] WRITABLE = 16'b0000_1111_0011_1011;

  logic [31:0] pending_start;
  logic [31:0] pending_step;
  logic [1:0]  pending_windows;
  logic [19:0] pending_gauge;
  logic [19:0] committed_gauge;
  logic [15:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;

  logic                 table_hit;
  logic [REGISTERS-1:0] hit;
  logic [REGISTERS-1:0] selected;
  logic [REGISTERS-1:0] write_enable;
  logic                 stage_valid;
  logic [1:0]           stage_status;
  logic [31:0]          value [REGISTERS];
  logic [31:0]          read_value;
  logic                 register_done;
  logic [1:0]           register_status;
  logic [31:0]          register_rdata;
  logic                 table_done;
  logic                 start_clk;
  logic                 step_clk;
  logic                 gauge_clk;
  logic                 commit_clk;

  // address of register index i: 0x0000-0x0007, 0x0010-0x0013, 0x0020-0x0023
  function automatic logic [15:0] address_of(input int i);
    if (i < PENDING) begin
      return 16'(i);
    end else if (i < COMMITTED) begin
      return 16'h0010 + 16'(i - PENDING);
    end
    return 16'h0020 + 16'(i - COMMITTED);
  endfunction

  // place the gauge fields in the register word
  function automatic logic [31:0] gauge_word(input logic [19:0] fields);
    return {11'd0, fields[19:15], 1'b0, fields[14:0]};
  endfunction

  // decode the address in the access cycle
  assign table_hit = access_addr[15:9] == 7'b0001000;

  always_comb begin
    for (int i = 0; i < REGISTERS; i++) begin
      hit[i] = access_addr == address_of(i);
    end
  end

  // Register the decode and answer a register access one cycle later, so
  // that the address compare and the write enables get a cycle each.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_status <= ACCESS_OK;
      selected <= '0;
      table_valid <= 1'b0;
      register_done <= 1'b0;
      register_status <= ACCESS_OK;
    end else begin
      stage_valid <= access_valid & ~(table_hit & engine_idle);
      table_valid <= access_valid & table_hit & engine_idle;
      selected <= hit;
      if (table_hit) begin
        stage_status <= ACCESS_REFUSED;
      end else if (hit == '0 || (access_write && (hit & WRITABLE) == '0)) begin
        stage_status <= ACCESS_BAD;
      end else begin
        stage_status <= ACCESS_OK;
      end
      register_done <= stage_valid;
      register_status <= stage_status;
    end
  end

  assign write_enable = (stage_valid && access_write && stage_status == ACCESS_OK) ? selected : '0;

  // read the selected register
  always_comb begin
    for (int i = 0; i < REGISTERS; i++) begin
      value[i] = 32'd0;
    end
    value[CTRL] = {31'd0, enable};
    value[STATUS] = {24'd0, status};
    for (int i = 0; i < COUNTERS; i++) begin
      value[DROPPED + i] = {16'd0, counter[i]};
    end
    value[WINDOW_CYCLES] = window_cycles;
    value[ID] = ENGINE_ID;
    value[PENDING] = pending_start;
    value[PENDING + 1] = pending_step;
    value[PENDING + 2] = {30'd0, pending_windows};
    value[PENDING + 3] = gauge_word(pending_gauge);
    value[COMMITTED] = zoom_start;
    value[COMMITTED + 1] = zoom_step;
    value[COMMITTED + 2] = {30'd0, window_count_m1};
    value[COMMITTED + 3] = gauge_word(committed_gauge);
  end

  always_comb begin
    read_value = 32'd0;
    for (int i = 0; i < REGISTERS; i++) begin
      read_value = read_value | (value[i] & {32{selected[i]}});
    end
  end

  always_ff @(posedge clk) begin
    register_rdata <= read_value;
  end

  // A table access holds the access fields until the table answers; the
  // handshake keeps them stable until then.
  assign table_write = access_write;
  assign table_select = access_addr[8];
  assign table_addr = access_addr[7:0];
  assign table_wdata = access_wdata;
  assign table_done = chirp_table_done | window_table_done;

  assign access_done = register_done | table_done;
  assign access_status = table_done ? ACCESS_OK : register_status;
  assign access_rdata = table_done ? (table_select ? window_table_rdata : chirp_table_rdata) : register_rdata;

  // control register and pending window count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      pending_windows <= 2'd0;
    end else begin
      if (write_enable[CTRL]) begin
        enable <= access_wdata[0];
      end
      if (write_enable[PENDING + 2]) begin
        pending_windows <= access_wdata[1:0];
      end
    end
  end

  // Clock each wide pending register and the committed set only on its own
  // write, so that they need no hold multiplexer.
  unit_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (write_enable[PENDING]),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  unit_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (write_enable[PENDING + 1]),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  unit_clock_gate u_gauge_gate (
    .clk         (clk),
    .enable      (write_enable[PENDING + 3]),
    .test_enable (scan_en),
    .gclk        (gauge_clk)
  );

  unit_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (write_enable[COMMIT]),
    .test_enable (scan_en),
    .gclk        (commit_clk)
  );

  // load the pending registers
  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_start <= 32'd0;
    end else begin
      pending_start <= access_wdata;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_step <= 32'd0;
    end else begin
      pending_step <= access_wdata;
    end
  end

  always_ff @(posedge gauge_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_gauge <= 20'd0;
    end else begin
      pending_gauge <= {access_wdata[20:16], access_wdata[14:0]};
    end
  end

  // commit the pending set
  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      zoom_start <= 32'd0;
      zoom_step <= 32'd0;
      window_count_m1 <= 2'd0;
      committed_gauge <= 20'd0;
    end else begin
      zoom_start <= pending_start;
      zoom_step <= pending_step;
      window_count_m1 <= pending_windows;
      committed_gauge <= pending_gauge;
    end
  end

  assign gauge_first = committed_gauge[7:0];
  assign gauge_count = committed_gauge[11:8];
  assign window_select = committed_gauge[14:12];
  assign bin_shift = committed_gauge[19:15];

  // saturating event counters; a write clears and wins over an event
  assign counter_event = {job_event, abort_event, drop_event};

  assign counter_clear = write_enable[DROPPED +: COUNTERS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= 16'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_clear[i]) begin
          counter[i] <= 16'd0;
        end else if (counter_event[i] && counter[i] != 16'hFFFF) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

endmodule
