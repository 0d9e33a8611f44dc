// Array RTL from X through both resets and a little traffic, no unknown at the ports
`timescale 1ns / 1ps

module tb_fourstate_top;
  import fourstate_pkg::*;

  localparam int STREAMS = 8;
  localparam int BEATS = 40;
  localparam int DRAIN_CYCLES = 600;

  // Lanes that get a configuration and traffic; the others stay disabled
  localparam int ACTIVE_LANES [2] = '{0, 5};

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic resets_done;

  logic [255:0] in_tdata [STREAMS];
  logic [63:0] in_tuser [STREAMS];
  logic in_tlast [STREAMS];
  logic in_tvalid [STREAMS];
  wire in_tready [STREAMS];

  // A stream that the build does not declare has no port, and its ready is low here.
`ifndef TOK_STREAM6
  assign in_tready[6] = 1'b0;
`endif
`ifndef TOK_STREAM7
  assign in_tready[7] = 1'b0;
`endif
  wire [511:0] val_tdata;
  wire [63:0] val_tkeep;
  wire [2:0] val_tid;
  wire val_tvalid;
  logic val_tready;
  wire [255:0] off_tdata;
  wire [31:0] off_tkeep;
  wire [15:0] off_tuser;
  wire [2:0] off_tid;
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

  tok_array dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in0_tdata    (in_tdata[0]),
    .in0_tuser    (in_tuser[0]),
    .in0_tlast    (in_tlast[0]),
    .in0_tvalid   (in_tvalid[0]),
    .in0_tready   (in_tready[0]),
    .in1_tdata    (in_tdata[1]),
    .in1_tuser    (in_tuser[1]),
    .in1_tlast    (in_tlast[1]),
    .in1_tvalid   (in_tvalid[1]),
    .in1_tready   (in_tready[1]),
    .in2_tdata    (in_tdata[2]),
    .in2_tuser    (in_tuser[2]),
    .in2_tlast    (in_tlast[2]),
    .in2_tvalid   (in_tvalid[2]),
    .in2_tready   (in_tready[2]),
    .in3_tdata    (in_tdata[3]),
    .in3_tuser    (in_tuser[3]),
    .in3_tlast    (in_tlast[3]),
    .in3_tvalid   (in_tvalid[3]),
    .in3_tready   (in_tready[3]),
    .in4_tdata    (in_tdata[4]),
    .in4_tuser    (in_tuser[4]),
    .in4_tlast    (in_tlast[4]),
    .in4_tvalid   (in_tvalid[4]),
    .in4_tready   (in_tready[4]),
    .in5_tdata    (in_tdata[5]),
    .in5_tuser    (in_tuser[5]),
    .in5_tlast    (in_tlast[5]),
    .in5_tvalid   (in_tvalid[5]),
    .in5_tready   (in_tready[5]),
`ifdef TOK_STREAM6
    .in6_tdata    (in_tdata[6]),
    .in6_tuser    (in_tuser[6]),
    .in6_tlast    (in_tlast[6]),
    .in6_tvalid   (in_tvalid[6]),
    .in6_tready   (in_tready[6]),
`endif
`ifdef TOK_STREAM7
    .in7_tdata    (in_tdata[7]),
    .in7_tuser    (in_tuser[7]),
    .in7_tlast    (in_tlast[7]),
    .in7_tvalid   (in_tvalid[7]),
    .in7_tready   (in_tready[7]),
