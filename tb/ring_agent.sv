// Configuration ring host and monitor

module ring_agent
  import ofdr_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       in_valid,
  output logic [7:0] in_data,
  input  logic       out_valid,
  input  logic [7:0] out_data
);

  localparam int FRAMES = 1024;
  localparam int HISTORY = 64;
  localparam int REPORTS = 20;

  localparam logic [7:0] COMMAND_READ = 8'h02;

  // A frame whose first byte is sampled at one of the first three edges after a ring reset is dropped.
  localparam int DROP = 0;
  localparam int HANDLE = 1;
  localparam int DROP_EDGES = 3;

  // Outcome of a frame that did not leave whole (no status byte seen).
  localparam logic [7:0] NOT_RETURNED = 8'h00;

  // host expectations besides a status code
  localparam logic [7:0] ANY_OUTCOME = 8'h00;
  localparam logic [7:0] MUST_DROP = 8'hFF;

  // counters
  int unsigned cycle;
  int unsigned errors;
  int unsigned since_release;
  int unsigned epoch;
  int unsigned sent_frames;
  int unsigned seen_frames;
  int unsigned forwarded_bytes;
  bit          armed;
  bit          reset_event;

  // frame records, indexed by serial modulo FRAMES
  logic [7:0]  frame_in [FRAMES][FRAME_BYTES];
  logic [7:0]  frame_out [FRAMES][FRAME_BYTES];
  int unsigned frame_serial [FRAMES];
  int unsigned frame_start [FRAMES];
  int unsigned frame_epoch [FRAMES];
  int          frame_length [FRAMES];
  int          frame_mode [FRAMES];
  bit          frame_lost [FRAMES];
  int          frame_due [FRAMES];
  bit          frame_done [FRAMES];
  logic [7:0]  frame_status [FRAMES];
  logic [31:0] frame_rdata [FRAMES];
  logic [7:0]  expect_status [FRAMES];
  bit          check_rdata [FRAMES];
  logic [31:0] expect_rdata [FRAMES];

  // input bytes by cycle
  bit          history_valid [HISTORY];
  logic [7:0]  history_data [HISTORY];
  int          history_frame [HISTORY];
  int          history_index [HISTORY];

  // frames queued by the host
  logic [FRAME_BYTES*8-1:0] request_bytes [$];
  int          request_length [$];
  int          request_gap [$];
  int unsigned driven_frames;

  bit          previous_valid;
  int          current_frame;
  int          current_index;

  initial begin
    in_valid = 1'b0;
    in_data = 8'h00;
    cycle = 0;
    errors = 0;
    since_release = 0;
    epoch = 0;
    sent_frames = 0;
    seen_frames = 0;
    forwarded_bytes = 0;
    armed = 1'b0;
    reset_event = 1'b0;
    previous_valid = 1'b0;
    current_frame = 0;
    current_index = 0;
    for (int i = 0; i < HISTORY; i++) begin
      history_valid[i] = 1'b0;
    end
  end

  function automatic string status_name(input logic [7:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_REFUSED: return "REFUSED";
      STATUS_BAD: return "BAD";
      STATUS_TIMEOUT: return "TIMEOUT";
      NOT_RETURNED: return "NOT RETURNED";
      default: return $sformatf("0x%02h", status);
    endcase
  endfunction

  function automatic bit executed(input int f);
    return frame_mode[f] == HANDLE && frame_length[f] == FRAME_BYTES && frame_in[f][0] == RING_NODE_ID;
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= REPORTS) begin
      $display("[%0t] FAIL ring: %s", $realtime, message);
    end
  endtask

  // Note a reset between two edges, so that a short pulse is not missed.
  always @(negedge ring_rst_n) begin
    reset_event = 1'b1;
  end

  // check every output byte against the input twelve cycles earlier
  always @(posedge ring_clk) begin
    int slot;
    int back;
    int f;
    int i;
    bit expect_valid;

    cycle++;
    // A pulse that starts and ends between two edges makes this edge the first after the release.
    if (!ring_rst_n || reset_event) begin
      since_release = ring_rst_n ? 1 : 0;
      epoch++;
      reset_event = 1'b0;
    end else begin
      since_release++;
    end

    // record the input byte
    slot = cycle % HISTORY;
    history_valid[slot] = in_valid;
    history_data[slot] = in_data;
    history_frame[slot] = -1;
    history_index[slot] = 0;
    if (in_valid) begin
      if (!previous_valid) begin
        current_frame = seen_frames % FRAMES;
        if (frame_serial[current_frame] != seen_frames) begin
          report($sformatf("frame %0d seen on the input but not sent by the host", seen_frames));
        end
        frame_start[current_frame] = cycle;
        frame_epoch[current_frame] = epoch;
        if (!ring_rst_n || since_release <= DROP_EDGES) begin
          frame_mode[current_frame] = DROP;
        end else begin
          frame_mode[current_frame] = HANDLE;
        end
        frame_length[current_frame] = 0;
        frame_lost[current_frame] = 1'b0;
        frame_due[current_frame] = 0;
        frame_status[current_frame] = NOT_RETURNED;
        frame_rdata[current_frame] = 32'h0;
        seen_frames++;
        current_index = 0;
      end
      history_frame[slot] = current_frame;
      history_index[slot] = current_index;
      if (current_index < FRAME_BYTES) begin
        frame_in[current_frame][current_index] = in_data;
      end
      current_index++;
      frame_length[current_frame] = current_index;
    end
    previous_valid = in_valid;

    // compare the output byte
    if (cycle > RING_LATENCY) begin
      back = (cycle - RING_LATENCY) % HISTORY;
      expect_valid = 1'b0;
      f = history_frame[back];
      i = history_index[back];
      if (history_valid[back]) begin
        if (frame_mode[f] == HANDLE && frame_epoch[f] == epoch) begin
          expect_valid = 1'b1;
        end else begin
          frame_lost[f] = 1'b1;
        end
      end

      if (expect_valid) begin
        frame_due[f]++;
        if (!out_valid) begin
          frame_lost[f] = 1'b1;
          report($sformatf("byte %0d of frame %0d (node 0x%02h) did not leave 12 cycles after it entered",
                           i, frame_serial[f], frame_in[f][0]));
        end else if (executed(f) && i >= 4) begin
          frame_out[f][i] = out_data;
        end else if (out_data !== history_data[back]) begin
          report($sformatf("byte %0d of frame %0d left as 0x%02h, entered as 0x%02h",
                           i, frame_serial[f], out_data, history_data[back]));
        end else begin
          forwarded_bytes++;
        end
      end else if (armed && out_valid) begin
        report($sformatf("ring_out_valid high with no byte due (since release %0d, out 0x%02h)",
                         since_release, out_data));
      end

      // close the frame after its last byte
      if (history_valid[back] && i == frame_length[f] - 1) begin
        finish_frame(f);
      end
    end
  end

  // judge the bytes that the node writes
  task automatic finish_frame(input int f);
    logic [7:0] status;
    logic [31:0] written;
    logic [31:0] sent;

    status = NOT_RETURNED;
    if (executed(f) && !frame_lost[f]) begin
      status = frame_out[f][8];
      written = {frame_out[f][4], frame_out[f][5], frame_out[f][6], frame_out[f][7]};
      sent = {frame_in[f][4], frame_in[f][5], frame_in[f][6], frame_in[f][7]};
      if (!(status inside {STATUS_OK, STATUS_REFUSED, STATUS_BAD, STATUS_TIMEOUT})) begin
        report($sformatf("frame %0d returned status 0x%02h, not a defined code", frame_serial[f], status));
      end
      if (frame_in[f][1] == COMMAND_READ && status == STATUS_OK) begin
        frame_rdata[f] = written;
      end else if (written !== sent) begin
        report($sformatf("frame %0d (command 0x%02h, %s) changed bytes 4 to 7 from 0x%08h to 0x%08h",
                         frame_serial[f], frame_in[f][1], status_name(status), sent, written));
      end
    end
    frame_status[f] = status;

    // compare with what the host expected
    if (expect_status[f] == MUST_DROP) begin
      if (frame_due[f] != 0) begin
        report($sformatf("frame %0d (node 0x%02h) was due to be dropped, but %0d of its bytes were forwarded",
                         frame_serial[f], frame_in[f][0], frame_due[f]));
      end
    end else if (expect_status[f] != ANY_OUTCOME && status != expect_status[f]) begin
      report($sformatf("frame %0d (command 0x%02h address 0x%02h%02h) returned %s, expected %s",
                       frame_serial[f], frame_in[f][1], frame_in[f][2], frame_in[f][3],
                       status_name(status), status_name(expect_status[f])));
    end else if (check_rdata[f] && status == STATUS_OK && frame_rdata[f] !== expect_rdata[f]) begin
      report($sformatf("read of 0x%02h%02h returned 0x%08h, expected 0x%08h",
                       frame_in[f][2], frame_in[f][3], frame_rdata[f], expect_rdata[f]));
    end
    frame_done[f] = 1'b1;
  endtask

  // queue one frame and wait until it and its idle gap have been driven
  task automatic send(input logic [FRAME_BYTES*8-1:0] bytes, input int length, input int gap,
                      input logic [7:0] status, input bit read_check, input logic [31:0] rdata,
                      output int unsigned serial);
    int f;

    serial = sent_frames;
    sent_frames++;
    f = serial % FRAMES;
    frame_serial[f] = serial;
    frame_done[f] = 1'b0;
    expect_status[f] = status;
    check_rdata[f] = read_check;
    expect_rdata[f] = rdata;
    request_bytes.push_back(bytes);
    request_length.push_back(length);
    request_gap.push_back(gap);
    while (driven_frames <= serial) begin
      @(posedge ring_clk);
    end
  endtask

  // Drive queued frames one nanosecond after each edge. A frame queued at an edge starts at that edge's
  // driving slot, and the next queued frame follows its gap exactly.
  initial begin
    logic [FRAME_BYTES*8-1:0] packed_bytes;
    int length;
    int gap;

    driven_frames = 0;
    forever begin
      @(posedge ring_clk);
      #1.0;
      while (request_bytes.size() != 0) begin
        packed_bytes = request_bytes.pop_front();
        length = request_length.pop_front();
        gap = request_gap.pop_front();
        for (int i = 0; i < length; i++) begin
          if (i > 0) begin
            @(posedge ring_clk);
            #1.0;
          end
          in_valid = 1'b1;
          in_data = packed_bytes[8 * (FRAME_BYTES - 1 - i) +: 8];
        end
        for (int i = 0; i < gap; i++) begin
          @(posedge ring_clk);
          #1.0;
          in_valid = 1'b0;
          in_data = 8'($urandom);
        end
        driven_frames++;
        @(posedge ring_clk);
        #1.0;
      end
    end
  end

  // wait until a frame has left or been dropped
  task automatic wait_frame(input int unsigned serial, output logic [7:0] status, output logic [31:0] rdata);
    int f;

    f = serial % FRAMES;
    while (!frame_done[f] || frame_serial[f] != serial) begin
      @(posedge ring_clk);
    end
    status = frame_status[f];
    rdata = frame_rdata[f];
  endtask

  // the nine bytes of an access, byte 0 in the top bits
  function automatic logic [FRAME_BYTES*8-1:0] frame(input logic [7:0] node, input logic [7:0] command,
                                                     input logic [15:0] address, input logic [31:0] data);
    return {node, command, address, data, 8'h00};
  endfunction

  // one access to this node, waiting for its answer
  task automatic access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] rdata);
    int unsigned serial;

    send(frame(RING_NODE_ID, command, address, data), FRAME_BYTES, 1, ANY_OUTCOME, 1'b0, 32'h0, serial);
    wait_frame(serial, status, rdata);
  endtask

  // one access to this node whose answer the monitor checks later
  task automatic post(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                      input logic [7:0] status, input bit read_check, input logic [31:0] rdata,
                      input int gap, output int unsigned serial);
    send(frame(RING_NODE_ID, command, address, data), FRAME_BYTES, gap, status, read_check, rdata, serial);
  endtask

  // a frame of random bytes for another node
  task automatic pass_through(input int length, input int gap, output int unsigned serial);
    logic [FRAME_BYTES*8-1:0] bytes;

    bytes = {8'($urandom), $urandom, $urandom};
    while (bytes[FRAME_BYTES*8-1 -: 8] == RING_NODE_ID) begin
      bytes[FRAME_BYTES*8-1 -: 8] = 8'($urandom);
    end
    send(bytes, length, gap, ANY_OUTCOME, 1'b0, 32'h0, serial);
  endtask

  // frame bookkeeping for tests that time an event against a frame
  function automatic bit started(input int unsigned serial);
    return seen_frames > serial;
  endfunction

  function automatic int unsigned start_of(input int unsigned serial);
    return frame_start[serial % FRAMES];
  endfunction

  // wait for a number of ring edges
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

endmodule
