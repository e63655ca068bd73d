// OFDR engine top-level testbench

module ofdr_engine_tb;

  import ofdr_pkg::*;

  // register map
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_COMMIT = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_DROPPED = 16'h0003;
  localparam logic [15:0] REG_ABORTED = 16'h0004;
  localparam logic [15:0] REG_JOBS = 16'h0005;
  localparam logic [15:0] REG_WINDOW_CYCLES = 16'h0006;
  localparam logic [15:0] REG_ID = 16'h0007;
  localparam logic [15:0] REG_ZOOM_START = 16'h0010;
  localparam logic [15:0] REG_ZOOM_STEP = 16'h0011;
  localparam logic [15:0] REG_WINDOWS = 16'h0012;
  localparam logic [15:0] REG_GAUGE = 16'h0013;
  localparam logic [15:0] REG_COMMITTED = 16'h0020;
  localparam logic [15:0] CHIRP_BASE = 16'h1000;
  localparam logic [15:0] WINDOW_BASE = 16'h1100;

  // readable bits of the four settings registers
  localparam logic [31:0] SETTING_MASK [4] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0003, 32'h001F_7FFF};

  // STATUS bits
  localparam int ST_CAPTURE = 1;
  localparam int ST_RECORD = 2;
  localparam int ST_JOB = 3;
  localparam int ST_GAUGE = 4;
  localparam int ST_BANK0 = 5;
  localparam int ST_BANK1 = 6;
  localparam int ST_LINK = 7;
  localparam logic [7:0] BUSY_BITS = 8'h7E;

  // ring commands and host expectations
  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] ANY_OUTCOME = 8'h00;
  localparam logic [7:0] MUST_DROP = 8'hFF;

  // Space between pipelined accesses: the next byte 7 arrives after the previous status byte has left.
  localparam int BULK_GAP = 6;

  // case sizes
  localparam int MAX_SWEEPS = 4;
  localparam int MAX_WORDS = MAX_SWEEPS * 15 * 32;

  // clock periods and start phases
  localparam real SMP_PERIOD = 16.0;
  localparam real RING_PERIOD = 50.0;
  localparam real LINK_NS = 300.0;

  // table writes swept across the end of a capture
  localparam int IDLE_SWEEP = 65;
  localparam int IDLE_FIRST_CYCLE = 6;
  localparam real IDLE_STEP_NS = 5.0;

  // slow core run: a period that no ring edge meets exactly
  localparam real SLOW_CORE_PERIOD = 29.3;
  localparam int SLOW_WORDS = 256;

  // reset domains
  localparam int RESET_RING = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_SMP = 2;

  // stream ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_AFTER_VALID = 4;

  logic        core_clk;
  logic        core_rst_n;
  logic        smp_clk;
  logic        smp_rst_n;
  logic        smp_valid;
  logic        smp_start;
  logic [15:0] smp_data;
  logic        spec_valid;
  logic        spec_ready;
  logic        spec_last;
  logic [31:0] spec_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  real core_period = 11.764;

  ofdr_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .smp_valid      (smp_valid),
    .smp_start      (smp_start),
    .smp_data       (smp_data),
    .spec_valid     (spec_valid),
    .spec_ready     (spec_ready),
    .spec_last      (spec_last),
    .spec_data      (spec_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ring_agent ring (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  stream_monitor stream (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .spec_valid(spec_valid),
    .spec_ready(spec_ready),
    .spec_last (spec_last),
    .spec_data (spec_data)
  );

  // Toggle the three clocks; their first rising edges fall at different times.
  initial begin
    core_clk = 1'b0;
    smp_clk = 1'b0;
    ring_clk = 1'b0;
  end

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  function automatic realtime ring_edge_time(input int unsigned cycle);
    return RING_PERIOD / 2.0 + (cycle - 1) * RING_PERIOD;
  endfunction

  // case data from the reference model
  logic [31:0] case_regs [4];
  logic [31:0] chirp_words [256];
  logic [31:0] window_words [256];
  logic [15:0] samples [MAX_SWEEPS * RECORD];
  logic [35:0] expect_words [MAX_WORDS];
  logic [31:0] shape [2];
  int          sweeps;
  int          words_per_sweep;
  int          windows;

  // bench bookkeeping
  int unsigned checks;
  int unsigned errors;
  string       test;

  task automatic fail(input string message);
    errors++;
    $display("[%0t] FAIL %s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic step(input string message);
    $display("[%0t] %s: %s", $realtime, test, message);
  endtask

  // sample source: one queued sample an edge, random gaps, optional filler
  logic [16:0] sample_queue [$];
  int          sample_gap_percent;
  bit          filler;
  int unsigned samples_sent;
  realtime     timed_start_at;

  initial begin
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_data = 16'h0;
    sample_gap_percent = 0;
    filler = 1'b0;
    samples_sent = 0;
    timed_start_at = -1.0;
  end

  always @(posedge smp_clk) begin
    if (timed_start_at >= 0.0 && $realtime + SMP_PERIOD > timed_start_at) begin
      smp_valid <= 1'b1;
      smp_start <= 1'b1;
      smp_data <= 16'($urandom);
      timed_start_at = -1.0;
    end else if (sample_queue.size() != 0 && !(sample_gap_percent != 0 && $urandom_range(99) < sample_gap_percent)) begin
      {smp_start, smp_data} <= sample_queue.pop_front();
      smp_valid <= 1'b1;
      samples_sent++;
    end else begin
      smp_valid <= filler;
      smp_start <= filler ? 1'b0 : 1'($urandom);
      smp_data <= 16'($urandom);
    end
  end

  // queue record samples of a sweep, the first with the start flag
  task automatic queue_sweep(input int sweep, input int count = RECORD, input bit start = 1'b1);
    for (int n = 0; n < count; n++) begin
      sample_queue.push_back({start && n == 0, samples[sweep * RECORD + n]});
    end
  endtask

  // queue a start of a sweep with random samples
  task automatic queue_junk(input int count);
    for (int n = 0; n < count; n++) begin
      sample_queue.push_back({n == 0, 16'($urandom)});
    end
  endtask

  // queue samples that all carry the start flag
  task automatic queue_starts(input int count);
    for (int n = 0; n < count; n++) begin
      sample_queue.push_back({1'b1, 16'($urandom)});
    end
  endtask

  // wait until the engine has sampled every queued sample
  task automatic wait_samples();
    while (sample_queue.size() != 0) begin
      @(posedge smp_clk);
    end
    @(posedge smp_clk);
  endtask

  task automatic wait_samples_sent(input int unsigned count);
    int unsigned target;

    target = samples_sent + count;
    while (samples_sent < target) begin
      @(posedge smp_clk);
    end
  endtask

  // expected words of one sweep
  task automatic expect_sweep(input int sweep);
    for (int w = 0; w < words_per_sweep; w++) begin
      stream.push(expect_words[sweep * words_per_sweep + w][32:0]);
    end
  endtask

  // gauges that one sweep sends under a set of settings
  function automatic int gauges_of(input logic [31:0] windows_reg, input logic [31:0] gauge_reg);
    int first;
    int filled;
    int count;

    first = int'(gauge_reg[7:0]);
    filled = 64 * (int'(windows_reg[1:0]) + 1);
    count = 0;
    for (int g = 0; g < int'(gauge_reg[11:8]); g++) begin
      if (first + 16 * g + 31 >= filled) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  // read one case written by the reference model
  task automatic load_case(input string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    shape[0] = 0;
    shape[1] = 0;
    for (int i = 0; i < 4; i++) begin
      case_regs[i] = 'x;
    end
    $readmemh({folder, "shape.hex"}, shape);
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "chirp.hex"}, chirp_words);
    $readmemh({folder, "window.hex"}, window_words);
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "expect.hex"}, expect_words);

    sweeps = int'(shape[0]);
    windows = int'(case_regs[2][1:0]) + 1;
    if (sweeps < 1 || sweeps > MAX_SWEEPS || shape[1] == 0 || shape[1] > MAX_WORDS || shape[1] % sweeps != 0
        || $isunknown(case_regs[3])) begin
      fail($sformatf("case %s: unusable shape (%0d sweeps, %0d words) or settings", name, shape[0], shape[1]));
      finish_run();
    end
    words_per_sweep = int'(shape[1]) / sweeps;
    check(words_per_sweep == 32 * gauges_of(case_regs[2], case_regs[3]),
          $sformatf("case %s: %0d words a sweep, but its settings give %0d gauges", name, words_per_sweep,
                    gauges_of(case_regs[2], case_regs[3])));
    for (int w = 0; w < int'(shape[1]); w++) begin
      if (expect_words[w][32] != (w % 32 == 31) || expect_words[w][35:33] != 0) begin
        fail($sformatf("case %s: word %0d has a wrong last flag", name, w));
        break;
      end
    end
    $display("[%0t] case %s: %0d sweeps, %0d windows, %0d words a sweep, settings %08h %08h %08h %08h",
             $realtime, name, sweeps, windows, words_per_sweep, case_regs[0], case_regs[1], case_regs[2],
             case_regs[3]);
  endtask

  // Register accesses are served by one process, so that each call costs only a request and a wait.
  int unsigned host_issued;
  int unsigned host_served;
  logic [7:0]  host_command;
  logic [15:0] host_address;
  logic [31:0] host_wdata;
  logic [7:0]  host_expected;
  bit          host_compare;
  logic [31:0] host_value;
  string       host_what;
  logic [7:0]  host_status;
  logic [31:0] host_rdata;

  initial begin
    host_issued = 0;
    host_served = 0;
    forever begin
      @(posedge ring_clk);
      if (host_issued != host_served) begin
        ring.access(host_command, host_address, host_wdata, host_status, host_rdata);
        check(host_status == host_expected,
              $sformatf("%s 0x%04h%s answered %s, expected %s", host_command == WRITE ? "write" : "read",
                        host_address, host_command == WRITE ? $sformatf(" <- 0x%08h", host_wdata) : "",
                        ring.status_name(host_status), ring.status_name(host_expected)));
        if (host_compare) begin
          check(host_rdata === host_value, $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", host_what,
                                                     host_address, host_rdata, host_value));
        end
        host_served = host_issued;
      end
    end
  end

  task automatic host_call(input logic [7:0] command, input logic [15:0] address, input logic [31:0] wdata,
                           input logic [7:0] expected, input bit compare, input logic [31:0] value,
                           input string what);
    host_command = command;
    host_address = address;
    host_wdata = wdata;
    host_expected = expected;
    host_compare = compare;
    host_value = value;
    host_what = what;
    host_issued++;
    while (host_served != host_issued) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data,
                           input logic [7:0] expected = STATUS_OK);
    host_call(WRITE, address, data, expected, 1'b0, 32'h0, "");
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data,
                          input logic [7:0] expected = STATUS_OK);
    host_call(READ, address, $urandom, expected, 1'b0, 32'h0, "");
    data = host_rdata;
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] value, input string what);
    host_call(READ, address, $urandom, STATUS_OK, 1'b1, value, what);
  endtask

  task automatic read_status(output logic [7:0] status_bits);
    logic [31:0] data;

    read_reg(REG_STATUS, data);
    check(data[31:8] == 0, $sformatf("STATUS reads 0x%08h: unlisted bits set", data));
    status_bits = data[7:0];
  endtask

  task automatic expect_status(input logic [7:0] mask, input logic [7:0] value, input string what);
    logic [7:0] status_bits;

    read_status(status_bits);
    check((status_bits & mask) == value, $sformatf("%s: STATUS 0x%02h, expected 0x%02h under mask 0x%02h", what,
                                                   status_bits, value, mask));
  endtask

  // poll STATUS until the masked bits match
  task automatic wait_status(input logic [7:0] mask, input logic [7:0] value, input real timeout_us,
                             input string what);
    logic [7:0] status_bits;
    realtime limit;

    limit = $realtime + timeout_us * 1000.0;
    forever begin
      read_status(status_bits);
      if ((status_bits & mask) == value) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS still 0x%02h after %0.1f us (waiting for 0x%02h under mask 0x%02h)", what,
                       status_bits, timeout_us, value, mask));
        break;
      end
      ring.idle(10);
    end
  endtask

  // wait for every queued word to leave
  task automatic wait_stream(input real timeout_us, input string what);
    realtime limit;

    limit = $realtime + timeout_us * 1000.0;
    while (stream.expected.size() != 0 && $realtime < limit) begin
      #(1000.0);
    end
    check(stream.expected.size() == 0, $sformatf("%s: %0d words still due after %0.1f us", what,
                                                 stream.expected.size(), timeout_us));
  endtask

  // Lane clock enables. A lane is gated from the bank hand-over of one job (or start-up) until its next
  // record completes, and in every pass in which it has no bin.
  bit          gate_checked;
  int          gate_job_windows;
  int unsigned gate_idle_stretches;
  int unsigned gate_jobs;
  int unsigned gate_base [gate_monitor_pkg::MAX_LANES];

  function automatic int bin_passes(input int lane);
    int count;

    count = 0;
    for (int p = 0; p < PASSES; p++) begin
      if (p * LANES + lane < BINS) begin
        count++;
      end
    end
    return count;
  endfunction

  // check the clock enables of the job since the last idle stretch, then open a new one
  task automatic lanes_idle_begin();
    int unsigned high;
    int unsigned lower;
    int unsigned upper;

    // Without the monitor (tb/gate_monitor.sv) there is nothing to check, and lanes_final says so.
    if (gate_monitor_pkg::cells == 0) begin
      return;
    end
    gate_checked = 1'b1;
    if (gate_job_windows > 0) begin
      for (int j = 0; j < LANES; j++) begin
        high = gate_monitor_pkg::high_cycles[j] - gate_base[j];
        lower = gate_job_windows * bin_passes(j) * RECORD;
        upper = gate_job_windows * bin_passes(j) * 4112;
        $display("[%0t] %s: lane %0d clock enabled for %0d cycles in a job of %0d windows (%0d..%0d)", $realtime,
                 test, j, high, gate_job_windows, lower, upper);
        check(high >= lower && high <= upper,
              $sformatf("lane %0d clock enabled for %0d cycles in a job of %0d windows, outside %0d..%0d", j, high,
                        gate_job_windows, lower, upper));
      end
      gate_jobs++;
      gate_job_windows = 0;
    end
    for (int j = 0; j < LANES; j++) begin
      gate_monitor_pkg::idle_cycles[j] = 0;
      gate_monitor_pkg::idle_violations[j] = 0;
    end
    gate_monitor_pkg::expect_idle = 1'b1;
  endtask

  // close an idle stretch before a record completes; a job of the given windows follows
  task automatic lanes_idle_end(input int job_windows, input string what);
    if (gate_monitor_pkg::cells == 0) begin
      return;
    end
    gate_monitor_pkg::expect_idle = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      check(gate_monitor_pkg::idle_violations[j] == 0 && gate_monitor_pkg::idle_cycles[j] > 0,
            $sformatf("%s: lane %0d clock enabled in %0d idle cycles, gated in %0d", what, j,
                      gate_monitor_pkg::idle_violations[j], gate_monitor_pkg::idle_cycles[j]));
      gate_base[j] = gate_monitor_pkg::high_cycles[j];
    end
    $display("[%0t] %s: lanes gated over %0d idle cycles (%s)", $realtime, test, gate_monitor_pkg::idle_cycles[0],
             what);
    gate_idle_stretches++;
    gate_job_windows = job_windows;
  endtask

  // every lane's gate cell seen once, and at least one idle stretch and one job checked
  task automatic lanes_final();
    if (gate_monitor_pkg::cells == 0 && gate_monitor_pkg::rtl_lanes == 0) begin
      $display("[%0t] %s: lane clock enables not checked, no clock-gate monitor is bound in this build", $realtime,
               test);
      return;
    end
    check(gate_monitor_pkg::cells == LANES && gate_monitor_pkg::unplaced == 0,
          $sformatf("%0d lane clock-gate cells seen (%0d without a lane number), expected %0d",
                    gate_monitor_pkg::cells, gate_monitor_pkg::unplaced, LANES));
    for (int j = 0; j < LANES; j++) begin
      check(gate_monitor_pkg::seen[j] == 1, $sformatf("lane %0d has %0d clock-gate cells", j,
                                                       gate_monitor_pkg::seen[j]));
    end
    if (gate_checked) begin
      if (gate_monitor_pkg::expect_idle) begin
        lanes_idle_end(0, "end of run");
      end
      check(gate_job_windows == 0, "lane clock enables of the last job not checked");
      check(gate_idle_stretches > 0 && gate_jobs > 0,
            $sformatf("lane clock enables checked in %0d idle stretches and %0d jobs", gate_idle_stretches,
                      gate_jobs));
    end
  endtask

  // duration of one job in microseconds, with margin
  function automatic real job_us(input int job_windows);
    return job_windows * PASSES * 4112.0 * core_period * 1.5 / 1000.0 + RECORD * SMP_PERIOD / 1000.0 + 50.0;
  endfunction

  // settings and commit
  task automatic write_settings(input logic [31:0] values [4]);
    for (int i = 0; i < 4; i++) begin
      write_reg(REG_ZOOM_START + 16'(i), values[i]);
    end
  endtask

  task automatic commit();
    write_reg(REG_COMMIT, $urandom);
  endtask

  task automatic expect_committed(input logic [31:0] values [4], input string what);
    for (int i = 0; i < 4; i++) begin
      expect_reg(REG_COMMITTED + 16'(i), values[i] & SETTING_MASK[i], what);
    end
  endtask

  task automatic configure();
    write_settings(case_regs);
    commit();
    write_reg(REG_CTRL, 32'h1);
  endtask

  // settings unlike the case's, with the same window count
  task automatic other_settings(output logic [31:0] values [4], input bit no_gauge);
    values[0] = case_regs[0] ^ ($urandom | 32'h1);
    values[1] = case_regs[1] ^ ($urandom | 32'h100);
    values[2] = case_regs[2];
    values[3] = (case_regs[3] ^ ($urandom & 32'h001F_70FF)) & SETTING_MASK[3];
    if (no_gauge) begin
      values[3][11:8] = 4'h0;
    end else begin
      values[3][11:8] = 4'hF;
    end
  endtask

  // table loads over the ring
  task automatic load_tables(input bit whole_window);
    int unsigned serial;
    int base;
    int count;
    logic [7:0] status;
    logic [31:0] rdata;

    base = whole_window ? 0 : 32 * int'(case_regs[3][14:12]);
    count = whole_window ? 256 : 32;
    step($sformatf("loading the chirp table and window words %0d to %0d", base, base + count - 1));
    for (int i = 0; i < 256; i++) begin
      ring.post(WRITE, CHIRP_BASE + 16'(i), chirp_words[i], STATUS_OK, 1'b0, 32'h0, BULK_GAP, serial);
    end
    for (int i = base; i < base + count; i++) begin
      ring.post(WRITE, WINDOW_BASE + 16'(i), window_words[i], STATUS_OK, 1'b0, 32'h0, BULK_GAP, serial);
    end
    ring.wait_frame(serial, status, rdata);
  endtask

  task automatic verify_tables();
    int unsigned serial;
    logic [7:0] status;
    logic [31:0] rdata;

    step("reading both tables back");
    for (int i = 0; i < 256; i++) begin
      ring.post(READ, CHIRP_BASE + 16'(i), $urandom, STATUS_OK, 1'b1, chirp_words[i], BULK_GAP, serial);
    end
    for (int i = 0; i < 256; i++) begin
      ring.post(READ, WINDOW_BASE + 16'(i), $urandom, STATUS_OK, 1'b1, window_words[i], BULK_GAP, serial);
    end
    ring.wait_frame(serial, status, rdata);
  endtask

  // resets
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    stream.flush();
  endtask

  task automatic pulse_core_reset(input real length_ns);
    assert_core_reset();
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_smp_reset(input real length_ns);
    smp_rst_n = 1'b0;
    #(length_ns);
    smp_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // wait until the ring side sees the core live and the sample link has reopened
  task automatic wait_recovered();
    #(LINK_NS);
    ring.idle(7);
    expect_status(8'h80, 8'h80, "sample link open 300 ns after the reset");
  endtask

  // registers after a core reset
  task automatic expect_cleared(input string what);
    logic [15:0] cleared [13];

    cleared = '{REG_CTRL, REG_COMMIT, REG_DROPPED, REG_ABORTED, REG_JOBS, REG_WINDOW_CYCLES, REG_ZOOM_START,
                REG_ZOOM_STEP, REG_WINDOWS, REG_GAUGE, REG_COMMITTED, REG_COMMITTED + 16'd1, REG_COMMITTED + 16'd2};
    foreach (cleared[i]) begin
      expect_reg(cleared[i], 32'h0, what);
    end
    expect_reg(REG_COMMITTED + 16'd3, 32'h0, what);
    expect_status(8'hFF, 8'h80, what);
  endtask

  // Return one nanosecond after the edge that took byte 0 of a frame.
  task automatic wait_frame_start(input int unsigned serial);
    do begin
      @(posedge ring_clk);
      #1.0;
    end while (!ring.started(serial));
  endtask

  // The core reset ends just before byte 7 of a write frame arrives, so the access lands in the
  // first ring cycle after the reset; a start sample lands in the first sample cycle after it.
  task automatic core_reset_first_cycle(input logic [15:0] address, input logic [31:0] data);
    int unsigned serial;
    int unsigned sent;
    realtime release_time;

    serial = ring.sent_frames;
    fork
      ring.post(WRITE, address, data, STATUS_REFUSED, 1'b0, 32'h0, 1, sent);
      begin
        wait_frame_start(serial);
        assert_core_reset();
        release_time = ring_edge_time(ring.start_of(serial) + 6) + RING_PERIOD / 2.0;
        timed_start_at = release_time;
        #(release_time - $realtime);
        core_rst_n = 1'b1;
      end
    join
    ring.idle(14);
  endtask

  // A read whose byte 7 arrives at the seventh ring edge after a core reset ends must answer OK, because the
  // ring side sees the core live within six cycles.
  task automatic core_reset_then_access();
    int unsigned serial;
    int unsigned sent;
    logic [7:0] status;
    logic [31:0] rdata;

    assert_core_reset();
    ring.idle(4);
    serial = ring.sent_frames;
    fork
      ring.post(READ, REG_ID, $urandom, STATUS_OK, 1'b1, ENGINE_ID, 1, sent);
      begin
        wait_frame_start(serial);
        #(RING_PERIOD / 2.0);
        core_rst_n = 1'b1;
      end
    join
    ring.wait_frame(serial, status, rdata);
  endtask

  // Assert a reset of the given length at an offset from an edge of a write frame.
  task automatic reset_in_access(input int domain, input logic [15:0] address, input logic [31:0] data,
                                 input int cycle, input real offset_ns, input real length_ns,
                                 output logic [7:0] status);
    int unsigned serial;
    int unsigned sent;
    logic [31:0] rdata;
    realtime reset_time;

    serial = ring.sent_frames;
    fork
      ring.post(WRITE, address, data, ANY_OUTCOME, 1'b0, 32'h0, 1, sent);
      begin
        wait_frame_start(serial);
        reset_time = ring_edge_time(ring.start_of(serial) + cycle) + offset_ns;
        if (reset_time > $realtime) begin
          #(reset_time - $realtime);
        end
        case (domain)
          RESET_CORE: pulse_core_reset(length_ns);
          RESET_SMP: pulse_smp_reset(length_ns);
          default: pulse_ring_reset(length_ns);
        endcase
      end
    join
    ring.wait_frame(serial, status, rdata);
    ring.idle(4);
  endtask

  // A ring reset of exactly four cycles, then a write frame whose first byte arrives at the given edge after
  // the release.
  task automatic ring_reset_then_write(input int edge_after, input logic [7:0] node, input logic [15:0] address,
                                       input logic [31:0] data, input logic [7:0] expected,
                                       output logic [7:0] status);
    int unsigned serial;
    logic [31:0] rdata;

    @(posedge ring_clk);
    #5.0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(4.0 * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (3 + edge_after) @(posedge ring_clk);
        ring.send(ring.frame(node, WRITE, address, data), FRAME_BYTES, 1, expected, 1'b0, 32'h0, serial);
      end
    join
    ring.wait_frame(serial, status, rdata);
    ring.idle(2);
  endtask

  // start-up with every reset
  task automatic start_up();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(12.0 * core_period + 1.3);
        core_rst_n = 1'b1;
      end
      begin
        #(9.0 * SMP_PERIOD + 2.1);
        smp_rst_n = 1'b1;
      end
      begin
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring.armed = 1'b1;
    stream.armed = 1'b1;
    #(LINK_NS);
    ring.idle(7);
    expect_reg(REG_ID, ENGINE_ID, "identification after start-up");
    expect_status(8'h80, 8'h80, "sample link open after start-up");
  endtask

  // load the case, its tables and its settings, and enable
  task automatic set_up(input string name, input bit whole_window);
    load_case(name);
    start_up();
    load_tables(whole_window);
    configure();
  endtask

  // run every sweep of the case back to back and check every word
  task automatic run_sweeps(output realtime ended [MAX_SWEEPS]);
    lanes_idle_begin();
    for (int s = 0; s < sweeps; s++) begin
      if (s > 0) begin
        #(real'(windows * PASSES * RECORD) * core_period * 0.95);
        wait_status((1 << ST_CAPTURE) | (1 << ST_RECORD), 8'h00, job_us(windows), "sweep buffer free");
        lanes_idle_begin();
      end
      step($sformatf("sweep %0d", s));
      expect_sweep(s);
      queue_sweep(s);
      wait_samples();
      lanes_idle_end(windows, $sformatf("before sweep %0d", s));
      ended[s] = $realtime;
    end
    wait_stream(job_us(windows) * 2.0, "last sweep");
    lanes_idle_begin();
  endtask

  // sustained workload: back-to-back sweeps and the window figure
  task automatic test_workload();
    realtime ended [MAX_SWEEPS];
    logic [31:0] window_cycles;
    real latency;
    real lower;
    real upper;

    set_up("workload", 1'b0);
    stream.set_ready(READY_ALWAYS, 100);
    run_sweeps(ended);
    expect_reg(REG_JOBS, 32'(sweeps), "jobs after the workload");
    expect_reg(REG_DROPPED, 32'h0, "drops after the workload");
    expect_reg(REG_ABORTED, 32'h0, "aborts after the workload");
    read_reg(REG_WINDOW_CYCLES, window_cycles);

    // window figure against its own bounds and the observed job time
    check(window_cycles >= PASSES * (RECORD + LANES - 1) && window_cycles <= PASSES * 4112,
          $sformatf("WINDOW_CYCLES %0d outside %0d..%0d", window_cycles, PASSES * (RECORD + LANES - 1),
                    PASSES * 4112));
    for (int s = 0; s < sweeps; s++) begin
      if (stream.word_time.size() > s * words_per_sweep) begin
        latency = (stream.word_time[s * words_per_sweep] - ended[s]) / core_period;
        lower = real'((windows - 1) * window_cycles + PASSES * RECORD);
        upper = real'(windows * window_cycles + PASSES * 4112 + 2000);
        $display("[%0t] workload: sweep %0d first word %0.0f core cycles after its last sample", $realtime, s,
                 latency);
        check(latency >= lower && latency <= upper,
              $sformatf("sweep %0d: %0.0f cycles from record to first word, outside %0.0f..%0.0f for WINDOW_CYCLES %0d",
                        s, latency, lower, upper, window_cycles));
      end
    end
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE passes %0d", PASSES);
    $display("FIGURE lanes %0d", LANES);
  endtask

  // register map, tables, commit semantics, refusals
  task automatic test_basic();
    logic [31:0] ones [4];
    logic [31:0] fresh [4];
    logic [31:0] garbage [4];
    logic [31:0] stale [4];
    logic [31:0] data;
    logic [7:0] status_bits;
    logic [7:0] status;
    logic [15:0] unmapped [12];
    logic [15:0] read_only [7];
    logic [7:0] unknown [7];

    load_case("basic");
    start_up();

    step("reset values");
    expect_cleared("after start-up");
    expect_reg(REG_COMMIT, 32'h0, "COMMIT reads 0");
    expect_reg(REG_ID, ENGINE_ID, "identification");

    step("field widths and commit");
    ones = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    write_reg(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 32'h1, "CTRL width");
    expect_status(8'hFF, 8'h81, "enable shown in STATUS");
    write_reg(REG_CTRL, 32'h0);
    write_settings(ones);
    for (int i = 0; i < 4; i++) begin
      expect_reg(REG_ZOOM_START + 16'(i), SETTING_MASK[i], "pending register width");
    end
    expect_committed('{32'h0, 32'h0, 32'h0, 32'h0}, "committed set before a commit");
    commit();
    expect_reg(REG_COMMIT, 32'h0, "COMMIT reads 0");
    expect_committed(ones, "committed set after a commit");
    fresh = '{32'h1234_5678, 32'h0BAD_F00D, 32'h0000_0001, 32'h0005_2310};
    write_settings(fresh);
    expect_committed(ones, "committed set after pending writes without a commit");
    for (int i = 0; i < 4; i++) begin
      expect_reg(REG_ZOOM_START + 16'(i), fresh[i], "pending register");
    end

    step("BAD answers");
    unmapped = '{16'h0008, 16'h000F, 16'h0014, 16'h001F, 16'h0024, 16'h002F, 16'h0100, 16'h0FFF, 16'h1200,
                 16'h2000, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], data, STATUS_BAD);
      write_reg(unmapped[i], $urandom, STATUS_BAD);
    end
    read_only = '{REG_STATUS, REG_WINDOW_CYCLES, REG_ID, 16'h0020, 16'h0021, 16'h0022, 16'h0023};
    foreach (read_only[i]) begin
      write_reg(read_only[i], $urandom, STATUS_BAD);
    end
    expect_committed(ones, "committed set after writes to its read-only copies");
    expect_reg(REG_ID, ENGINE_ID, "identification after a write to it");
    expect_reg(REG_WINDOW_CYCLES, 32'h0, "WINDOW_CYCLES after a write to it");
    unknown = '{8'h00, 8'h03, 8'h04, 8'h7F, 8'h81, 8'h82, 8'hFF};
    foreach (unknown[i]) begin
      ring.access(unknown[i], REG_ZOOM_START, 32'hDEAD_0000 | 32'(i), status, data);
      check(status == STATUS_BAD, $sformatf("command 0x%02h answered %s, expected BAD", unknown[i],
                                            ring.status_name(status)));
    end
    expect_reg(REG_ZOOM_START, fresh[0], "ZOOM_START after unknown commands");

    step("table load and read-back while disabled and idle");
    lanes_idle_begin();
    load_tables(1'b1);
    verify_tables();

    step("case settings");
    write_settings(case_regs);
    expect_committed(ones, "committed set before the case commit");
    commit();
    expect_committed(case_regs, "committed case settings");

    step("table access refused while enabled");
    write_reg(REG_CTRL, 32'h1);
    write_reg(CHIRP_BASE + 16'd7, ~chirp_words[7], STATUS_REFUSED);
    read_reg(CHIRP_BASE + 16'd7, data, STATUS_REFUSED);
    write_reg(WINDOW_BASE + 16'd3, ~window_words[3], STATUS_REFUSED);

    step("sweep 0 with a commit during its capture");
    stream.set_ready(READY_RANDOM, 70);
    sample_gap_percent = 20;
    expect_sweep(0);
    queue_sweep(0);
    wait_samples_sent(600);
    expect_status(8'hFF, 8'h83, "capture running");
    other_settings(garbage, 1'b0);
    write_settings(garbage);
    commit();
    expect_committed(garbage, "committed set during the capture");
    wait_samples();
    lanes_idle_end(windows, "before sweep 0");
    sample_gap_percent = 0;
    wait_status((1 << ST_RECORD) | (1 << ST_CAPTURE), 1 << ST_RECORD, 20.0, "record complete");

    step("drops and refusals during the job");
    expect_status((1 << ST_JOB) | (1 << ST_RECORD) | (1 << ST_GAUGE), (1 << ST_JOB) | (1 << ST_RECORD),
                  "job running");
    queue_junk(100);
    wait_samples();
    expect_reg(REG_DROPPED, 32'h1, "start during the job dropped");
    expect_reg(REG_ABORTED, 32'h0, "no abort for a dropped start");
    write_reg(CHIRP_BASE + 16'd7, ~chirp_words[7], STATUS_REFUSED);
    write_reg(REG_CTRL, 32'h0);
    write_reg(CHIRP_BASE + 16'd7, ~chirp_words[7], STATUS_REFUSED);
    read_reg(WINDOW_BASE + 16'd3, data, STATUS_REFUSED);
    queue_junk(50);
    wait_samples();
    expect_reg(REG_DROPPED, 32'h1, "start while disabled not counted");
    write_reg(REG_CTRL, 32'h1);
    write_settings(case_regs);
    commit();
    other_settings(stale, 1'b1);
    write_settings(stale);
    wait_stream(job_us(windows), "sweep 0");
    lanes_idle_begin();
    expect_reg(REG_JOBS, 32'h1, "one job");

    step("sweep 1 with the stream held back");
    stream.set_ready(READY_STALL, 0);
    expect_sweep(1);
    queue_sweep(1);
    wait_samples();
    lanes_idle_end(windows, "before sweep 1");
    wait_status(1 << ST_GAUGE, 1 << ST_GAUGE, job_us(windows), "bank handed to the gauge unit");
    lanes_idle_begin();
    read_status(status_bits);
    check(status_bits[ST_RECORD] == 0 && status_bits[ST_JOB] == 0 && status_bits[ST_CAPTURE] == 0
          && (status_bits[ST_BANK0] ^ status_bits[ST_BANK1]),
          $sformatf("STATUS 0x%02h with one bank held by the gauge unit", status_bits));
    write_reg(REG_CTRL, 32'h0);
    write_reg(CHIRP_BASE + 16'd7, ~chirp_words[7], STATUS_REFUSED);
    write_reg(WINDOW_BASE + 16'd3, ~window_words[3], STATUS_REFUSED);
    read_reg(CHIRP_BASE + 16'd7, data, STATUS_REFUSED);
    stream.set_ready(READY_BURSTS, 50);
    wait_stream(200.0, "sweep 1");
    wait_status(BUSY_BITS, 8'h00, 20.0, "engine idle");

    step("tables unchanged by refused writes");
    expect_reg(CHIRP_BASE + 16'd7, chirp_words[7], "chirp word 7");
    expect_reg(WINDOW_BASE + 16'd3, window_words[3], "window word 3");
    expect_reg(REG_JOBS, 32'h2, "two jobs");
    expect_committed(case_regs, "committed set kept over pending writes");
    for (int i = 0; i < 4; i++) begin
      expect_reg(REG_ZOOM_START + 16'(i), stale[i] & SETTING_MASK[i], "pending register");
    end

    step("starts while disabled");
    queue_junk(200);
    wait_samples();
    expect_status(8'hFF, 8'h80, "no capture while disabled");
    expect_reg(REG_DROPPED, 32'h1, "starts while disabled not counted");
    expect_reg(REG_ABORTED, 32'h0, "starts while disabled not counted");

    step("counter clear");
    write_reg(REG_DROPPED, $urandom);
    write_reg(REG_JOBS, $urandom);
    expect_reg(REG_DROPPED, 32'h0, "DROPPED cleared");
    expect_reg(REG_JOBS, 32'h0, "JOBS cleared");
  endtask

  // both banks held, a record waiting, starts dropped, stream order kept
  task automatic test_backpressure();
    logic [31:0] garbage [4];
    logic [7:0] status_bits;

    set_up("basic", 1'b0);
    stream.set_ready(READY_STALL, 0);
    sample_gap_percent = 10;

    step("sweep 0 into the first bank");
    expect_sweep(0);
    queue_sweep(0);
    wait_samples();
    other_settings(garbage, 1'b0);
    write_settings(garbage);
    commit();
    write_settings(case_regs);
    commit();
    wait_status((1 << ST_RECORD) | (1 << ST_GAUGE), 1 << ST_GAUGE, job_us(windows), "first bank handed over");
    read_status(status_bits);
    check(status_bits[ST_BANK0] ^ status_bits[ST_BANK1], $sformatf("STATUS 0x%02h with one bank held", status_bits));

    step("sweep 1 into the second bank");
    expect_sweep(1);
    queue_sweep(1);
    wait_samples();
    write_settings(garbage);
    commit();
    write_settings(case_regs);
    commit();
    wait_status((1 << ST_RECORD) | (1 << ST_BANK0) | (1 << ST_BANK1), (1 << ST_BANK0) | (1 << ST_BANK1),
                job_us(windows), "both banks handed over");

    step("a third record waits for a bank");
    expect_sweep(0);
    queue_sweep(0);
    wait_samples();
    ring.idle(100);
    expect_status((1 << ST_CAPTURE) | (1 << ST_RECORD) | (1 << ST_JOB) | (1 << ST_BANK0) | (1 << ST_BANK1),
                  (1 << ST_RECORD) | (1 << ST_BANK0) | (1 << ST_BANK1), "record waiting for a bank");
    expect_reg(REG_JOBS, 32'h2, "two jobs before the stall ends");
    queue_junk(300);
    queue_junk(300);
    wait_samples();
    expect_reg(REG_DROPPED, 32'h2, "starts dropped while the record waits");

    step("DROPPED saturates");
    queue_starts(65536);
    wait_samples();
    expect_reg(REG_DROPPED, 32'h0000_FFFF, "DROPPED after 65,538 dropped starts");
    check(stream.received == 0, $sformatf("%0d words taken while spec_ready was low", stream.received));

    step("stream released with random stalls");
    stream.set_ready(READY_BURSTS, 35);
    wait_stream(job_us(windows) * 2.0, "three sweeps");
    wait_status(BUSY_BITS, 8'h00, 50.0, "engine idle");
    expect_reg(REG_JOBS, 32'h3, "three jobs");
    expect_reg(REG_DROPPED, 32'h0000_FFFF, "DROPPED saturated");
    expect_reg(REG_ABORTED, 32'h0, "no aborts");
    write_reg(REG_DROPPED, $urandom);
    expect_reg(REG_DROPPED, 32'h0, "DROPPED cleared");
    $display("[%0t] backpressure: %0d words, %0d stalled cycles", $realtime, stream.received,
             stream.stalled_cycles);
  endtask

  // restarted captures
  task automatic test_abort();
    logic [31:0] garbage [4];

    load_case("basic");
    start_up();
    load_tables(1'b0);
    other_settings(garbage, 1'b0);
    write_settings(garbage);
    commit();
    write_reg(REG_CTRL, 32'h1);
    stream.set_ready(READY_RANDOM, 60);

    step("two aborted captures, a whole record and a start right behind it");
    expect_sweep(0);
    queue_sweep(1, 1000);
    queue_sweep(1, RECORD - 1);
    queue_sweep(0);
    queue_junk(50);
    wait_samples_sent(50);
    write_settings(case_regs);
    commit();
    check(samples_sent < 1000, $sformatf("commit finished after %0d samples, not inside the first capture",
                                         samples_sent));
    wait_samples();
    expect_reg(REG_ABORTED, 32'h2, "aborted captures");
    expect_reg(REG_DROPPED, 32'h1, "start right after a whole record dropped");
    wait_stream(job_us(windows), "restarted record");
    expect_reg(REG_JOBS, 32'h1, "one job");

    step("ABORTED saturates, then a whole record");
    expect_sweep(1);
    queue_starts(65537);
    queue_sweep(1);
    wait_samples();
    expect_reg(REG_ABORTED, 32'h0000_FFFF, "ABORTED after 65,539 aborted captures");
    wait_stream(job_us(windows), "record after a flood of starts");
    expect_reg(REG_JOBS, 32'h2, "two jobs");
    expect_reg(REG_DROPPED, 32'h1, "no drop in the flood");
    write_reg(REG_ABORTED, $urandom);
    expect_reg(REG_ABORTED, 32'h0, "ABORTED cleared");
  endtask

  // every sweep of a case, with random stalls
  task automatic test_case(input string name);
    realtime ended [MAX_SWEEPS];

    set_up(name, 1'b0);
    // The full case's sink raises ready only once it sees valid, as a sink
    // may, so a word must be offered while ready is low.
    stream.set_ready(name == "full" ? READY_AFTER_VALID : READY_RANDOM, 50);
    run_sweeps(ended);
    expect_reg(REG_JOBS, 32'(sweeps), "jobs");
  endtask

  // ring forwarding, framing and status codes
  task automatic test_ring();
    int unsigned serial;
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] previous;

    start_up();

    step("frames for other nodes");
    for (int i = 0; i < 24; i++) begin
      ring.pass_through(FRAME_BYTES, 1 + (i % 3), serial);
    end
    ring.wait_frame(serial, status, data);

    step("own frame between frames for other nodes");
    ring.pass_through(FRAME_BYTES, 1, serial);
    ring.post(READ, REG_ID, $urandom, STATUS_OK, 1'b1, ENGINE_ID, 1, serial);
    ring.pass_through(FRAME_BYTES, 1, serial);
    ring.post(WRITE, REG_ZOOM_START, 32'h600D_0001, STATUS_OK, 1'b0, 32'h0, 1, serial);
    ring.pass_through(FRAME_BYTES, 1, serial);
    ring.wait_frame(serial, status, data);
    expect_reg(REG_ZOOM_START, 32'h600D_0001, "write between frames for other nodes");

    step("two frames for this node one idle cycle apart");
    ring.post(WRITE, REG_ZOOM_START, 32'hA000_000A, STATUS_OK, 1'b0, 32'h0, 1, serial);
    ring.post(WRITE, REG_ZOOM_START, 32'hB000_000B, ANY_OUTCOME, 1'b0, 32'h0, 1, serial);
    ring.wait_frame(serial, status, data);
    check(status inside {STATUS_OK, STATUS_REFUSED}, $sformatf("second write answered %s",
                                                               ring.status_name(status)));
    expect_reg(REG_ZOOM_START, status == STATUS_OK ? 32'hB000_000B : 32'hA000_000A,
               $sformatf("second write answered %s", ring.status_name(status)));
    ring.post(READ, REG_ID, $urandom, STATUS_OK, 1'b1, ENGINE_ID, 1, serial);
    ring.post(READ, REG_ID, $urandom, ANY_OUTCOME, 1'b1, ENGINE_ID, 1, serial);
    ring.wait_frame(serial, status, data);
    check(status inside {STATUS_OK, STATUS_REFUSED}, $sformatf("second read answered %s",
                                                               ring.status_name(status)));
    $display("[%0t] ring: an access one idle cycle behind another answers %s", $realtime,
             ring.status_name(status));

    step("short frames");
    read_reg(REG_ZOOM_STEP, previous);
    for (int length = 1; length < FRAME_BYTES; length++) begin
      ring.send(ring.frame(RING_NODE_ID, WRITE, REG_ZOOM_STEP, 32'h5000_0000 + 32'(length)), length, 1 + length % 2, ANY_OUTCOME, 1'b0, 32'h0, serial);
      ring.pass_through(length, 1, serial);
    end
    ring.wait_frame(serial, status, data);
    expect_reg(REG_ZOOM_STEP, previous, "short frames not executed");

    step("status codes");
    read_reg(16'h0008, data, STATUS_BAD);
    write_reg(REG_ID, 32'h1, STATUS_BAD);
    ring.access(8'h00, REG_CTRL, 32'h1, status, data);
    check(status == STATUS_BAD, $sformatf("command 0x00 answered %s", ring.status_name(status)));
    write_reg(REG_CTRL, 32'h1);
    write_reg(CHIRP_BASE, 32'h0, STATUS_REFUSED);
    read_reg(WINDOW_BASE + 16'hFF, data, STATUS_REFUSED);
    write_reg(REG_CTRL, 32'h0);

    step("TIMEOUT: core reset from byte 7 over the issue of the access");
    write_reg(REG_ZOOM_START, 32'h0);
    reset_in_access(RESET_CORE, REG_ZOOM_START, 32'h7117_0001, 7, 1.0, 2.4 * RING_PERIOD, status);
    check(status == STATUS_TIMEOUT, $sformatf("write with a core reset after byte 7 answered %s, expected TIMEOUT",
                                              ring.status_name(status)));
    wait_recovered();
    expect_reg(REG_ZOOM_START, 32'h0, "write cut by a core reset is never applied late");

    step("REFUSED during and right after a core reset");
    fork
      pulse_core_reset(1500.0);
      begin
        ring.idle(8);
        ring.post(READ, REG_ID, $urandom, STATUS_REFUSED, 1'b0, 32'h0, 1, serial);
        ring.post(WRITE, REG_ZOOM_STEP, 32'h0000_0F0F, STATUS_REFUSED, 1'b0, 32'h0, 1, serial);
      end
    join
    ring.wait_frame(serial, status, data);
    core_reset_first_cycle(REG_ZOOM_STEP, 32'h0000_F0F0);
    expect_reg(REG_ZOOM_STEP, 32'h0, "refused writes not applied");
    expect_reg(REG_ID, ENGINE_ID, "identification after the core reset");

    step("OK seven ring cycles after a core reset");
    core_reset_then_access();

    step("ring reset inside a frame for this node");
    for (int cycle = 0; cycle <= 22; cycle += 2) begin
      read_reg(REG_ZOOM_START, previous);
      reset_in_access(RESET_RING, REG_ZOOM_START, 32'hC000_0000 + 32'(cycle), cycle, 5.0 + cycle,
                      4.0 * RING_PERIOD, status);
      read_reg(REG_ZOOM_START, data);
      if (cycle < 7) begin
        check(data === previous, $sformatf("ring reset at byte %0d: write applied (0x%08h)", cycle, data));
      end else begin
        check(data === previous || data === 32'hC000_0000 + 32'(cycle),
              $sformatf("ring reset at cycle %0d of a write: ZOOM_START 0x%08h, neither 0x%08h nor 0x%08h", cycle,
                        data, previous, 32'hC000_0000 + 32'(cycle)));
      end
    end

    step("frames in the first cycles after a ring reset");
    write_reg(REG_ZOOM_START, 32'h1);
    ring_reset_then_write(1, RING_NODE_ID, REG_ZOOM_START, 32'hE000_0001, MUST_DROP, status);
    ring_reset_then_write(2, RING_NODE_ID, REG_ZOOM_START, 32'hE000_0002, MUST_DROP, status);
    ring_reset_then_write(3, RING_NODE_ID, REG_ZOOM_START, 32'hE000_0003, MUST_DROP, status);
    expect_reg(REG_ZOOM_START, 32'h1, "frames at the first three edges after a ring reset not executed");
    ring_reset_then_write(4, RING_NODE_ID, REG_ZOOM_START, 32'hE000_0004, STATUS_OK, status);
    expect_reg(REG_ZOOM_START, 32'hE000_0004, "frame at the fourth edge after a ring reset executed");
    ring_reset_then_write(1, 8'h11, REG_ZOOM_START, 32'hE000_0005, MUST_DROP, status);
    ring_reset_then_write(2, 8'h12, REG_ZOOM_START, 32'hE000_0006, MUST_DROP, status);
    ring_reset_then_write(3, 8'h13, REG_ZOOM_START, 32'hE000_0007, MUST_DROP, status);
    ring_reset_then_write(4, 8'h14, REG_ZOOM_START, 32'hE000_0008, ANY_OUTCOME, status);

    step("frames during a ring reset");
    fork
      pulse_ring_reset(1200.0);
      begin
        ring.idle(2);
        ring.post(WRITE, REG_ZOOM_START, 32'hF000_0001, MUST_DROP, 1'b0, 32'h0, 1, serial);
        ring.pass_through(FRAME_BYTES, 1, serial);
      end
    join
    ring.idle(3);
    expect_reg(REG_ZOOM_START, 32'hE000_0004, "frame sent during a ring reset not executed");

    step("table writes as a capture ends");
    table_write_at_idle();
    $display("[%0t] ring: %0d frames, %0d bytes forwarded", $realtime, ring.sent_frames, ring.forwarded_bytes);
  endtask

  // A table write that meets the end of a capture is performed whole (OK) or not at all (REFUSED). A sample
  // reset ends the capture at an offset from the write frame that moves by IDLE_STEP_NS each time.
  task automatic table_write_at_idle();
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] value;
    logic [15:0] address;
    int unsigned aborted;
    int unsigned performed;
    int unsigned refused;
    string outcomes;

    read_reg(REG_ABORTED, data);
    aborted = data;
    performed = 0;
    refused = 0;
    outcomes = "";
    for (int k = 0; k < IDLE_SWEEP; k++) begin
      address = WINDOW_BASE + 16'(k);
      read_reg(address, old_word);
      value = old_word ^ ($urandom | 32'h1);

      // capture running, engine disabled
      write_reg(REG_CTRL, 32'h1);
      queue_junk(4);
      wait_samples();
      write_reg(REG_CTRL, 32'h0);
      expect_status(8'hFF, (1 << ST_LINK) | (1 << ST_CAPTURE), "capture running while disabled");

      reset_in_access(RESET_SMP, address, value, IDLE_FIRST_CYCLE, real'(k) * IDLE_STEP_NS, 4.0 * SMP_PERIOD,
                      status);
      #(LINK_NS);
      expect_status(8'hFF, 1 << ST_LINK, "capture ended by a sample reset");
      read_reg(address, data);
      outcomes = {outcomes, status == STATUS_OK ? "+" : "-"};
      if (status == STATUS_OK) begin
        performed++;
        check(data === value, $sformatf("table write %0.1f ns into the sweep answered OK, but reads 0x%08h, not 0x%08h",
                                        real'(k) * IDLE_STEP_NS, data, value));
      end else begin
        refused++;
        check(status == STATUS_REFUSED && data === old_word,
              $sformatf("table write %0.1f ns into the sweep answered %s, word 0x%08h (was 0x%08h, written 0x%08h)",
                        real'(k) * IDLE_STEP_NS, ring.status_name(status), data, old_word, value));
      end
    end
    expect_reg(REG_ABORTED, aborted + IDLE_SWEEP, "every capture ended by a sample reset is counted");
    $display("[%0t] ring: table writes around the end of a capture, performed (+) or refused (-) by offset: %s",
             $realtime, outcomes);
    check(performed != 0 && refused != 0, "the table write sweep never crossed the end of a capture");
  endtask

  // Ring accesses with the core clock at 34 MHz, outside the specified clocks. The answer that the core holds
  // must reach the ring whatever the clock ratio. The ring side may give up on a slow answer (TIMEOUT), but most
  // accesses must still answer, so that the data checks are not vacuous.
  task automatic test_slow_core();
    int unsigned serial [2 * SLOW_WORDS];
    logic [31:0] words [SLOW_WORDS];
    bit known [SLOW_WORDS];
    logic [7:0] expected;
    logic [7:0] status;
    logic [31:0] data;
    logic [15:0] address;
    int unsigned timeouts;
    int unsigned accesses;

    start_up();
    timeouts = 0;

    step("register writes and reads");
    for (int i = 0; i < 16; i++) begin
      address = REG_ZOOM_START + 16'(i % 4);
      words[i] = $urandom;
      ring.access(WRITE, address, words[i], status, data);
      slow_answer(status, STATUS_OK, $sformatf("write 0x%04h", address), timeouts);
      known[i] = status == STATUS_OK;
      ring.access(READ, address, $urandom, status, data);
      slow_answer(status, STATUS_OK, $sformatf("read 0x%04h", address), timeouts);
      check(!known[i] || status != STATUS_OK || data === (words[i] & SETTING_MASK[i % 4]),
            $sformatf("slow core: 0x%04h reads 0x%08h after a write of 0x%08h", address, data, words[i]));
    end

    step("table writes");
    for (int i = 0; i < SLOW_WORDS; i++) begin
      words[i] = $urandom & 32'h0FFF_0FFF;
      ring.post(WRITE, slow_table_address(i), words[i], ANY_OUTCOME, 1'b0, 32'h0, BULK_GAP, serial[i]);
    end
    for (int i = 0; i < SLOW_WORDS; i++) begin
      ring.wait_frame(serial[i], status, data);
      slow_answer(status, STATUS_OK, $sformatf("table write %0d", i), timeouts);
      known[i] = status == STATUS_OK;
    end

    step("table reads between unmapped reads");
    for (int i = 0; i < SLOW_WORDS; i++) begin
      ring.post(READ, slow_table_address(i), $urandom, ANY_OUTCOME, known[i], words[i], BULK_GAP, serial[2 * i]);
      ring.post(READ, 16'h0008, $urandom, ANY_OUTCOME, 1'b0, 32'h0, BULK_GAP, serial[2 * i + 1]);
    end
    for (int i = 0; i < 2 * SLOW_WORDS; i++) begin
      ring.wait_frame(serial[i], status, data);
      expected = i % 2 == 0 ? STATUS_OK : STATUS_BAD;
      slow_answer(status, expected, $sformatf("%s read %0d", i % 2 == 0 ? "table" : "unmapped", i / 2), timeouts);
    end

    accesses = 32 + 3 * SLOW_WORDS;
    $display("[%0t] slow_core: %0d accesses, %0d timed out", $realtime, accesses, timeouts);
    check(timeouts * 4 < accesses, $sformatf("slow core: %0d of %0d accesses timed out", timeouts, accesses));
  endtask

  // chirp and window words in turn
  function automatic logic [15:0] slow_table_address(input int i);
    return (i % 2 == 0 ? CHIRP_BASE : WINDOW_BASE) + 16'(i / 2);
  endfunction

  // an answer with a slow core: the expected code, or TIMEOUT
  task automatic slow_answer(input logic [7:0] status, input logic [7:0] expected, input string what,
                             inout int unsigned timeouts);
    if (status == STATUS_TIMEOUT) begin
      timeouts++;
    end else begin
      check(status == expected, $sformatf("slow core: %s answered %s, expected %s", what, ring.status_name(status),
                                          ring.status_name(expected)));
    end
  endtask

  // core reset alone in each phase
  task automatic test_reset_core();
    logic [7:0] status;
    int unsigned target;

    set_up("basic", 1'b0);
    stream.set_ready(READY_RANDOM, 80);

    step("core reset during a capture");
    queue_sweep(0);
    wait_samples_sent(1500);
    core_reset_first_cycle(REG_ZOOM_STEP, 32'h0000_5A5A);
    wait_samples();
    wait_recovered();
    expect_cleared("after a core reset during a capture");
    configure();

    step("core reset during a job");
    queue_sweep(0);
    wait_samples();
    wait_status(1 << ST_JOB, 1 << ST_JOB, 20.0, "job running");
    #(20000.0 * core_period);
    core_reset_first_cycle(REG_ZOOM_STEP, 32'h0000_A5A5);
    wait_recovered();
    expect_cleared("after a core reset during a job");
    configure();

    step("core reset during the stream");
    stream.set_ready(READY_RANDOM, 30);
    expect_sweep(0);
    target = stream.received + 40;
    queue_sweep(0);
    wait_samples();
    while (stream.received < target) begin
      @(posedge core_clk);
    end
    while (!(spec_valid && !spec_ready)) begin
      @(posedge core_clk);
    end
    core_reset_first_cycle(REG_ZOOM_STEP, 32'h0000_3C3C);
    wait_recovered();
    expect_cleared("after a core reset during the stream");
    configure();

    step("core reset during a ring access");
    reset_in_access(RESET_CORE, REG_ZOOM_START, 32'h7117_0002, 7, 1.0, 2.4 * RING_PERIOD, status);
    check(status == STATUS_TIMEOUT, $sformatf("write with a core reset after byte 7 answered %s, expected TIMEOUT",
                                              ring.status_name(status)));
    wait_recovered();
    expect_reg(REG_ZOOM_START, 32'h0, "write cut by a core reset");
    expect_cleared("after a core reset during a ring access");

    step("OK seven ring cycles after a core reset");
    core_reset_then_access();
    wait_recovered();

    step("whole sweep after the resets, tables kept");
    configure();
    stream.set_ready(READY_RANDOM, 80);
    expect_sweep(1);
    queue_sweep(1);
    wait_samples();
    wait_stream(job_us(windows), "sweep after core resets");
    expect_reg(REG_JOBS, 32'h1, "one job since the last reset");
  endtask

  // sample reset alone in each phase
  task automatic test_reset_smp();
    logic [7:0] status;
    logic [31:0] data;
    realtime release_time;
    int unsigned target;

    set_up("basic", 1'b0);
    stream.set_ready(READY_RANDOM, 80);

    step("sample reset during a capture");
    queue_sweep(0);
    wait_samples_sent(2000);
    @(posedge smp_clk);
    release_time = $realtime + 6.5 * SMP_PERIOD;
    timed_start_at = release_time;
    pulse_smp_reset(6.5 * SMP_PERIOD);
    wait_samples();
    #(LINK_NS);
    expect_status(8'hFF, 8'h81, "capture aborted, first start after the reset discarded");
    expect_reg(REG_ABORTED, 32'h1, "sample reset during a capture counts an abort");
    expect_reg(REG_DROPPED, 32'h0, "no drop");

    step("sample reset during a job, with a read while it is asserted");
    expect_sweep(0);
    queue_sweep(0);
    wait_samples();
    wait_status(1 << ST_JOB, 1 << ST_JOB, 20.0, "job running");
    filler = 1'b1;
    fork
      pulse_smp_reset(3000.0);
      begin
        ring.idle(20);
        expect_status((1 << ST_LINK) | (1 << ST_JOB), 1 << ST_JOB, "link closed, job running in a sample reset");
      end
    join
    filler = 1'b0;
    wait_recovered();

    step("sample reset during the stream, start in its first cycle");
    target = stream.received + 40;
    while (stream.received < target) begin
      @(posedge core_clk);
    end
    @(posedge smp_clk);
    release_time = $realtime + 4.0 * SMP_PERIOD;
    timed_start_at = release_time;
    pulse_smp_reset(4.0 * SMP_PERIOD);
    ring.idle(10);
    expect_status((1 << ST_CAPTURE) | (1 << ST_RECORD), 8'h00, "start in the first cycle after a sample reset");
    expect_reg(REG_ABORTED, 32'h1, "no abort outside a capture");

    step("start 300 ns after a sample reset accepted");
    @(posedge smp_clk);
    release_time = $realtime + 4.0 * SMP_PERIOD;
    timed_start_at = release_time + LINK_NS;
    pulse_smp_reset(4.0 * SMP_PERIOD);
    #(LINK_NS + SMP_PERIOD);
    ring.idle(2);
    expect_status((1 << ST_CAPTURE) | (1 << ST_RECORD), 1 << ST_CAPTURE, "start 300 ns after a sample reset");

    step("sample reset during a ring access");
    fork
      ring.post(WRITE, REG_ZOOM_START, case_regs[0], STATUS_OK, 1'b0, 32'h0, 1, target);
      begin
        ring.idle(6);
        pulse_smp_reset(4.0 * SMP_PERIOD);
      end
    join
    ring.wait_frame(target, status, data);
    #(LINK_NS);

    step("whole sweep after the resets");
    expect_sweep(1);
    queue_sweep(1);
    wait_samples();
    wait_stream(job_us(windows) * 2.0, "sweeps around sample resets");
    expect_reg(REG_JOBS, 32'h2, "two jobs");
    expect_reg(REG_ABORTED, 32'h2, "two aborts");
    expect_reg(REG_DROPPED, 32'h0, "no drop");
  endtask

  // ring reset alone in each phase, and in writes and commits
  task automatic test_reset_ring();
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] current [4];
    logic [31:0] pending [4];
    logic [31:0] quiet [4];
    logic [31:0] committed [4];
    bit current_is_case;
    bit same_current;
    bit same_pending;
    int unsigned serial;
    int unsigned jobs;
    int unsigned target;

    set_up("basic", 1'b0);
    stream.set_ready(READY_RANDOM, 80);

    step("ring reset during a capture, inside a frame for another node");
    expect_sweep(0);
    queue_sweep(0);
    wait_samples_sent(1000);
    fork
      ring.pass_through(FRAME_BYTES, 1, serial);
      begin
        ring.idle(5);
        #3.0;
        pulse_ring_reset(4.0 * RING_PERIOD);
      end
    join
    ring.idle(3);
    expect_status(8'hFF, 8'h83, "capture running after a ring reset");

    step("frame in the first cycle after a ring reset, during the capture");
    ring_reset_then_write(1, RING_NODE_ID, REG_ZOOM_START, ~case_regs[0], MUST_DROP, status);
    ring.idle(2);
    expect_reg(REG_ZOOM_START, case_regs[0], "frame at the first edge after a ring reset not executed");
    expect_status(8'hFF, 8'h83, "capture running after a second ring reset");

    step("ring reset during a job, inside a read");
    wait_samples();
    wait_status(1 << ST_JOB, 1 << ST_JOB, 20.0, "job running");
    fork
      ring.post(READ, REG_STATUS, $urandom, ANY_OUTCOME, 1'b0, 32'h0, 1, serial);
      begin
        ring.idle(9);
        #7.0;
        pulse_ring_reset(4.0 * RING_PERIOD);
      end
    join
    ring.idle(3);
    expect_status(1 << ST_JOB, 1 << ST_JOB, "job running after a ring reset");

    step("ring reset during the stream");
    target = stream.received + 20;
    while (stream.received < target) begin
      @(posedge core_clk);
    end
    pulse_ring_reset(1000.0);
    ring.idle(3);
    wait_stream(job_us(windows), "sweep 0 across ring resets");

    step("ring reset inside writes");
    for (int cycle = 6; cycle <= 24; cycle++) begin
      read_reg(REG_ZOOM_START, previous);
      value = $urandom;
      reset_in_access(RESET_RING, REG_ZOOM_START, value, cycle, (cycle % 2 == 1) ? 31.0 : 9.0, 4.0 * RING_PERIOD,
                      status);
      read_reg(REG_ZOOM_START, data);
      check(data === previous || data === value,
            $sformatf("ring reset at cycle %0d of a write: ZOOM_START 0x%08h, neither 0x%08h nor 0x%08h", cycle, data,
                      previous, value));
    end

    step("ring reset inside commits");
    other_settings(quiet, 1'b1);
    write_settings(case_regs);
    commit();
    current = case_regs;
    current_is_case = 1'b1;
    for (int cycle = 6; cycle <= 24; cycle++) begin
      pending = current_is_case ? quiet : case_regs;
      write_settings(pending);
      reset_in_access(RESET_RING, REG_COMMIT, $urandom, cycle, (cycle % 2 == 1) ? 13.0 : 37.0, 4.0 * RING_PERIOD,
                      status);
      for (int i = 0; i < 4; i++) begin
        read_reg(REG_COMMITTED + 16'(i), committed[i]);
      end
      same_current = 1'b1;
      same_pending = 1'b1;
      for (int i = 0; i < 4; i++) begin
        same_current &= committed[i] === (current[i] & SETTING_MASK[i]);
        same_pending &= committed[i] === (pending[i] & SETTING_MASK[i]);
      end
      check(same_current || same_pending,
            $sformatf("ring reset at cycle %0d of a commit left a mixed set %08h %08h %08h %08h", cycle,
                      committed[0], committed[1], committed[2], committed[3]));
      if (same_pending && !same_current) begin
        current = pending;
        current_is_case = !current_is_case;
      end
    end

    step($sformatf("sweep with the %s set", current_is_case ? "case" : "silent"));
    read_reg(REG_JOBS, data);
    jobs = data;
    if (current_is_case) begin
      expect_sweep(1);
    end
    queue_sweep(1);
    wait_samples();
    wait_status(BUSY_BITS, 8'h00, job_us(windows), "sweep done");
    wait_stream(100.0, "sweep after ring resets");
    expect_reg(REG_JOBS, jobs + 1, "one more job");
  endtask

  // every reset together and alone at the minimum length, and across crossing transfers
  task automatic test_reset_all();
    real delay;
    real offset;
    int unsigned aborted;
    logic [31:0] data;
    logic [7:0] status;

    set_up("basic", 1'b0);
    stream.set_ready(READY_RANDOM, 70);

    step("all resets together during a capture");
    queue_sweep(1);
    wait_samples_sent($urandom_range(3900, 10));
    all_resets();
    wait_samples();
    wait_recovered();
    expect_cleared("after all resets during a capture");
    configure();

    step("all resets together during a job or the stream");
    expect_sweep(0);
    queue_sweep(0);
    wait_samples();
    delay = real'($urandom_range(PASSES * RECORD + 2000, 10)) * core_period;
    #(delay);
    all_resets();
    wait_recovered();
    expect_cleared($sformatf("after all resets %0.1f us into the job", delay / 1000.0));
    configure();

    step("each reset alone at the minimum length");
    queue_sweep(1, 1200);
    wait_samples();
    pulse_core_reset(4.0 * core_period);
    wait_recovered();
    expect_cleared("after a minimum core reset");
    configure();
    queue_sweep(1, 1200);
    wait_samples();
    @(negedge smp_clk);
    pulse_smp_reset(4.0 * SMP_PERIOD);
    wait_recovered();
    expect_reg(REG_ABORTED, 32'h1, "minimum sample reset aborts the capture");
    expect_status(8'hFF, 8'h81, "after a minimum sample reset");
    reset_in_access(RESET_RING, REG_COMMIT, $urandom, 4, 11.0, 4.0 * RING_PERIOD, status);
    expect_committed(case_regs, "after a minimum ring reset");

    step("sample and core resets across a sample crossing");
    for (int k = 0; k < 16; k++) begin
      offset = real'(k / 2) * 8.3 + 0.7;
      read_reg(REG_ABORTED, data);
      aborted = data;
      queue_sweep(1, 100);
      wait_samples_sent(60);
      @(posedge smp_clk);
      #(offset);
      if (k % 2 == 0) begin
        pulse_smp_reset(4.0 * SMP_PERIOD);
      end else begin
        pulse_core_reset(4.0 * core_period);
      end
      wait_samples();
      wait_recovered();
      if (k % 2 == 0) begin
        expect_reg(REG_ABORTED, aborted + 1, $sformatf("sample reset %0.1f ns after a sample edge", offset));
      end else begin
        configure();
      end
      record_count_check($sformatf("%s reset %0.1f ns after a sample edge", k % 2 == 1 ? "core" : "sample", offset));
      $display("[%0t] reset_all: %s reset %0.1f ns after a sample edge, record of 4096 samples checked", $realtime,
               k % 2 == 1 ? "core" : "sample", offset);
      pulse_core_reset(6.0 * core_period);
      wait_recovered();
      configure();
    end

    step("core resets across a ring access");
    for (int k = -10; k < 26; k++) begin
      offset = real'(k) * 10.0 + 3.0;
      reset_in_access(RESET_CORE, REG_ZOOM_START, 32'hAB00_0000 + 32'(k + 10), 7, offset, 4.0 * core_period,
                      status);
      ring.idle(8);
      read_reg(REG_ZOOM_START, data);
      $display("[%0t] reset_all: core reset %0.1f ns from byte 7 of a write: %s, ZOOM_START 0x%08h", $realtime,
               offset, ring.status_name(status), data);
      // A reset that starts a cycle after byte 7 finds the request raised, so it is never applied late.
      if (offset > RING_PERIOD + 5.0) begin
        check(status inside {STATUS_OK, STATUS_TIMEOUT} && data === 32'h0,
              $sformatf("core reset %0.1f ns after byte 7: %s, ZOOM_START 0x%08h", offset, ring.status_name(status),
                        data));
      end else begin
        check(data === 32'h0 || (status == STATUS_OK && data === 32'hAB00_0000 + 32'(k + 10)),
              $sformatf("core reset %0.1f ns from byte 7: %s, ZOOM_START 0x%08h", offset, ring.status_name(status),
                        data));
      end
    end

    step("whole sweep after the resets");
    wait_recovered();
    configure();
    expect_sweep(0);
    queue_sweep(0);
    wait_samples();
    wait_stream(job_us(windows), "sweep after all resets");
  endtask

  // assert all three resets at once, each for exactly four of its own periods
  task automatic all_resets();
    assert_core_reset();
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(4.0 * core_period);
        core_rst_n = 1'b1;
      end
      begin
        #(4.0 * SMP_PERIOD);
        smp_rst_n = 1'b1;
      end
      begin
        #(4.0 * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
    join
    ring.idle(3);
  endtask

  // A record completes at exactly its 4096th sample.
  task automatic record_count_check(input string what);
    queue_sweep(0, RECORD - 1);
    wait_samples();
    #(1000.0);
    expect_status((1 << ST_CAPTURE) | (1 << ST_RECORD), 1 << ST_CAPTURE, {what, ": 4095 samples"});
    sample_queue.push_back({1'b0, samples[RECORD - 1]});
    wait_samples();
    #(500.0);
    expect_status((1 << ST_CAPTURE) | (1 << ST_RECORD), 1 << ST_RECORD, {what, ": 4096 samples"});
  endtask

  task automatic finish_run();
    int unsigned total;

    lanes_final();
    total = errors + ring.errors + stream.errors;
    $display("[%0t] %s: %0d checks, %0d words, %0d ring frames; failures: bench %0d, ring %0d, stream %0d", $realtime,
             test, checks, stream.received, ring.sent_frames, errors, ring.errors, stream.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // run watchdog, in simulated time
  initial begin
    real limit_ms;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    case (test)
      "ring": limit_ms = 1.5;
      "workload", "full": limit_ms = 8.0;
      default: limit_ms = 6.0;
    endcase
    #(limit_ms * 1.0e6);
    $display("[%0t] FAIL watchdog: %s still running after %0.1f ms", $realtime, test, limit_ms);
    $display("BENCH FAIL");
    $finish;
  end

  // test selection
  initial begin
    int seed;

    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("period_ns=%f", core_period));
    checks = 0;
    errors = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (test == "slow_core") begin
      core_period = SLOW_CORE_PERIOD;
    end
    $display("[%0t] test %s, core period %0.3f ns, %0d lanes, %0d passes", $realtime, test, core_period, LANES,
             PASSES);
    case (test)
      "workload": test_workload();
      "basic": test_basic();
      "backpressure": test_backpressure();
      "abort": test_abort();
      "edge": test_case("edge");
      "full": test_case("full");
      "ring": test_ring();
      "slow_core": test_slow_core();
      "reset_core": test_reset_core();
      "reset_smp": test_reset_smp();
      "reset_ring": test_reset_ring();
      "reset_all": test_reset_all();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
