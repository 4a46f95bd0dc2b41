// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  // CHAINS, MAX_LENGTH, chain_length(), chain_clock() and check_flops(), made from the chain order
  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 128;
  localparam int CYCLES = MAX_LENGTH + PATTERN_BITS;
  localparam real PERIOD = 10.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic pattern [CHAINS][CYCLES];
  int   out_checked [CHAINS];
  int   out_errors [CHAINS];
  int   flop_checked [CHAINS];
  int   flop_errors [CHAINS];

  // Functional clocks held low, so that every root mux passes only scan_clk
  sousaphone_hex dut (
    .rx_clk0    (1'b0),
    .rx_clk1    (1'b0),
    .rx_clk2    (1'b0),
    .rx_clk3    (1'b0),
    .core_clk   (1'b0),
    .hclk       (1'b0),
    .rx_rst_n0  (1'b0),
    .rx_rst_n1  (1'b0),
    .rx_rst_n2  (1'b0),
    .rx_rst_n3  (1'b0),
    .core_rst_n (1'b0),
    .hresetn    (1'b0),
    .scan_clk   (scan_clk),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Every flop inverts, so the flop at a position holds the bit shifted in that many cycles
  // plus one ago, inverted once for each flop up to and including it
  task automatic check_flop(input int chain, input int position, input logic value, input string name);
    logic expected;
    expected = pattern[chain][CYCLES - 1 - position] ^ !position[0];
    flop_checked[chain]++;
    if (value !== expected) begin
      flop_errors[chain]++;
      if (flop_errors[chain] <= 3) begin
        $display("  chain %0d position %0d (%s) holds %b, expected %b", chain, position, name, value, expected);
      end
    end
  endtask

  task automatic check_outputs(input int cycle);
    int   length;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      if (cycle >= length) begin
        expected = pattern[chain][cycle - length] ^ length[0];
        out_checked[chain]++;
        if (scan_out[chain] !== expected) begin
          out_errors[chain]++;
          if (out_errors[chain] <= 3) begin
            $display("  cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain, scan_out[chain], expected);
          end
        end
      end
    end
  endtask

  initial begin
    int failed_chains;
    logic [15:0] state;

    // Give each chain its own pseudo-random pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 + 16'(chain);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
      out_checked[chain] = 0;
      out_errors[chain] = 0;
      flop_checked[chain] = 0;
      flop_errors[chain] = 0;
    end
    $display("Shifting %0d cycles through %0d chains, scan_mode = 1, scan_en = 1", CYCLES, CHAINS);

    // Compare the outputs ahead of each rising edge, then present the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 2);
      check_outputs(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      if ((cycle + 1) % 200 == 0) begin
        $display("  %0d of %0d cycles shifted", cycle + 1, CYCLES);
      end
    end
    #(PERIOD / 2);
    check_outputs(CYCLES);
    check_flops();

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d %-8s length %4d: %4d output bits, %0d wrong; %4d flops, %0d wrong: %s",
        chain, chain_clock(chain), chain_length(chain), out_checked[chain], out_errors[chain],
        flop_checked[chain], flop_errors[chain],
        out_errors[chain] == 0 && flop_errors[chain] == 0 && out_checked[chain] > 0
          && flop_checked[chain] == chain_length(chain) ? "PASS" : "FAIL");
      if (out_errors[chain] != 0 || flop_errors[chain] != 0 || out_checked[chain] == 0
          || flop_checked[chain] != chain_length(chain)) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS (%0d chains)", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
