// Spectrum stream sink and checker

module stream_monitor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        spec_valid,
  output logic        spec_ready,
  input  logic        spec_last,
  input  logic [31:0] spec_data
);

  localparam int REPORTS = 20;

  // spec_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_AFTER_VALID = 4;

  logic [32:0] expected [$];
  realtime     word_time [$];
  int unsigned errors;
  int unsigned received;
  int unsigned stalled_cycles;
  int          ready_mode;
  int          ready_percent;
  int          stall_left;
  bit          armed;
  bit          reset_event;
  bit          holding;
  logic [32:0] held_word;

  initial begin
    spec_ready = 1'b0;
    errors = 0;
    received = 0;
    stalled_cycles = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    stall_left = 0;
    armed = 1'b0;
    reset_event = 1'b0;
    holding = 1'b0;
    held_word = '0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= REPORTS) begin
      $display("[%0t] FAIL stream: %s", $realtime, message);
    end
  endtask

  function automatic string word_text(input logic [32:0] word);
    return $sformatf("last %0d I %0d Q %0d (0x%08h)", word[32], $signed(word[31:16]), $signed(word[15:0]),
                     word[31:0]);
  endfunction

  // queue the words that the next transfers must carry
  function automatic void push(input logic [32:0] word);
    expected.push_back(word);
  endfunction

  // forget words that a core reset has cancelled
  function automatic void flush();
    expected.delete();
    holding = 1'b0;
  endfunction

  function automatic void set_ready(input int mode, input int percent);
    ready_mode = mode;
    ready_percent = percent;
    stall_left = 0;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      READY_STALL: return 1'b0;
      READY_AFTER_VALID: return spec_valid;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom_range(999) < 4) begin
          stall_left = $urandom_range(600, 50);
          return 1'b0;
        end
        return $urandom_range(99) < ready_percent;
      end
    endcase
  endfunction

  always @(negedge core_rst_n) begin
    reset_event = 1'b1;
  end

  // check every cycle of the stream
  always @(posedge core_clk) begin
    logic [32:0] word;
    logic [32:0] due;

    word = {spec_last, spec_data};
    if (!core_rst_n || reset_event) begin
      if (armed && !core_rst_n && spec_valid) begin
        report("spec_valid high while core_rst_n is asserted");
      end
      holding = 1'b0;
      reset_event = 1'b0;
    end else if (armed) begin
      if (holding && !(spec_valid && word === held_word)) begin
        report($sformatf("stalled word %0d withdrawn or changed: held %s, now valid %0d %s",
                         received, word_text(held_word), spec_valid, word_text(word)));
      end
      if (spec_valid && expected.size() == 0) begin
        report($sformatf("word offered with none due: %s", word_text(word)));
      end
      if (spec_valid && spec_ready) begin
        if (expected.size() != 0) begin
          due = expected.pop_front();
          if (word !== due) begin
            report($sformatf("word %0d is %s, expected %s", received, word_text(word), word_text(due)));
          end
        end
        received++;
        word_time.push_back($realtime);
      end
      if (spec_valid && !spec_ready) begin
        stalled_cycles++;
      end
      holding = spec_valid && !spec_ready;
      held_word = word;
    end
    spec_ready <= next_ready();
  end

endmodule
