// Scan shift through every chain of the stitched lane netlist
`timescale 1ns / 1ps

module tb_scan_lane;
  import scan_chains_pkg::*;

  wire clk;
  wire ring_clk;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire done;

  scan_shifter #(
    .CHAINS      (CHAINS),
    .CORE_CHAINS (CORE_CHAINS),
    .CHAIN_LENGTH(CHAIN_LENGTH),
    .SEED        (31'h1234567)
  ) u_shift (
    .clk     (clk),
    .ring_clk(ring_clk),
    .scan_in (scan_in),
    .scan_out(scan_out),
    .done    (done)
  );

  tok_lane dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_tdata      ('0),
    .in_tuser      ('0),
    .in_tlast      (1'b0),
    .in_tvalid     (1'b0),
    .in_tready     (),
    .val_tdata     (),
    .val_tbytes    (),
    .val_tend      (),
    .val_tvalid    (),
    .val_tready    (1'b0),
    .val_flush_ok  (1'b0),
    .off_tdata     (),
    .off_tkeep     (),
    .off_tuser     (),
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
      $display("chain %0d on %s: %0d flops, %0d bits checked, %0d mismatches", chain,
               chain < CORE_CHAINS ? "clk" : "ring_clk", CHAIN_LENGTH[chain], u_shift.checked[chain],
               u_shift.mismatches[chain]);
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
