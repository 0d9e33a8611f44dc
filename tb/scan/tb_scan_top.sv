// Scan shift through every chain of the stitched array, lanes and top segments together
`timescale 1ns / 1ps

module tb_scan_top;
  import scan_array_pkg::*;

  wire clk;
  wire ring_clk;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire done;

  scan_shifter #(
    .CHAINS       (CHAINS),
    .CORE_CHAINS  (CORE_CHAINS),
    .CHAIN_LENGTH (CHAIN_LENGTH),
    .SEED         (31'h2345671),
    .PROGRESS_STEP(2500)
  ) u_shift (
    .clk     (clk),
    .ring_clk(ring_clk),
    .scan_in (scan_in),
    .scan_out(scan_out),
    .done    (done)
  );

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

  initial begin
    automatic int failed = 0;
    wait (done === 1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d flops (%0d lanes of %0d, top %0d), %0d bits checked, %0d mismatches, %0d unknown",
               chain, chain < CORE_CHAINS ? "clk" : "ring_clk", CHAIN_LENGTH[chain], LANES, LANE_LENGTH[chain],
               SEGMENT_LENGTH[chain], u_shift.checked[chain], u_shift.mismatches[chain], u_shift.unknowns[chain]);
      if (!u_shift.chain_passed(chain)) failed++;
    end
    if (failed != 0) begin
      $error("%0d of %0d chains did not shift the pattern", failed, CHAINS);
    end else begin
      $display("all %0d chains shift the pattern", CHAINS);
    end
    $finish;
  end
endmodule
