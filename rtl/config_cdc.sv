// Ring to core access handshake

module config_cdc (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        issue_valid,
  input  logic        issue_write,
  input  logic [15:0] issue_addr,
  input  logic [31:0] issue_wdata,
  input  logic        issue_withdraw,
  output logic        issue_ready,
  output logic        core_live,
  output logic        answer_valid,
  output logic [1:0]  answer_status,
  output logic [31:0] answer_rdata,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_rdata
);

  // ring side state
  logic        request;
  logic        release_wait;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_ring;
  logic        live_ring;

  // core side state
  logic        request_core;
  logic        live;
  logic        busy;
  logic        dropped;
  logic        ack;
  logic        accept;
  logic [1:0]  held_status;
  logic [31:0] held_rdata;

  // ring side

  // Reset the acknowledge synchronizer to 1, so that after a ring reset the
  // ring side waits for a real low acknowledge before it raises a request.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_ring)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_live_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (live),
    .q     (live_ring)
  );

  // free once the previous acknowledge is seen low
  assign issue_ready = live_ring & ~request & ~(release_wait & ack_ring);
  assign core_live = live_ring;

  // answer from the core's held registers, stable while the acknowledge is high
  assign answer_valid = request & ack_ring;
  assign answer_status = held_status;
  assign answer_rdata = held_rdata;

  // request and release
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      release_wait <= 1'b1;
    end else if (issue_valid) begin
      request <= 1'b1;
      release_wait <= 1'b0;
    end else if (request && (ack_ring || issue_withdraw)) begin
      request <= 1'b0;
      release_wait <= 1'b1;
    end else if (!ack_ring) begin
      release_wait <= 1'b0;
    end
  end

  // Hold the access in registers that no reset clears, so that a ring reset
  // never changes an access that the core may be taking.
  always_ff @(posedge ring_clk) begin
    if (issue_valid) begin
      held_write <= issue_write;
      held_addr <= issue_addr;
      held_wdata <= issue_wdata;
    end
  end

  // core side

  // Reset the request synchronizer to 1, so that a request left high across a
  // core reset is never taken: the core must first see the request low.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign accept = live & ~busy & ~ack & request_core;

  // link, access and acknowledge state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live <= 1'b0;
      busy <= 1'b0;
      dropped <= 1'b0;
      ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
      if (!request_core) begin
        live <= 1'b1;
      end
      if (accept) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      // An access whose request fell while it ran (withdrawn, or ring reset)
      // ends without an acknowledge, even if a new request is already up.
      if (accept) begin
        dropped <= 1'b0;
      end else if (busy && !request_core) begin
        dropped <= 1'b1;
      end
      if (busy && access_done) begin
        ack <= request_core & ~dropped;
      end else if (!request_core) begin
        ack <= 1'b0;
      end
    end
  end

  // take the held access in the cycle it is accepted
  always_ff @(posedge core_clk) begin
    if (accept) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // Hold the answer without reset, so that a core reset never changes it
  // while the ring side takes it.
  always_ff @(posedge core_clk) begin
    if (busy && access_done) begin
      held_status <= access_status;
      held_rdata <= access_rdata;
    end
  end

endmodule
