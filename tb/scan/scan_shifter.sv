// Shift pattern through scan chains, shared by the lane and array benches
`timescale 1ns / 1ps

module scan_shifter #(
  parameter int CHAINS = 1,
  parameter int CORE_CHAINS = 1,
  parameter int CHAIN_LENGTH [CHAINS] = '{default: 1},
  parameter logic [30:0] SEED = 31'h1234567,
  parameter int PROGRESS_STEP = 0
) (
  output logic              clk,
  output logic              ring_clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out,
  output logic              done
);

  localparam real PERIOD_NS = 10.0;

  // The pattern is twice the longest chain, so every flop holds pattern
  // bits before the first of them reaches scan_out, and more bits than a
  // chain holds are compared at its end.
  localparam int LONGEST = max_length();
  localparam int SHIFTS = 2 * LONGEST + 8;

  function automatic int max_length();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  // Pattern bits
  // A 31-bit LFSR per chain, each from its own seed, so that a chain that
  // picks up another chain's bits fails as well as a short or long one.
  logic pattern [CHAINS][SHIFTS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [30:0] state = SEED + 31'(chain) * 31'h9e3779;
      for (int index = 0; index < SHIFTS; index++) begin
        pattern[chain][index] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  // Both clocks shift at 100 MHz. The ring clock runs a quarter period
  // behind so that the two domains never share an edge.
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end
  initial begin
    ring_clk = 1'b0;
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Drive and sample
  // Bit n enters before rising edge n+1. After that edge and L-1 more, the
  // last flop of a chain of length L holds it, inverted once per flop
  // because SDFH only has QN. Outputs are sampled on the falling edge, when
  // the zero-delay netlist has settled.
  task automatic run_chain(int chain);
    int length = CHAIN_LENGTH[chain];
    logic inversion = length[0];
    logic expected;
    scan_in[chain] = pattern[chain][0];
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      if (chain < CORE_CHAINS) @(negedge clk);
      else @(negedge ring_clk);
      if (shift >= length) begin
        expected = pattern[chain][shift - length] ^ inversion;
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if ($isunknown(scan_out[chain])) unknowns[chain]++;
          mismatches[chain]++;
          if (mismatches[chain] <= 4) begin
            $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
          end
        end
      end
      if (PROGRESS_STEP > 0 && chain == 0 && shift % PROGRESS_STEP == 0) begin
        $display("shift %0d of %0d", shift, SHIFTS);
      end
      if (shift < SHIFTS) scan_in[chain] = pattern[chain][shift];
    end
  endtask

  initial begin
    done = 1'b0;
    scan_in = '0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        run_chain(index);
      join_none
    end
    wait fork;
    done = 1'b1;
  end

  // A chain passes when every bit after its fill matched
  function automatic bit chain_passed(int chain);
    return mismatches[chain] == 0 && checked[chain] >= CHAIN_LENGTH[chain];
  endfunction
endmodule
