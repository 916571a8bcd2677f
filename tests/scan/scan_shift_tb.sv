`timescale 1ns / 1ps

// Shifts a pseudo-random stream into every chain at once and compares each
// scan_out with its scan_in delayed by the traced length. scan_chains.svh and
// scan_dut.svh are written by scan_shift.py for the level under test.
module scan_shift_tb;

  `include "scan_chains.svh"

  // Each chain is compared over at least twice the longest chain
  localparam int CYCLES = 3 * LONGEST + 64;
  localparam int SHORTEST_MATCH = 64;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #5 clk = ~clk;

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Whether seen follows sent by a delay and polarity over the whole run
  function automatic bit follows(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int errors;
    int first;
    string found;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 + 32'h9e37_79b9 * (chain + 1);
    end

    // Reset
    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    // Shift, sampling scan_out just before scan_in changes
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] = xorshift(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = sent[chain][cycle];
      end
    end
    $display("cycles %0d", CYCLES);

    // Compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first = -1;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
          errors++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (errors == 0) begin
        $display("chain %0d pass (%0d bits)", chain, CYCLES - LENGTH[chain]);
        continue;
      end

      // Look for the delay and polarity that the chain shows instead
      found = "no delay of scan_in matches";
      for (int delay = 0; delay <= CYCLES - SHORTEST_MATCH; delay++) begin
        if (follows(chain, delay, 1'b0)) begin
          found = $sformatf("scan_out follows scan_in by %0d cycles, not inverted", delay);
          break;
        end
        if (follows(chain, delay, 1'b1)) begin
          found = $sformatf("scan_out follows scan_in by %0d cycles, inverted", delay);
          break;
        end
      end
      $display("chain %0d fail (%0d of %0d bits wrong from cycle %0d, %s)", chain, errors,
               CYCLES - LENGTH[chain], first, found);
    end
    $finish;
  end

endmodule