`endif
    .val_tdata     (val_tdata),
    .val_tkeep     (val_tkeep),
    .val_tid       (val_tid),
    .val_tvalid    (val_tvalid),
    .val_tready    (val_tready),
    .off_tdata     (off_tdata),
    .off_tkeep     (off_tkeep),
    .off_tuser     (off_tuser),
    .off_tid       (off_tid),
    .off_tvalid    (off_tvalid),
    .off_tready    (off_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_head  (ring_in_head),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_head (ring_out_head),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // Sampling
  logic [STREAMS-1:0] tready_bits;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) tready_bits[stream] = in_tready[stream];
  end

  clocking core_sample @(posedge clk);
    default input #1step;
    input tready_bits, val_tvalid, val_tdata, val_tkeep, val_tid, off_tvalid, off_tdata, off_tkeep, off_tuser, off_tid;
  endclocking

  clocking ring_sample @(posedge ring_clk);
    default input #1step;
    input ring_out_valid, ring_out_head, ring_out_data;
  endclocking

  int unknowns = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int value_beats = 0;
  int offset_beats = 0;
  int ring_words = 0;
  bit [STREAMS-1:0] lanes_seen = '0;

  function automatic void check_bits(string name, logic [511:0] value, logic [511:0] care);
    for (int index = 0; index < 512; index++) begin
      if (care[index] && $isunknown(value[index])) begin
        unknowns++;
        if (unknowns <= 10) $display("%t: %s has X or Z in bit %0d", $realtime, name, index);
        return;
      end
    end
  endfunction

  function automatic logic [511:0] low_bits(int width);
    return (512'd1 << width) - 512'd1;
  endfunction

  function automatic logic [511:0] kept_bytes(logic [63:0] keep);
    logic [511:0] care = '0;
    for (int index = 0; index < 64; index++) begin
      if (keep[index] === 1'b1) care[8 * index +: 8] = '1;
    end
    return care;
  endfunction

  always @(core_sample) begin
    if (resets_done) begin
      core_samples++;
      check_bits("in<k>_tready", core_sample.tready_bits, low_bits(STREAMS));
      check_bits("val_tvalid", core_sample.val_tvalid, low_bits(1));
      check_bits("off_tvalid", core_sample.off_tvalid, low_bits(1));

      // Bytes and offsets outside tkeep are null, so they may hold anything
      if (core_sample.val_tvalid === 1'b1) begin
        value_beats++;
        check_bits("val_tkeep", core_sample.val_tkeep, low_bits(64));
        check_bits("val_tid", core_sample.val_tid, low_bits(3));
        check_bits("val_tdata", core_sample.val_tdata, kept_bytes(core_sample.val_tkeep) & low_bits(512));
        if (!$isunknown(core_sample.val_tid)) lanes_seen[core_sample.val_tid] = 1'b1;
      end
      if (core_sample.off_tvalid === 1'b1) begin
        offset_beats++;
        check_bits("off_tkeep", core_sample.off_tkeep, low_bits(32));
        check_bits("off_tuser", core_sample.off_tuser, low_bits(16));
        check_bits("off_tid", core_sample.off_tid, low_bits(3));
        check_bits("off_tdata", core_sample.off_tdata, kept_bytes({32'b0, core_sample.off_tkeep}) & low_bits(256));
      end
    end
  end

  always @(ring_sample) begin
    if (resets_done) begin
      ring_samples++;
      check_bits("ring_out_valid", ring_sample.ring_out_valid, low_bits(1));
      check_bits("ring_out_head", ring_sample.ring_out_head, low_bits(1));
      if (ring_sample.ring_out_valid === 1'b1) begin
        ring_words++;
        check_bits("ring_out_data", ring_sample.ring_out_data, low_bits(16));
      end
    end
  end

  // Input streams
  // Data lines are X whenever tvalid is low, and a beat is held until it
  // transfers.
  task automatic drive_stream(int stream, bit active);
    automatic beat_source source = new();
    beat_t beat;
    in_tvalid[stream] = 1'b0;
    in_tdata[stream] = 'x;
    in_tuser[stream] = 'x;
    in_tlast[stream] = 1'bx;
    if (!active) return;
    wait (resets_done);
    repeat (300) @(posedge clk);

    for (int sent = 0; sent < BEATS; ) begin
      #0.1;
      if (!in_tvalid[stream] && $urandom_range(3) != 0) begin
        beat = source.next();
        in_tvalid[stream] = 1'b1;
        in_tdata[stream] = beat.data;
        in_tuser[stream] = beat.user;
        in_tlast[stream] = beat.last;
      end
      @(posedge clk);
      if (in_tvalid[stream] && in_tready[stream]) begin
        sent++;
        #0.1;
        in_tvalid[stream] = 1'b0;
        in_tdata[stream] = 'x;
        in_tuser[stream] = 'x;
        in_tlast[stream] = 1'bx;
      end
    end
  endtask

  initial begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      fork
        automatic int index = stream;
        drive_stream(index, index inside {ACTIVE_LANES});
      join_none
    end
  end

  // Output readiness
  initial begin
    val_tready = 1'b0;
    off_tready = 1'b0;
    forever begin
      @(posedge clk);
      #0.1;
      val_tready = $urandom_range(3) != 0;
      off_tready = $urandom_range(3) != 0;
    end
  end

  // Ring
  // The top's node is hop 0 and lane k is hop k+1.
  task automatic ring_packet(int hop, bit write, int address, logic [15:0] value);
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_head = 1'b1;
    ring_in_data = ring_header(hop, write, address);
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
    ring_packet(0, 1'b1, 2, 16'h5a5a);
    foreach (ACTIVE_LANES[index]) begin
      for (int write = 0; write < SETUP_WRITES; write++) begin
        ring_packet(ACTIVE_LANES[index] + 1, 1'b1, SETUP_ADDRESS[write], SETUP_VALUE[write]);
      end
    end
    repeat (40) @(posedge ring_clk);
    ring_packet(0, 1'b0, 0, 'x);
    ring_packet(1, 1'b0, 6, 'x);
    ring_packet(6, 1'b0, 8, 'x);
    ring_packet(3, 1'b0, 6, 'x);
  end

  initial begin
    wait (resets_done);
    repeat (300 + 3 * BEATS + DRAIN_CYCLES) @(posedge clk);
    $display("after the resets: %0d core and %0d ring edges, %0d value beats, %0d offset beats, %0d ring words",
             core_samples, ring_samples, value_beats, offset_beats, ring_words);
    foreach (ACTIVE_LANES[index]) begin
      if (!lanes_seen[ACTIVE_LANES[index]]) $error("no value beat from lane %0d", ACTIVE_LANES[index]);
    end
    if (offset_beats == 0 || ring_words == 0) $error("the traffic did not reach every output");
    if (unknowns != 0) begin
      $error("%0d samples of the outputs held X or Z", unknowns);
    end else begin
      $display("no X or Z on the outputs after the resets");
    end
    $finish;
  end
endmodule
