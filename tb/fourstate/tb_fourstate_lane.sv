// Lane from X through both resets and a little traffic, no unknown at the ports
`timescale 1ns / 1ps

module tb_fourstate_lane;
  import fourstate_pkg::*;

  localparam int BEATS = 60;
  localparam int DRAIN_CYCLES = 600;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic resets_done;

  logic [255:0] in_tdata;
  logic [63:0] in_tuser;
  logic in_tlast;
  logic in_tvalid;
  wire in_tready;
  wire [255:0] val_tdata;
  wire [5:0] val_tbytes;
  wire val_tend;
  wire val_tvalid;
  logic val_tready;
  logic val_flush_ok;
  wire [63:0] off_tdata;
  wire [1:0] off_tkeep;
  wire [3:0] off_tuser;
  wire off_tvalid;
  logic off_tready;
  logic ring_in_valid;
  logic ring_in_head;
  logic [15:0] ring_in_data;
  wire ring_out_valid;
  wire ring_out_head;
  wire [15:0] ring_out_data;
  wire [8:0] scan_out;

  fourstate_reset resets (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .rst_n     (rst_n),
    .ring_rst_n(ring_rst_n),
    .done      (resets_done)
  );

  tok_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .in_tdata      (in_tdata),
    .in_tuser      (in_tuser),
    .in_tlast      (in_tlast),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .val_tdata     (val_tdata),
    .val_tbytes    (val_tbytes),
    .val_tend      (val_tend),
    .val_tvalid    (val_tvalid),
    .val_tready    (val_tready),
    .val_flush_ok  (val_flush_ok),
    .off_tdata     (off_tdata),
    .off_tkeep     (off_tkeep),
    .off_tuser     (off_tuser),
    .off_tvalid    (off_tvalid),
    .off_tready    (off_tready),
    .ring_in_valid (ring_in_valid),
    .ring_in_head  (ring_in_head),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_head (ring_out_head),
    .ring_out_data (ring_out_data)
  );

  // Sampling
  // Outputs are taken as the flops see them, just before each rising edge.
  clocking core_sample @(posedge clk);
    default input #1step;
    input in_tready, val_tvalid, val_tdata, val_tbytes, val_tend, off_tvalid, off_tdata, off_tkeep, off_tuser;
  endclocking

  clocking ring_sample @(posedge ring_clk);
    default input #1step;
    input ring_out_valid, ring_out_head, ring_out_data;
  endclocking

  int unknowns = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int value_words = 0;
  int offset_entries = 0;
  int ring_words = 0;
  int padding_unknown = 0;

  function automatic void check_known(string name, logic [511:0] value, int width);
    for (int index = 0; index < width; index++) begin
      if ($isunknown(value[index])) begin
        unknowns++;
        if (unknowns <= 10) $display("%t: %s has X or Z in bit %0d", $realtime, name, index);
        return;
      end
    end
  endfunction

  always @(core_sample) begin
    if (resets_done) begin
      core_samples++;
      check_known("in_tready", core_sample.in_tready, 1);
      check_known("val_tvalid", core_sample.val_tvalid, 1);
      check_known("off_tvalid", core_sample.off_tvalid, 1);

      // Data bytes past val_tbytes and offsets outside off_tkeep are null
      // bytes of the stream, so they may hold anything.
      if (core_sample.val_tvalid === 1'b1) begin
        value_words++;
        check_known("val_tbytes", core_sample.val_tbytes, 6);
        check_known("val_tend", core_sample.val_tend, 1);
        if (!$isunknown(core_sample.val_tbytes)) begin
          check_known("val_tdata", core_sample.val_tdata, 8 * core_sample.val_tbytes);
          if ($isunknown(core_sample.val_tdata)) padding_unknown++;
        end
      end
      if (core_sample.off_tvalid === 1'b1) begin
        offset_entries++;
        check_known("off_tkeep", core_sample.off_tkeep, 2);
        check_known("off_tuser", core_sample.off_tuser, 4);
        check_known("off_tdata", core_sample.off_tdata, core_sample.off_tkeep[1] === 1'b1 ? 64 : 32);
      end
    end
  end

  always @(ring_sample) begin
    if (resets_done) begin
      ring_samples++;
      check_known("ring_out_valid", ring_sample.ring_out_valid, 1);
      check_known("ring_out_head", ring_sample.ring_out_head, 1);
      if (ring_sample.ring_out_valid === 1'b1) begin
        ring_words++;
        check_known("ring_out_data", ring_sample.ring_out_data, 16);
      end
    end
  end

  // Input stream
  // Data lines are X whenever tvalid is low, and a beat is held until it
  // transfers.
  initial begin
    automatic beat_source source = new();
    beat_t beat;
    in_tvalid = 1'b0;
    in_tdata = 'x;
    in_tuser = 'x;
    in_tlast = 1'bx;
    wait (resets_done);
    repeat (200) @(posedge clk);

    for (int sent = 0; sent < BEATS; ) begin
      #0.1;
      if (!in_tvalid && $urandom_range(3) != 0) begin
        beat = source.next();
        in_tvalid = 1'b1;
        in_tdata = beat.data;
        in_tuser = beat.user;
        in_tlast = beat.last;
      end
      @(posedge clk);
      if (in_tvalid && in_tready) begin
        sent++;
        #0.1;
        in_tvalid = 1'b0;
        in_tdata = 'x;
        in_tuser = 'x;
        in_tlast = 1'bx;
      end
    end
  end

  // Output readiness
  initial begin
    val_tready = 1'b0;
    off_tready = 1'b0;
    val_flush_ok = 1'b0;
    forever begin
      @(posedge clk);
      #0.1;
      val_tready = $urandom_range(3) != 0;
      off_tready = $urandom_range(3) != 0;
      val_flush_ok = $urandom_range(1);
    end
  end

  // Ring
  task automatic ring_packet(bit write, int address, logic [15:0] value);
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_head = 1'b1;
    ring_in_data = ring_header(0, write, address);
    @(posedge ring_clk);
    #0.1;
    ring_in_head = 1'b0;
    ring_in_data = value;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_head = 1'b0;
    ring_in_data = 'x;
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_head = 1'b0;
    ring_in_data = 'x;
    wait (resets_done);
    for (int index = 0; index < SETUP_WRITES; index++) begin
      ring_packet(1'b1, SETUP_ADDRESS[index], SETUP_VALUE[index]);
    end
    repeat (40) @(posedge ring_clk);
    ring_packet(1'b0, 6, 'x);
    ring_packet(1'b0, 8, 'x);
    ring_packet(1'b0, 10, 'x);
  end

  initial begin
    wait (resets_done);
    repeat (200 + 3 * BEATS + DRAIN_CYCLES) @(posedge clk);
    $display("after the resets: %0d core and %0d ring edges, %0d value words, %0d offset entries, %0d ring words",
             core_samples, ring_samples, value_words, offset_entries, ring_words);
    if (padding_unknown != 0) $display("%0d value words carry X in bytes past val_tbytes", padding_unknown);
    if (value_words == 0 || offset_entries == 0 || ring_words == 0) begin
      $error("the traffic did not reach every output");
    end
    if (unknowns != 0) begin
      $error("%0d samples of the outputs held X or Z", unknowns);
    end else begin
      $display("no X or Z on the outputs after the resets");
    end
    $finish;
  end
endmodule
