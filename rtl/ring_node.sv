// Configuration ring node

module ring_node
  import ofdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  // access to the core
  output logic        issue_valid,
  output logic        issue_write,
  output logic [15:0] issue_addr,
  output logic [31:0] issue_wdata,
  output logic        issue_withdraw,
  input  logic        issue_ready,
  input  logic        core_live,
  input  logic        answer_valid,
  input  logic [1:0]  answer_status,
  input  logic [31:0] answer_rdata
);

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam int LAST = RING_LATENCY - 1;

  // input stage
  logic        input_valid;
  logic        previous_valid;
  logic [7:0]  input_data;
  logic        frame_start;
  logic        tracking;
  logic        keep;
  logic [3:0]  index;

  // frame fields
  logic        frame_mine;
  logic        frame_read;
  logic        frame_write;
  logic        read_point;
  logic        status_point;
  logic        issue_point;

  // delay line, stages 2 to 11; stage 12 is the output register
  logic        pipe_valid [2:LAST];
  logic [7:0]  pipe_data [2:LAST];

  // access tracker
  logic        waiting;
  logic [2:0]  result_code;
  logic [31:0] result_data;
  logic [2:0]  answer_code;
  logic [2:0]  code_now;
  logic [31:0] data_now;
  logic [3:0]  wait_count;
  logic        deadline;

  // output side
  logic        exec_pending;
  logic        out_start;
  logic [3:0]  out_index;
  logic        out_exec;
  logic        out_read;
  logic [2:0]  out_code;
  logic        replace_data;
  logic        replace_status;
  logic [7:0]  data_byte;

  // Reset the valid history to 1, so that a frame already running when the
  // reset ends shows no start and is dropped whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b1;
      previous_valid <= 1'b1;
    end else begin
      input_valid <= in_valid;
      previous_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
  end

  // find the frame start and count its bytes
  assign frame_start = input_valid & ~previous_valid;
  assign keep = input_valid & (frame_start | tracking);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      index <= 4'd0;
    end else begin
      tracking <= keep;
      if (!keep) begin
        index <= 4'd0;
      end else if (index != 4'd15) begin
        index <= index + 4'd1;
      end
    end
  end

  // latch node match and command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_mine <= 1'b0;
      frame_read <= 1'b0;
      frame_write <= 1'b0;
    end else if (keep && index == 4'd0) begin
      frame_mine <= input_data == RING_NODE_ID;
    end else if (keep && index == 4'd1) begin
      frame_read <= input_data == COMMAND_READ;
      frame_write <= input_data == COMMAND_WRITE;
    end
  end

  // A read is issued with byte 7. A write waits for byte 8, so that a frame
  // one byte short never writes.
  assign read_point = keep & frame_mine & (index == 4'd7);
  assign status_point = keep & frame_mine & (index == 4'd8);
  assign issue_point = (read_point & frame_read) | (status_point & frame_write);

  assign issue_valid = issue_point & issue_ready;
  assign issue_write = frame_write;
  assign issue_addr = frame_read ? {pipe_data[6], pipe_data[5]} : {pipe_data[7], pipe_data[6]};
  assign issue_wdata = {pipe_data[5], pipe_data[4], pipe_data[3], pipe_data[2]};

  // delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 2; s <= LAST; s++) begin
        pipe_valid[s] <= 1'b0;
      end
    end else begin
      pipe_valid[2] <= keep;
      for (int s = 3; s <= LAST; s++) begin
        pipe_valid[s] <= pipe_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_data[2] <= input_data;
    for (int s = 3; s <= LAST; s++) begin
      pipe_data[s] <= pipe_data[s-1];
    end
  end

  // map the core's answer to the status byte
  always_comb begin
    case (answer_status)
      ACCESS_OK: answer_code = STATUS_OK[2:0];
      ACCESS_REFUSED: answer_code = STATUS_REFUSED[2:0];
      default: answer_code = STATUS_BAD[2:0];
    endcase
  end

  // The deadline is 14 (read) or 16 (write) cycles after byte 0 entered the
  // input stage: a read's byte 4 is then loaded into the output register,
  // and a write ends before the next frame's first issue point, so two
  // accesses never share the result register. An answer in that cycle still
  // counts. Withdraw only at the deadline: a core reset that ends before the
  // core takes the request still lets the access run and answer OK.
  assign deadline = wait_count == 4'd0;
  assign issue_withdraw = waiting & ~answer_valid & deadline;

  always_comb begin
    code_now = result_code;
    data_now = result_data;
    if (waiting && answer_valid) begin
      code_now = answer_code;
      data_now = answer_rdata;
    end else if (waiting && deadline) begin
      code_now = STATUS_TIMEOUT[2:0];
    end
  end

  // track the access and keep its result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= 4'd0;
      result_code <= 3'd0;
    end else begin
      if (waiting) begin
        wait_count <= wait_count - 4'd1;
      end
      if (issue_valid) begin
        waiting <= 1'b1;
        wait_count <= issue_write ? 4'd7 : 4'd6;
      end else if (answer_valid || issue_withdraw) begin
        waiting <= 1'b0;
      end
      if (waiting && answer_valid) begin
        result_code <= answer_code;
      end else if (issue_withdraw) begin
        result_code <= STATUS_TIMEOUT[2:0];
      end else if (issue_point && !issue_ready) begin
        result_code <= STATUS_REFUSED[2:0];
      end else if (status_point && !frame_read && !frame_write) begin
        result_code <= STATUS_BAD[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (waiting && answer_valid) begin
      result_data <= answer_rdata;
    end
  end

  // output side: count the bytes of the frame in the last stage
  assign out_start = pipe_valid[LAST] & ~out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= 4'd0;
    end else if (!pipe_valid[LAST]) begin
      out_index <= 4'd0;
    end else if (out_index != 4'd15) begin
      out_index <= out_index + 4'd1;
    end
  end

  // Pass the executed flag from the input side to the output side. A frame
  // for this node can enter before the previous one has left, so the flag is
  // taken over when the frame's first byte reaches the last stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exec_pending <= 1'b0;
      out_exec <= 1'b0;
      out_read <= 1'b0;
      out_code <= 3'd0;
    end else begin
      if (status_point) begin
        exec_pending <= 1'b1;
      end else if (out_start) begin
        exec_pending <= 1'b0;
      end
      if (out_start) begin
        out_exec <= exec_pending;
      end
      if (pipe_valid[LAST] && out_index == 4'd1) begin
        out_read <= pipe_data[LAST] == COMMAND_READ;
      end
      if (pipe_valid[LAST] && out_index == 4'd7) begin
        out_code <= code_now;
      end
    end
  end

  // write read data into bytes 4 to 7 and the status into byte 8
  assign replace_data = pipe_valid[LAST] & out_exec & out_read & (out_index[3:2] == 2'b01) & (code_now == STATUS_OK[2:0]);
  assign replace_status = pipe_valid[LAST] & out_exec & (out_index == 4'd8);

  always_comb begin
    case (out_index[1:0])
      2'd0: data_byte = data_now[31:24];
      2'd1: data_byte = data_now[23:16];
      2'd2: data_byte = data_now[15:8];
      default: data_byte = data_now[7:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'h00;
    end else begin
      out_valid <= pipe_valid[LAST];
      if (replace_status) begin
        out_data <= {5'd0, out_code};
      end else if (replace_data) begin
        out_data <= data_byte;
      end else begin
        out_data <= pipe_data[LAST];
      end
    end
  end

endmodule
