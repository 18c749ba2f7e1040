`timescale 1ns / 1ps

module scan_shift_tb;

  logic test_clk = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  // chain table and the vcap instance, written by trace.py
  `include "scan_shift_dut.svh"

  bit sent [CHAINS][CYCLES];
  bit received [CHAINS][CYCLES];
  longint unsigned state;
  int seed;
  int failed;

  // whether scan_out is scan_in delayed by length flops
  function automatic bit delayed_by(int chain, int length, bit inverted);
    for (int cycle = (length == 0) ? 0 : length - 1; cycle < CYCLES; cycle++) begin
      if (received[chain][cycle] != (sent[chain][(length == 0) ? cycle : cycle - length + 1] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string polarity(bit inverted);
    return inverted ? "inverted" : "direct";
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);

    // random pattern, xorshift64
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        sent[chain][cycle] = state[32];
      end
    end

    // scan_in changes 1 ns before the rising edge, scan_out is taken late in the low phase
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      #1 test_clk = 1'b1;
      #5 test_clk = 1'b0;
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
      #1;
    end

    // the shift length is measured without the trace, then compared with it
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int shifted;
      bit inverted;
      string traced;
      string measured;
      string verdict;

      // block variables here are static, so they are set anew for every chain
      shifted = -1;
      inverted = 0;
      for (int length = 0; length <= SEARCH && shifted < 0; length++) begin
        for (int candidate = 0; candidate < 2 && shifted < 0; candidate++) begin
          if (delayed_by(chain, length, candidate[0])) begin
            shifted = length;
            inverted = candidate[0];
          end
        end
      end

      traced = (LENGTH[chain] < 0) ? "traced broken          "
                                   : $sformatf("traced %4d  %-8s  ", LENGTH[chain], polarity(INVERSIONS[chain][0]));
      measured = (shifted < 0) ? "shifted none           "
                               : $sformatf("shifted %4d  %-8s ", shifted, polarity(inverted));
      if (LENGTH[chain] >= 0 && TRACED[chain] && shifted == LENGTH[chain] && inverted == INVERSIONS[chain][0]) begin
        verdict = "pass";
      end else begin
        verdict = "FAIL";
        failed++;
      end
      $display("chain %2d  %s  %s  %s", chain, traced, measured, verdict);
    end

    $display("seed %0d, %0d shift cycles, lengths up to %0d searched", seed, CYCLES, SEARCH);
    if (failed == 0) begin
      $display("simulation: PASS");
    end else begin
      $display("simulation: FAIL (%0d)", failed);
    end
    $finish;
  end

endmodule
