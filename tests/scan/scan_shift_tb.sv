// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARE = 256;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD = 25.0;

  logic       clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  int     length [CHAINS];
  bit     pattern [CHAINS][MAX_LENGTH + COMPARE];
  bit     seen [CHAINS][MAX_LENGTH + COMPARE + 1];
  int     cycles;
  int     failed;
  int     seed;
  string  name;

  // one shift clock for all three domains, every reset inactive
  ofdr_engine u_dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .smp_clk        (clk),
    .smp_rst_n      (1'b1),
    .smp_valid      (1'b0),
    .smp_start      (1'b0),
    .smp_data       (16'h0000),
    .spec_valid     (),
    .spec_ready     (1'b0),
    .spec_last      (),
    .spec_data      (),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Find the lag at which a chain's output repeats its input over COMPARE
  // bits, or -1 if no lag up to the end of the run fits.
  function automatic int find_lag(int chain);
    for (int lag = 1; lag + COMPARE <= cycles; lag++) begin
      bit match = 1'b1;
      for (int edge_index = lag; edge_index < lag + COMPARE; edge_index++) begin
        if (seen[chain][edge_index] != pattern[chain][edge_index - lag]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    // read the expected lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "scan_shift_tb: no +length%0d given", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift_tb: chain %0d length %0d is out of range", chain, length[chain]);
      end
      cycles = (length[chain] + COMPARE > cycles) ? length[chain] + COMPARE : cycles;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // draw a random pattern for each chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom_range(1, 0));
      end
    end

    // shift with scan_in set half a period ahead of each rising edge
    clk = 1'b0;
    scan_in = 8'h00;
    $display("scan_shift_tb: shifting %0d cycles at 20 MHz", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle + 1] = scan_out[chain];
      end
    end

    // The bit driven before edge e must show at scan_out after edge
    // e + length - 1, so output after edge k equals input k - length.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      lag = find_lag(chain);
      if (lag == length[chain]) begin
        $display("PASS chain %0d: pattern out after %0d cycles, as expected", chain, lag);
      end else if (lag < 0) begin
        $display("FAIL chain %0d: pattern never came out, expected after %0d cycles", chain,
                 length[chain]);
        failed++;
      end else begin
        $display("FAIL chain %0d: pattern out after %0d cycles, expected %0d", chain, lag,
                 length[chain]);
        failed++;
      end
    end

    if (failed > 0) begin
      $display("scan_shift_tb: %0d of %0d chains failed", failed, CHAINS);
      $fatal(1, "scan_shift_tb: scan shift failed");
    end
    $display("scan_shift_tb: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
