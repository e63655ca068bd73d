// Reset pulse of one clock domain

module reset_pulse #(
  parameter string NAME = "core"
) (
  input  logic        clk,
  input  logic [31:0] cycles,
  output logic        rst_n,
  output logic        released
);

  // Assert after a falling edge, hold over the given number of rising edges
  // and release after the next falling edge. Zero cycles leaves it unasserted.
  initial begin
    rst_n = 1'b1;
    released = 1'b0;
    repeat (2) @(negedge clk);
    if (cycles > 0) begin
      rst_n = 1'b0;
      repeat (cycles) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      $display("[%0t] %s reset released after %0d cycles", $realtime, NAME, cycles);
    end else begin
      $display("[%0t] %s reset never asserted", $realtime, NAME);
    end
    released = 1'b1;
  end

endmodule
