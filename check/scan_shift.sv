`timescale 1ns/1ps

module rsq_scan_shift;

  `include "chains.svh"

  localparam int PATTERN_BITS = 256;
  localparam int SHIFT_CYCLES = MAX_LENGTH + PATTERN_BITS;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [PORT_WIDTH-1:0] scan_in = '0;
  wire [PORT_WIDTH-1:0] scan_out;

  `SCAN_DESIGN

  bit pattern [CHAIN_COUNT][SHIFT_CYCLES];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];

  initial begin
    int failed_chains;
    int position;
    logic expected;
    logic [31:0] state;

    // patterns
    // A xorshift sequence with its own seed per chain, so that two chains swapped or
    // joined never show the same bits.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e3779b9 ^ (chain_port(chain) + 1);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // shift
    // Bit n enters at rising edge n+1 and reaches scan_out after the edge n+length.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain_port(chain)] = pattern[chain][cycle];
      end
      #2.5 shift_clk = 1'b1;
      #2.5 shift_clk = 1'b0;

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        position = cycle + 1 - chain_length(chain);
        if (position >= 0) begin
          expected = pattern[chain][position] ^ chain_inverts(chain);
          compared[chain]++;
          if (scan_out[chain_port(chain)] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end

    // verdict
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] > 0) begin
        failed_chains++;
        $display("chain %0d: %0d of %0d bits wrong, first after edge %0d, length %0d", chain_port(chain),
                 mismatches[chain], compared[chain], first_mismatch[chain] + 1, chain_length(chain));
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN-SHIFT PASS %s: %0d chains of up to %0d flops, at least %0d bits each through scan_out",
               `DESIGN_NAME, CHAIN_COUNT, MAX_LENGTH, PATTERN_BITS);
      $finish;
    end
    $display("SCAN-SHIFT FAIL %s: %0d of %0d chains wrong", `DESIGN_NAME, failed_chains, CHAIN_COUNT);
    $fatal(1);
  end

endmodule
