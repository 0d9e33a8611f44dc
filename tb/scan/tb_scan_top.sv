// Scan shift through every chain of the stitched array, lanes and top segments together
`timescale 1ns / 1ps

module tb_scan_top;
  import scan_array_pkg::*;

  localparam real PERIOD_NS = 10.0;

  // As in the lane bench, the pattern is twice the longest chain, so every
  // flop holds pattern bits before the first of them reaches scan_out and
  // more bits than a chain holds are compared at its end.
  localparam int LONGEST = max_length();
  localparam int SHIFTS = 2 * LONGEST + 8;
  localparam int PROGRESS_STEP = 2500;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  tok_array dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in0_tdata     ('0),
    .in0_tuser     ('0),
    .in0_tlast     (1'b0),
    .in0_tvalid    (1'b0),
    .in0_tready    (),
    .in1_tdata     ('0),
    .in1_tuser     ('0),
    .in1_tlast     (1'b0),
    .in1_tvalid    (1'b0),
    .in1_tready    (),
    .in2_tdata     ('0),
    .in2_tuser     ('0),
    .in2_tlast     (1'b0),
    .in2_tvalid    (1'b0),
    .in2_tready    (),
    .in3_tdata     ('0),
    .in3_tuser     ('0),
    .in3_tlast     (1'b0),
    .in3_tvalid    (1'b0),
    .in3_tready    (),
    .in4_tdata     ('0),
    .in4_tuser     ('0),
    .in4_tlast     (1'b0),
    .in4_tvalid    (1'b0),
    .in4_tready    (),
    .in5_tdata     ('0),
    .in5_tuser     ('0),
    .in5_tlast     (1'b0),
    .in5_tvalid    (1'b0),
    .in5_tready    (),
`ifdef TOK_STREAM6
    .in6_tdata     ('0),
    .in6_tuser     ('0),
    .in6_tlast     (1'b0),
    .in6_tvalid    (1'b0),
    .in6_tready    (),
`endif
`ifdef TOK_STREAM7
    .in7_tdata     ('0),
    .in7_tuser     ('0),
    .in7_tlast     (1'b0),
    .in7_tvalid    (1'b0),
    .in7_tready    (),
`endif
    .val_tdata     (),
    .val_tkeep     (),
    .val_tid       (),
    .val_tvalid    (),
    .val_tready    (1'b0),
    .off_tdata     (),
    .off_tkeep     (),
    .off_tuser     (),
    .off_tid       (),
    .off_tvalid    (),
    .off_tready    (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_head  (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_head (),
    .ring_out_data ()
  );

  function automatic int max_length();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  // Pattern bits
  // A 31-bit LFSR per chain from its own seed, so that a chain that picks
  // up another chain's bits fails as well as a short or long one.
  logic pattern [CHAINS][SHIFTS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [30:0] state = 31'h2345671 + 31'(chain) * 31'h9e3779;
      for (int index = 0; index < SHIFTS; index++) begin
        pattern[chain][index] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  // Both clocks shift at 100 MHz. The ring clock runs a quarter period
  // behind so that the two domains never share an edge.
  always #(PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Drive and sample
  // Bit n enters before rising edge n+1 and reaches scan_out L-1 edges
  // later, inverted once per flop because SDFH only has QN. Outputs are
  // sampled on the falling edge, when the zero-delay netlist has settled.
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
      if (chain == 0 && shift % PROGRESS_STEP == 0) $display("shift %0d of %0d", shift, SHIFTS);
      if (shift < SHIFTS) scan_in[chain] = pattern[chain][shift];
    end
  endtask

  initial begin
    automatic int failed = 0;
    scan_in = '0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        run_chain(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d flops (%0d lanes of %0d, top %0d), %0d bits checked, %0d mismatches, %0d unknown",
               chain, chain < CORE_CHAINS ? "clk" : "ring_clk", CHAIN_LENGTH[chain], LANES, LANE_LENGTH[chain],
               SEGMENT_LENGTH[chain], checked[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || checked[chain] < CHAIN_LENGTH[chain]) failed++;
    end
    if (failed != 0) begin
      $error("%0d of %0d chains did not shift the pattern", failed, CHAINS);
    end else begin
      $display("all %0d chains shift the pattern", CHAINS);
    end
    $finish;
  end
endmodule
