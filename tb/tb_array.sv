// Self-checking testbench of the tok_array top
`timescale 1ns / 1ps

module tb_array;
  import tok_tb_pkg::*;

  localparam int PORTS = 8;
  int lanes = 0;
  localparam logic [15:0] ARRAY_ID = 16'h5450;
  localparam int TOP_SCRATCH = 2;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  real period_ns;
  string test;
  int seed;
  longint cycle;

  logic [255:0] in_tdata [PORTS];
  logic [63:0] in_tuser [PORTS];
  logic in_tlast [PORTS];
  logic in_tvalid [PORTS];
  logic in_tready [PORTS];
  logic [511:0] val_tdata;
  logic [63:0] val_tkeep;
  logic [2:0] val_tid;
  logic val_tvalid;
  logic val_tready;
  logic [255:0] off_tdata;
  logic [31:0] off_tkeep;
  logic [15:0] off_tuser;
  logic [2:0] off_tid;
  logic off_tvalid;
  logic off_tready;
  logic ring_in_valid;
  logic ring_in_head;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_head;
  logic [15:0] ring_out_data;
  logic [8:0] scan_out;

  tok_array dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in0_tdata     (in_tdata[0]),
    .in0_tuser     (in_tuser[0]),
    .in0_tlast     (in_tlast[0]),
    .in0_tvalid    (in_tvalid[0]),
    .in0_tready    (in_tready[0]),
    .in1_tdata     (in_tdata[1]),
    .in1_tuser     (in_tuser[1]),
    .in1_tlast     (in_tlast[1]),
    .in1_tvalid    (in_tvalid[1]),
    .in1_tready    (in_tready[1]),
    .in2_tdata     (in_tdata[2]),
    .in2_tuser     (in_tuser[2]),
    .in2_tlast     (in_tlast[2]),
    .in2_tvalid    (in_tvalid[2]),
    .in2_tready    (in_tready[2]),
    .in3_tdata     (in_tdata[3]),
    .in3_tuser     (in_tuser[3]),
    .in3_tlast     (in_tlast[3]),
    .in3_tvalid    (in_tvalid[3]),
    .in3_tready    (in_tready[3]),
    .in4_tdata     (in_tdata[4]),
    .in4_tuser     (in_tuser[4]),
    .in4_tlast     (in_tlast[4]),
    .in4_tvalid    (in_tvalid[4]),
    .in4_tready    (in_tready[4]),
    .in5_tdata     (in_tdata[5]),
    .in5_tuser     (in_tuser[5]),
    .in5_tlast     (in_tlast[5]),
    .in5_tvalid    (in_tvalid[5]),
    .in5_tready    (in_tready[5]),
`ifdef TOK_STREAM6
    .in6_tdata     (in_tdata[6]),
    .in6_tuser     (in_tuser[6]),
    .in6_tlast     (in_tlast[6]),
    .in6_tvalid    (in_tvalid[6]),
    .in6_tready    (in_tready[6]),
`endif
`ifdef TOK_STREAM7
    .in7_tdata     (in_tdata[7]),
    .in7_tuser     (in_tuser[7]),
    .in7_tlast     (in_tlast[7]),
    .in7_tvalid    (in_tvalid[7]),
    .in7_tready    (in_tready[7]),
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

  // A stream that the build does not declare has no port, and its ready stays low here.
`ifndef TOK_STREAM6
  assign in_tready[6] = 1'b0;
`endif
`ifndef TOK_STREAM7
  assign in_tready[7] = 1'b0;
`endif

  // Sources
  int release_count [PORTS];
  int pause_beat [PORTS];
  int gap_percent [PORTS];
  int gap_max [PORTS];
  int plan_position [PORTS];
  bit running [PORTS];
  int beat [PORTS];
  longint accepted [PORTS];

  for (genvar lane = 0; lane < PORTS; lane++) begin : sources
    tok_tb_source #(.LANE(lane)) source (
      .clk          (clk),
      .rst_n        (rst_n),
      .cycle        (cycle),
      .release_count(release_count[lane]),
      .pause_beat   (pause_beat[lane]),
      .gap_percent  (gap_percent[lane]),
      .gap_max      (gap_max[lane]),
      .plan_position(plan_position[lane]),
      .running      (running[lane]),
      .beat         (beat[lane]),
      .accepted     (accepted[lane]),
      .tdata        (in_tdata[lane]),
      .tuser        (in_tuser[lane]),
      .tlast        (in_tlast[lane]),
      .tvalid       (in_tvalid[lane]),
      .tready       (in_tready[lane])
    );
  end

  tok_tb_ring ring (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_head   (ring_in_head),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_head  (ring_out_head),
    .out_data  (ring_out_data)
  );

  // Clocks
  // ring_clk starts 3.3 ns late so that its edges never line up with clk's.
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Output sinks
  int val_ready_percent;
  int off_ready_percent;

  initial begin
    val_tready = 1'b0;
    off_tready = 1'b0;
    val_ready_percent = 100;
    off_ready_percent = 100;
    cycle = 0;
    for (int lane = 0; lane < PORTS; lane++) begin
      release_count[lane] = 0;
      pause_beat[lane] = -1;
      gap_percent[lane] = 0;
      gap_max[lane] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    val_tready <= random_below(100) < val_ready_percent;
    off_tready <= random_below(100) < off_ready_percent;
  end

  // Output monitor
  bit core_in_reset;
  bit core_reset_seen;
  bit flush_request;
  bit val_held;
  bit off_held;
  logic [511:0] val_data_held;
  logic [63:0] val_keep_held;
  logic [2:0] val_id_held;
  logic [255:0] off_data_held;
  logic [31:0] off_keep_held;
  logic [15:0] off_user_held;
  logic [2:0] off_id_held;
  longint value_beats;
  longint value_beats_of [PORTS];
  longint partial_value_beats;
  longint offset_beats;
  longint partial_offset_beats;

  initial begin
    core_in_reset = 0;
    core_reset_seen = 0;
    flush_request = 0;
    val_held = 0;
    off_held = 0;
    value_beats = 0;
    partial_value_beats = 0;
    for (int lane = 0; lane < PORTS; lane++)
      value_beats_of[lane] = 0;
    offset_beats = 0;
    partial_offset_beats = 0;
  end

  function automatic int contiguous_ones(logic [63:0] mask);
    int count = 0;
    while (count < 64 && mask[count])
      count++;
    return (mask >> count) == 0 ? count : -1;
  endfunction

  always @(posedge clk) begin
    int count;

    // Outputs power up undefined, so they are judged only from the edge after the first one that
    // samples rst_n low.
    if (core_reset_seen) begin
      if (core_in_reset) begin
        for (int lane = 0; lane < PORTS; lane++)
          if (in_tready[lane])
            fail($sformatf("in%0d_tready high in reset", lane));
        if (val_tvalid || off_tvalid)
          fail($sformatf("in reset: val_tvalid %0b off_tvalid %0b", val_tvalid, off_tvalid));
      end

      // ports beyond LANES
      if (lanes > 0) begin
        for (int lane = lanes; lane < PORTS; lane++)
          if (in_tready[lane] !== 1'b0)
            fail($sformatf("in%0d_tready is %b with LANES %0d", lane, in_tready[lane], lanes));
        if (val_tvalid && val_tid >= lanes)
          fail($sformatf("value beat with val_tid %0d, LANES %0d", val_tid, lanes));
        if (off_tvalid && off_tid >= lanes)
          fail($sformatf("offset beat with off_tid %0d, LANES %0d", off_tid, lanes));
      end

      if (val_held && !core_in_reset
          && (!val_tvalid || val_tdata != val_data_held || val_tkeep != val_keep_held || val_tid != val_id_held))
        fail("value beat changed while val_tready was low");
      if (off_held && !core_in_reset
          && (!off_tvalid || off_tdata != off_data_held || off_tkeep != off_keep_held || off_tuser != off_user_held
              || off_tid != off_id_held))
        fail("offset beat changed while off_tready was low");

      if (val_tvalid && val_tready) begin
        count = contiguous_ones(val_tkeep);
        if (count <= 0)
          fail($sformatf("val_tkeep %016x", val_tkeep));
        if (val_tid >= lanes)
          fail($sformatf("val_tid %0d", val_tid));
        value_beats++;
        value_beats_of[val_tid]++;
        if (count < 64)
          partial_value_beats++;
        for (int i = 0; i < count; i++)
          checks[val_tid].add_value(val_tdata[8 * i +: 8], cycle);
        checks[val_tid].resolve();
      end

      if (off_tvalid && off_tready) begin
        count = contiguous_ones({32'd0, off_tkeep});
        if (count <= 0 || count % 4 != 0)
          fail($sformatf("off_tkeep %08x", off_tkeep));
        if (off_tid >= lanes)
          fail($sformatf("off_tid %0d", off_tid));
        offset_beats++;
        if (count < 32)
          partial_offset_beats++;
        for (int i = 0; i < count / 4; i++)
          checks[off_tid].add_offset(off_tdata[32 * i +: 32], off_tuser[i], off_tuser[8 + i], cycle);
      end
    end

    val_held <= val_tvalid && !val_tready;
    val_data_held <= val_tdata;
    val_keep_held <= val_tkeep;
    val_id_held <= val_tid;
    off_held <= off_tvalid && !off_tready;
    off_data_held <= off_tdata;
    off_keep_held <= off_tkeep;
    off_user_held <= off_tuser;
    off_id_held <= off_tid;

    if (!rst_n && !core_in_reset)
      flush_request <= 1;
    if (!rst_n)
      core_reset_seen <= 1;
    core_in_reset <= !rst_n;
  end

  // Everything in flight at a core reset is lost; flush once this edge's transfers are recorded.
  always @(negedge clk) begin
    if (flush_request) begin
      flush_request = 0;
      for (int lane = 0; lane < PORTS; lane++)
        checks[lane].reset_flush();
    end
  end

  // Resets

  task automatic core_reset(int cycles);
    @(negedge clk);
    $display("core reset at cycle %0d for %0d cycles", cycle, cycles);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    $display("ring reset at cycle %0d for %0d ring cycles", cycle, cycles);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Traffic control

  task automatic release_all();
    for (int lane = 0; lane < lanes; lane++)
      release_count[lane] = plan_length(lane);
  endtask

  task automatic stop_sources();
    for (int lane = 0; lane < lanes; lane++)
      release_count[lane] = plan_position[lane] + (running[lane] ? 1 : 0);
  endtask

  function automatic bit lane_drained(int lane);
    return !(running[lane] || plan_position[lane] < release_count[lane] && plan_position[lane] < plan_length(lane)
             || !checks[lane].idle());
  endfunction

  function automatic bit drained();
    for (int lane = 0; lane < lanes; lane++)
      if (!lane_drained(lane))
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(int limit = 60000);
    for (int waited = 0; !drained(); waited++) begin
      if (waited > limit) begin
        for (int lane = 0; lane < lanes; lane++)
          checks[lane].final_check();
        fail("the array did not drain");
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_lane_drained(int lane, int limit = 60000);
    for (int waited = 0; !lane_drained(lane); waited++) begin
      if (waited > limit) begin
        checks[lane].final_check();
        fail($sformatf("lane %0d did not drain", lane));
      end
      @(posedge clk);
    end
  endtask

  // Every lane must refuse input for 64 cycles in a row while its source holds a beat.
  task automatic wait_inputs_full(string what, int limit = 3000);
    int refused [PORTS];
    for (int lane = 0; lane < PORTS; lane++)
      refused[lane] = 0;
    for (int waited = 0; ; waited++) begin
      bit full = 1;
      @(posedge clk);
      for (int lane = 0; lane < lanes; lane++) begin
        refused[lane] = in_tvalid[lane] && !in_tready[lane] ? refused[lane] + 1 : 0;
        if (refused[lane] < 64)
          full = 0;
      end
      if (full)
        break;
      if (waited > limit) begin
        for (int lane = 0; lane < lanes; lane++)
          $display("lane %0d: tvalid %0b tready %0b, source at plan entry %0d of %0d", lane, in_tvalid[lane],
                   in_tready[lane], plan_position[lane], release_count[lane]);
        fail($sformatf("not every lane's input backed up with %s", what));
      end
    end
    $display("every input backed up with %s at cycle %0d", what, cycle);
  endtask

  task automatic expect_no_output(int cycles);
    longint earlier = value_beats + offset_beats;
    repeat (cycles)
      @(posedge clk);
    if (value_beats + offset_beats != earlier)
      fail("disabled lanes produced results");
  endtask

  int all_lanes[$];

  function automatic void fill(ref logic [15:0] values[$], input logic [15:0] value);
    values.delete();
    for (int lane = 0; lane < lanes; lane++)
      values.push_back(value);
  endfunction

  // Lane k takes set (first + k) modulo count.
  task automatic commit_all(int first, int count);
    int configurations[$];
    for (int lane = 0; lane < lanes; lane++)
      configurations.push_back((first + lane) % count);
    ring.commit_many(all_lanes, configurations);
  endtask

  task automatic random_sinks(int cycles);
    int modes[5] = '{100, 90, 50, 10, 0};
    for (int elapsed = 0; elapsed < cycles;) begin
      int length;
      val_ready_percent = modes[random_below(5)];
      off_ready_percent = modes[random_below(5)];
      if (val_ready_percent == 0 && off_ready_percent == 0)
        off_ready_percent = 30;
      length = val_ready_percent == 0 || off_ready_percent == 0 ? 40 : 300;
      repeat (length)
        @(posedge clk);
      elapsed += length;
    end
    val_ready_percent = 100;
    off_ready_percent = 100;
  endtask

  // Like random_sinks, but with stalls of up to 800 cycles, long enough to fill a lane's FIFOs.
  bit sinks_running;

  task automatic long_stall_sinks();
    int modes[5] = '{100, 90, 50, 10, 0};
    while (sinks_running) begin
      int length;
      val_ready_percent = modes[random_below(5)];
      off_ready_percent = modes[random_below(5)];
      if (val_ready_percent == 0 && off_ready_percent == 0)
        off_ready_percent = 30;
      length = val_ready_percent == 0 || off_ready_percent == 0 ? 100 + random_below(700) : 300;
      for (int elapsed = 0; elapsed < length && sinks_running; elapsed++)
        @(posedge clk);
    end
    val_ready_percent = 100;
    off_ready_percent = 100;
  endtask

  // The lane bench's plan on one lane: where the plan asks for it, the lane drains and takes the next set.
  task automatic run_lane_plan(int lane);
    for (int index = 0; index < plan_length(lane); index++) begin
      logic [31:0] entry = plan_entry(lane, index);
      if (entry[23:16] == ACTION_DRAIN_COMMIT) begin
        release_count[lane] = index;
        wait_lane_drained(lane);
        ring.commit(lane, entry[31:24]);
      end
    end
    release_count[lane] = plan_length(lane);
    wait_lane_drained(lane);
  endtask

  // Tests

  task automatic test_workload();
    longint start [PORTS];
    real rate;
    real lowest = 2.0;
    logic [15:0] input_levels[$];
    logic [15:0] value_levels[$];
    logic [15:0] offset_levels[$];
    localparam int WINDOW = 3500;

    commit_all(0, 2);
    release_all();
    repeat (200)
      @(posedge clk);
    for (int lane = 0; lane < lanes; lane++)
      start[lane] = accepted[lane];
    repeat (WINDOW)
      @(posedge clk);
    for (int lane = 0; lane < lanes; lane++) begin
      if (plan_position[lane] >= plan_length(lane))
        fail($sformatf("lane %0d ran out of input inside the measured window", lane));
      rate = real'(accepted[lane] - start[lane]) / WINDOW;
      $display("lane %0d accepted %0.3f beats per cycle", lane, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE lane_beats_per_cycle %0.3f", lowest);
    $display("value beats %0d (%0d partial), offset beats %0d (%0d partial)", value_beats, partial_value_beats,
             offset_beats, partial_offset_beats);
    ring.wait_cycles(20);
    ring.read_many(all_lanes, REG_IN_LEVEL_MAX, input_levels);
    ring.read_many(all_lanes, REG_VAL_LEVEL_MAX, value_levels);
    ring.read_many(all_lanes, REG_OFF_LEVEL_MAX, offset_levels);
    for (int lane = 0; lane < lanes; lane++)
      $display("lane %0d IN_LEVEL_MAX %0d VAL_LEVEL_MAX %0d OFF_LEVEL_MAX %0d", lane, input_levels[lane][7:0],
               value_levels[lane][7:0], offset_levels[lane][6:0]);

    saturated_values();
    wait_drained();
    ring.check_counters_many(all_lanes);
  endtask

  // With the value stream at half its capacity, below what the lanes make, every lane soon has a chunk
  // waiting at the merge. Partial chunks are then not allowed, so no partial value beat may leave once the
  // chunks made before have gone.
  task automatic saturated_values();
    localparam int SETTLE = 100;
    localparam int WINDOW = 800;
    longint partial_start;
    longint lane_start [PORTS];

    val_ready_percent = 50;
    repeat (SETTLE)
      @(posedge clk);
    partial_start = partial_value_beats;
    for (int lane = 0; lane < lanes; lane++)
      lane_start[lane] = value_beats_of[lane];
    repeat (WINDOW)
      @(posedge clk);
    val_ready_percent = 100;

    $display("value stream at half capacity: %0d partial value beats in %0d cycles",
             partial_value_beats - partial_start, WINDOW);
    for (int lane = 0; lane < lanes; lane++) begin
      if (plan_position[lane] >= plan_length(lane))
        fail($sformatf("lane %0d ran out of input with the value stream at half capacity", lane));
      if (value_beats_of[lane] == lane_start[lane])
        fail($sformatf("lane %0d sent no value beat with the value stream at half capacity", lane));
    end
    if (partial_value_beats != partial_start)
      fail($sformatf("%0d partial value beats left while every lane had chunks waiting",
                     partial_value_beats - partial_start));
  endtask

  // The case ends with records that end before an input gap, in a beat whose last bytes start a delimiter
  // that the next beat completes or breaks. The gaps are 40 cycles, so a record that waited for the next
  // beat would break the limit.
  task automatic test_latency();
    localparam int LIMIT = 24;
    ring.commit(0, 0);
    run_lane_plan(0);
    $display("%0d records measured", checks[0].latency_records);
    $display("records before an input gap: %0d, latency up to %0d cycles", checks[0].timed_records,
             checks[0].timed_latency_max);
    if (checks[0].timed_records == 0)
      fail("no record ended before an input gap");
    $display("FIGURE uncontended_latency_cycles %0d", checks[0].latency_max);
    $display("burst_latency_cycles %0d", checks[0].burst_latency_max);
    if (checks[0].latency_records == 0)
      fail("no record latency was measured");
    if (checks[0].latency_max > LIMIT)
      fail($sformatf("uncontended latency %0d cycles, above the limit of %0d", checks[0].latency_max, LIMIT));
  endtask

  // Lane 0 alone keeps many value bytes per cycle. A missed limit is noted and the run goes on, so that one
  // run gives both figures; the test fails at its end.
  localparam int LATENCY_LIMIT = 24;
  string kept_misses[$];

  // Records of 65,536 bytes that keep field 1, 16,384 bytes, with the source valid in every cycle. The lane
  // must take one beat per cycle from the first beat to the last. No refusal is allowed, not even at a batch
  // start: the lane stalls only on a full end queue, packer or offsets FIFO.
  task automatic kept_run(int entries);
    longint beats = 0;
    longint start = accepted[0];
    longint taken = 0;
    longint refused = 0;
    longint idle = 0;
    logic [15:0] input_level;
    logic [15:0] value_level;
    real rate;

    checks[0].latency_max = 0;
    for (int index = 0; index < entries; index++)
      beats += batch_table[plan_entry(0, index) & 16'hFFFF][47:32];
    release_count[0] = entries;

    for (int waited = 0; taken < beats; waited++) begin
      if (waited > 4 * beats)
        fail($sformatf("lane 0 took %0d of %0d beats of the kept run", taken, beats));
      @(posedge clk);
      if (in_tvalid[0] && in_tready[0])
        taken++;
      else if (in_tvalid[0])
        refused++;
      else if (taken > 0)
        idle++;
    end

    // The source counts a beat at the edge that takes it, possibly after this loop has looked, so wait one more.
    @(posedge clk);
    if (accepted[0] - start != beats)
      fail($sformatf("the source counted %0d beats of the kept run, the pins %0d", accepted[0] - start, beats));
    if (idle > 0)
      fail($sformatf("the source paused for %0d cycles inside the kept run", idle));

    wait_lane_drained(0);
    ring.wait_cycles(20);
    ring.read(0, REG_IN_LEVEL_MAX, input_level);
    ring.read(0, REG_VAL_LEVEL_MAX, value_level);
    rate = real'(beats) / real'(beats + refused);
    $display("kept run: %0d beats in %0d cycles, in0_tready low in %0d of them", beats, beats + refused, refused);
    $display("lane 0 after the kept run: IN_LEVEL_MAX %0d VAL_LEVEL_MAX %0d", input_level[7:0], value_level[7:0]);
    $display("kept run: record latency up to %0d cycles", checks[0].latency_max);
    $display("FIGURE kept_run_beats_per_cycle %0.3f", rate);
    if (refused > 0)
      kept_misses.push_back($sformatf("lane 0 refused beats in %0d cycles of the kept run, %0.3f beats per cycle",
                                      refused, rate));
    if (checks[0].latency_max > LATENCY_LIMIT)
      kept_misses.push_back($sformatf("latency %0d cycles in the kept run, above the limit of %0d",
                                      checks[0].latency_max, LATENCY_LIMIT));
  endtask

  // Three records a batch, every string byte kept, each batch alone and then all of them back to back
  task automatic kept_latency(int first, int lengths);
    longint worst = 0;
    int measured = checks[0].latency_records;

    if (plan_length(0) != first + 2 * lengths)
      fail($sformatf("lane 0's plan has %0d entries, expected %0d", plan_length(0), first + 2 * lengths));

    for (int index = 0; index < lengths; index++) begin
      int done = checks[0].batches_checked;
      checks[0].latency_max = 0;
      release_count[0] = first + index + 1;
      for (int waited = 0; checks[0].batches_checked == done; waited++) begin
        if (waited > 5000) begin
          checks[0].final_check();
          fail($sformatf("the batch of %0d-byte records did not complete", case_param(2 + index)));
        end
        @(posedge clk);
      end
      wait_lane_drained(0);
      repeat (50)
        @(posedge clk);
      $display("records of %0d bytes: latency up to %0d cycles", case_param(2 + index), checks[0].latency_max);
      if (checks[0].latency_max > worst)
        worst = checks[0].latency_max;
    end

    checks[0].latency_max = 0;
    release_count[0] = first + 2 * lengths;
    wait_lane_drained(0);
    $display("all record lengths back to back: latency up to %0d cycles", checks[0].latency_max);
    if (checks[0].latency_max > worst)
      worst = checks[0].latency_max;

    if (checks[0].latency_records - measured != 6 * lengths)
      fail($sformatf("%0d record latencies measured, expected %0d", checks[0].latency_records - measured,
                     6 * lengths));
    $display("FIGURE kept_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      kept_misses.push_back($sformatf("latency %0d cycles with every byte kept, above the limit of %0d", worst,
                                      LATENCY_LIMIT));
  endtask

  // Fails with every miss that the kept runs noted, if there was one.
  function automatic void fail_kept_misses();
    string summary = "";
    foreach (kept_misses[i])
      summary = {summary, i > 0 ? "; " : "", kept_misses[i]};
    if (kept_misses.size() > 0)
      fail(summary);
  endfunction

  task automatic test_kept_bytes();
    int runs = case_param(0);
    ring.commit(0, 0);
    kept_run(runs);
    kept_latency(runs, case_param(1));
    ring.check_counters_many(all_lanes);
    fail_kept_misses();
  endtask

  // Lane A keeps the first 16,384-byte field of each 65,535-byte record while lane B runs at the design point, 8
  // bytes kept of each 32-byte beat, and every other lane is idle. A keeps all 32 bytes of a beat for 512 cycles,
  // then none for 1,536, so the pair asks for at most 40 bytes a cycle of the value stream's 64. Each lane's value
  // FIFO delivers 32-byte words, and A alone sends one a cycle, so the merge must take words from both lanes in
  // the same cycle. B's source is valid in every cycle from its first beat to its last, A's from its first beat,
  // about 1,000 cycles later, to its last, and B's plan runs on past A's last beat. Each lane must take one beat
  // per cycle throughout: no refusal of A from its first beat to its last, and none of B over its whole run, which
  // holds A's. A miss is noted and the run goes on, so that it gives every figure.
  localparam int PAIR_LEAD = 1000;
  real pair_lowest = 2.0;

  task automatic kept_pair(int a, int a_entry, int b, int b_first, int b_entries);
    int pair[$] = '{a, b};
    int sets[$] = '{0, 0};
    string order = $sformatf("A on lane %0d, B on lane %0d", a, b);
    longint a_beats = batch_table[plan_entry(a, a_entry) & 16'hFFFF][47:32];
    longint b_beats = 0;
    longint a_start = accepted[a];
    longint b_start = accepted[b];
    longint limit;
    longint a_taken = 0;
    longint a_refused = 0;
    longint a_idle = 0;
    longint b_taken = 0;
    longint b_refused = 0;
    longint b_idle = 0;
    longint b_shared_taken = 0;
    longint b_shared_refused = 0;
    longint b_left = 0;
    bit a_offered = 0;
    logic [15:0] input_levels[$];
    logic [15:0] value_levels[$];
    string a_levels;
    real a_rate;
    real b_rate;

    for (int index = 0; index < b_entries; index++)
      b_beats += batch_table[plan_entry(b, b_first + index) & 16'hFFFF][47:32];
    if (plan_position[a] != a_entry || plan_position[b] != b_first || running[a] || running[b])
      fail($sformatf("%s: the sources are at plan entries %0d and %0d, expected %0d and %0d", order,
                     plan_position[a], plan_position[b], a_entry, b_first));
    limit = 4 * (PAIR_LEAD + a_beats + b_beats);

    // both sets adopted before the first beat
    ring.commit_many(pair, sets);
    release_count[b] = b_first + b_entries;

    for (longint waited = 0; b_taken < b_beats || a_taken < a_beats; waited++) begin
      bit b_offer;
      bit b_take;
      if (waited == PAIR_LEAD)
        release_count[a] = a_entry + 1;
      if (waited > limit)
        fail($sformatf("%s: A took %0d of %0d beats and B %0d of %0d in %0d cycles", order, a_taken, a_beats, b_taken,
                       b_beats, waited));
      @(posedge clk);
      b_offer = in_tvalid[b];
      b_take = in_tvalid[b] && in_tready[b];
      if (b_take)
        b_taken++;
      else if (b_offer)
        b_refused++;
      else if (b_taken > 0 && b_taken < b_beats)
        b_idle++;

      // A's window runs from the first cycle in which A offers a beat to the one in which its last beat is taken.
      if (a_taken < a_beats && (a_offered || in_tvalid[a])) begin
        a_offered = 1;
        if (in_tvalid[a] && in_tready[a])
          a_taken++;
        else if (in_tvalid[a])
          a_refused++;
        else
          a_idle++;
        if (b_take)
          b_shared_taken++;
        else if (b_offer)
          b_shared_refused++;
        if (a_taken == a_beats)
          b_left = b_beats - b_taken;
      end
    end

    // The sources count a beat at the edge that takes it, possibly after this loop has looked, so wait one more.
    @(posedge clk);
    if (accepted[a] - a_start != a_beats || accepted[b] - b_start != b_beats)
      fail($sformatf("%s: the sources counted %0d and %0d beats, the pins %0d and %0d", order, accepted[a] - a_start,
                     accepted[b] - b_start, a_beats, b_beats));
    if (a_idle > 0 || b_idle > 0)
      fail($sformatf("%s: the sources paused for %0d (A) and %0d (B) cycles inside their runs", order, a_idle, b_idle));

    wait_drained();
    ring.wait_cycles(20);
    ring.read_many(pair, REG_IN_LEVEL_MAX, input_levels);
    ring.read_many(pair, REG_VAL_LEVEL_MAX, value_levels);
    ring.check_counters_many(all_lanes);

    a_rate = real'(a_beats) / real'(a_beats + a_refused);
    b_rate = real'(b_shared_taken) / real'(b_shared_taken + b_shared_refused);
    if (a_rate < pair_lowest)
      pair_lowest = a_rate;
    if (b_rate < pair_lowest)
      pair_lowest = b_rate;
    $display("kept pair, %s: A took %0d beats in %0d cycles, %0.3f beats per cycle, in%0d_tready low in %0d of them",
             order, a_beats, a_beats + a_refused, a_rate, a, a_refused);
    $display("kept pair, %s: B took %0d beats in %0d cycles, in%0d_tready low in %0d of them, %0d while A ran %s",
             order, b_beats, b_beats + b_refused, b, b_refused, b_shared_refused,
             $sformatf("(%0.3f beats per cycle)", b_rate));
    a_levels = $sformatf("IN_LEVEL_MAX %0d VAL_LEVEL_MAX %0d", input_levels[0][7:0], value_levels[0][7:0]);
    $display("kept pair, %s: A %s, B IN_LEVEL_MAX %0d VAL_LEVEL_MAX %0d", order, a_levels, input_levels[1][7:0],
             value_levels[1][7:0]);
    if (a_refused > 0)
      kept_misses.push_back($sformatf("%s: A took %0d beats in %0d cycles, %0.3f beats per cycle, then read %s", order,
                                      a_beats, a_beats + a_refused, a_rate, a_levels));
    if (b_refused > 0)
      kept_misses.push_back($sformatf("%s: B refused in %0d cycles, %0d of them while A ran", order, b_refused,
                                      b_shared_refused));
    if (b_left == 0)
      kept_misses.push_back($sformatf("%s: B's %0d beats ended before A's last beat, which came after %0d cycles",
                                      order, b_beats, a_beats + a_refused));
  endtask

  // The pair with A on the lower of the case's two lanes, then with the lanes swapped, since the merge serves lanes
  // round-robin by index. A core reset between the two gives each its own high-water marks and counters.
  task automatic test_kept_pair();
    int low = case_param(0);
    int high = case_param(1);
    int entries = case_param(2);
    if (high >= lanes || plan_length(low) != entries + 1 || plan_length(high) != entries + 1)
      fail($sformatf("the case's lanes %0d and %0d, with %0d and %0d plan entries, do not fit LANES %0d and %0d %s",
                     low, high, plan_length(low), plan_length(high), lanes, entries, "batches of B"));
    kept_pair(low, 0, high, 0, entries);
    core_reset(4);
    repeat (20)
      @(posedge clk);
    kept_pair(high, entries, low, 1, entries);
    $display("FIGURE kept_pair_beats_per_cycle %0.3f", pair_lowest);
    fail_kept_misses();
  endtask

  // Lane 0 ends a short batch while every other lane floods, first with whole records of 300 bytes or more, so
  // that lane 0 never gets val_flush_ok, then with records of 0 to 3 bytes, so that full offset beats take every
  // slot. Either way lane 0's last results leave by the 256-cycle age rule.
  task automatic starved_batch(int batch, int bound, int floods, string what);
    longint value_start;
    longint offset_start;
    longint partial_start;
    int guard;

    for (int lane = 1; lane < lanes; lane++)
      release_count[lane] = floods;
    repeat (500)
      @(posedge clk);

    value_start = value_beats;
    offset_start = offset_beats;
    partial_start = partial_offset_beats;
    checks[0].latency_max = 0;
    release_count[0] = batch + 1;
    for (guard = 0; checks[0].batches_checked == batch; guard++) begin
      if (guard > 2 * bound + 200) begin
        checks[0].final_check();
        fail($sformatf("lane 0's batch did not complete under the %s flood", what));
      end
      @(posedge clk);
    end
    $display("%s flood: %0d value beats, %0d offset beats (%0d partial) in the %0d cycles to lane 0's last result",
             what, value_beats - value_start, offset_beats - offset_start, partial_offset_beats - partial_start, guard);
    for (int lane = 1; lane < lanes; lane++)
      if (plan_position[lane] >= floods)
        fail($sformatf("lane %0d ran out of input before lane 0 finished", lane));
    $display("FIGURE starved_%s_latency_cycles %0d", what, checks[0].latency_max);
    if (checks[0].latency_max > bound)
      fail($sformatf("lane 0 latency %0d cycles under the %s flood, above %0d", checks[0].latency_max, what, bound));
    if (batch > 0)
      stop_sources();
    wait_drained();
  endtask

  task automatic test_starvation();
    // 256 cycles of age, the 20 cycles that the latency limit leaves beside its 4-cycle flush, and one
    // round-robin turn behind each other lane
    int bound = 256 + 20 + lanes - 1;
    commit_all(0, 1);
    starved_batch(0, bound, case_param(0), "value");
    starved_batch(1, bound, case_param(1), "offset");
  endtask

  // Each lane in turn ends nine records while every other lane floods the offset stream with full beats. The
  // offset stream stops while the nine offsets arrive, so the ninth waits behind the lane's own full beat and
  // then, as a partial beat, behind the others' full beats. Its age counts from its arrival all the same. An
  // offset has no 4-cycle flush to wait for, so its whole path gets the 24 cycles of the latency limit, with
  // the 256 cycles of age and one round-robin turn behind each other lane on top.
  task automatic test_spill();
    localparam int WARMUP = 100;
    localparam int STALL = 150;
    int bound = 256 + 24 + lanes - 1;
    longint worst = 0;
    commit_all(0, 1);
    for (int turn = 0; turn < lanes; turn++) begin
      int done;
      int guard;
      if (plan_entry(turn, plan_position[turn]) != case_param(turn))
        fail($sformatf("lane %0d is not at its own batch in its turn", turn));
      for (int lane = 0; lane < lanes; lane++)
        if (lane != turn)
          release_count[lane] = plan_position[lane] + 1;
      repeat (WARMUP)
        @(posedge clk);

      off_ready_percent = 0;
      checks[turn].latency_max = 0;
      done = checks[turn].batches_checked;
      release_count[turn] = plan_position[turn] + 1;
      repeat (STALL)
        @(posedge clk);
      off_ready_percent = 100;
      for (guard = STALL; checks[turn].batches_checked == done; guard++) begin
        if (guard > 2 * bound) begin
          checks[turn].final_check();
          fail($sformatf("lane %0d's nine records did not complete", turn));
        end
        @(posedge clk);
      end
      for (int lane = 0; lane < lanes; lane++)
        if (lane != turn && checks[lane].sent.size() == 0)
          fail($sformatf("lane %0d had no flood left when lane %0d finished", lane, turn));
      $display("lane %0d: nine offsets behind a stall and full beats, latency %0d cycles", turn,
               checks[turn].latency_max);
      if (checks[turn].latency_max > bound)
        fail($sformatf("lane %0d latency %0d cycles behind full offset beats, above %0d", turn,
                       checks[turn].latency_max, bound));
      if (checks[turn].latency_max > worst)
        worst = checks[turn].latency_max;
      wait_drained();
    end
    $display("spilled offset latency up to %0d cycles", worst);
  endtask

  task automatic test_stalls();
    commit_all(0, 4);
    for (int lane = 0; lane < lanes; lane++) begin
      gap_percent[lane] = 5 * lane;
      gap_max[lane] = 4;
    end
    release_all();
    random_sinks(6000);
    wait_drained();
    $display("value beats %0d (%0d partial), offset beats %0d (%0d partial)", value_beats, partial_value_beats,
             offset_beats, partial_offset_beats);
  endtask

  task automatic test_ring();
    int ids[$];
    int configurations[$];
    int cleared[$];
    logic [15:0] lane_values[$];
    logic [1:0] status;
    logic [15:0] value;

    // ports beyond LANES hold a beat that must never be taken
    for (int lane = lanes; lane < PORTS; lane++)
      release_count[lane] = plan_length(lane);

    // top registers
    ring.expect_read(-1, 0, 16'hFFFF, ARRAY_ID);
    ring.expect_read(-1, 1, 16'h000F, 16'(lanes));
    ring.expect_read(-1, TOP_SCRATCH, 16'hFFFF, 16'h0000);
    ring.write(-1, TOP_SCRATCH, 16'hA5C3);
    ring.expect_read(-1, TOP_SCRATCH, 16'hFFFF, 16'hA5C3);
    ids.push_back(ring.send(0, 1, 0, 16'h1111));
    ids.push_back(ring.send(0, 1, 1, 16'h2222));
    for (int register = 3; register < 16; register++) begin
      ids.push_back(ring.send(0, 0, register, 16'h0));
      ids.push_back(ring.send(0, 1, register, 16'h3333));
    end
    foreach (ids[i])
      ring.expect_status(ids[i], STATUS_ERROR, $sformatf("top error access %0d", i));
    ring.expect_read(-1, 0, 16'hFFFF, ARRAY_ID);
    ring.expect_read(-1, TOP_SCRATCH, 16'hFFFF, 16'hA5C3);

    // every lane by its own hop count
    ids.delete();
    lane_values.delete();
    for (int lane = 0; lane < lanes; lane++) begin
      ids.push_back(ring.send(ring.lane_hop(lane), 1, REG_DELIM_LO, 16'h1000 + 16'(lane)));
      lane_values.push_back(16'h1000 + 16'(lane));
    end
    foreach (ids[i])
      ring.expect_status(ids[i], STATUS_DONE, "DELIM_LO write");
    ring.expect_read_many(all_lanes, REG_DELIM_LO, 16'hFFFF, lane_values);

    // reserved bits travel with the request
    ids.delete();
    ids.push_back(ring.send(3, 0, REG_DELIM_LO, 16'h0, 5'h15));
    ids.push_back(ring.send(0, 0, TOP_SCRATCH, 16'h0, 5'h0A));
    foreach (ids[i])
      ring.expect_status(ids[i], STATUS_DONE, "request with reserved bits");

    // beyond the last lane: comes back unanswered and writes nothing
    ids.delete();
    for (int hop = lanes + 1; hop < 16; hop++) begin
      ids.push_back(ring.send(hop, 1, REG_DELIM_LO, 16'hBEEF));
      ids.push_back(ring.send(hop, 0, REG_DELIM_LO, 16'h0));
    end
    foreach (ids[i]) begin
      ring.result(ids[i], status, value);
      if (status != 2'b00)
        fail($sformatf("request %0d beyond the last lane was answered", i));
    end

    // response headers pass untouched, stray data words vanish, a lone header writes nothing
    ring.send_word(1'b1, {4'd3, 1'b1, STATUS_DONE, 5'd0, 4'(REG_DELIM_LO)});
    ring.send_word(1'b0, 16'hDEAD);
    ring.send_word(1'b0, 16'hBAD0);
    ring.send_idle(1);
    ring.send_word(1'b0, 16'hBAD1);
    ring.send_word(1'b1, {4'd4, 1'b1, 2'b00, 5'd0, 4'(REG_DELIM_LO)});
    ring.send_idle(2);
    ring.send_word(1'b1, {4'd5, 1'b1, 2'b00, 5'd0, 4'(REG_DELIM_LO)});
    ring.send_word(1'b1, {4'd0, 1'b0, 2'b00, 5'd0, 4'(TOP_SCRATCH)});
    ring.send_word(1'b0, 16'h0000);
    ring.wait_cycles(40);
    ring.expect_read_many(all_lanes, REG_DELIM_LO, 16'hFFFF, lane_values);
    ring.expect_read(-1, TOP_SCRATCH, 16'hFFFF, 16'hA5C3);

    // lane register errors at both ends of the chain
    ring.register_errors(0);
    ring.register_errors(lanes - 1);

    // traffic, then the counters of every lane
    commit_all(0, lanes);
    for (int lane = 0; lane < lanes; lane++) begin
      configurations.push_back(lane);
      cleared.push_back(-1);
    end
    ring.check_shadow_many(all_lanes, configurations);
    release_all();
    wait_drained();
    ring.check_counters_many(all_lanes);
    for (int lane = 0; lane < lanes; lane++)
      ring.check_high_halves(lane, 1);

    // a ring reset clears SCRATCH and every lane's registers; the first read follows at once
    ring_reset(4);
    ring.expect_read(-1, TOP_SCRATCH, 16'hFFFF, 16'h0000);
    ring.expect_read(-1, 0, 16'hFFFF, ARRAY_ID);
    ring.check_shadow_many(all_lanes, cleared);
    ring.expect_disabled_many(all_lanes);
    for (int lane = lanes; lane < PORTS; lane++)
      if (accepted[lane] != 0 || !in_tvalid[lane])
        fail($sformatf("port %0d beyond LANES: %0d beats taken, tvalid %0b", lane, accepted[lane], in_tvalid[lane]));
  endtask

  task automatic check_empty_disabled();
    logic [15:0] zeros[$];
    fill(zeros, 16'h0000);
    ring.expect_read(-1, TOP_SCRATCH, 16'hFFFF, 16'h0000);
    ring.expect_read_many(all_lanes, REG_DELIM_LO, 16'hFFFF, zeros);
    ring.expect_read_many(all_lanes, REG_PART, 16'hFFFF, zeros);
    ring.expect_read_many(all_lanes, REG_COMMIT, 16'h0001, zeros);
    ring.expect_disabled_many(all_lanes);
    ring.check_counters_many(all_lanes);
    expect_no_output(200);
  endtask

  task automatic test_resets();
    check_empty_disabled();
    ring.write(-1, TOP_SCRATCH, 16'h5A5A);
    commit_all(0, 6);
    for (int lane = 0; lane < lanes; lane++) begin
      gap_percent[lane] = 10;
      gap_max[lane] = 3;
    end
    release_all();

    // core reset alone, at the minimum length and longer, the ring running on
    for (int iteration = 0; iteration < 3; iteration++) begin
      repeat (300 + random_below(300))
        @(posedge clk);
      fork
        core_reset(iteration == 0 ? 4 : 4 + random_below(20));
        ring.expect_read(-1, TOP_SCRATCH, 16'hFFFF, 16'h5A5A);
      join
    end

    // ring reset alone: lanes finish their batch, then wait for a new set
    repeat (400)
      @(posedge clk);
    ring_reset(4);
    ring.send_idle(8);
    ring.expect_read(-1, TOP_SCRATCH, 16'hFFFF, 16'h0000);
    ring.expect_disabled_many(all_lanes);
    commit_all(2, 6);
    repeat (400)
      @(posedge clk);

    // both together at the minimum length, sources stopped
    stop_sources();
    fork
      core_reset(4);
      ring_reset(4);
    join
    check_empty_disabled();
    for (int lane = 0; lane < lanes; lane++)
      release_count[lane] = plan_position[lane] + 2;
    commit_all(4, 6);
    wait_drained();
    ring.check_counters_many(all_lanes);
  endtask

  int plans_finished;

  task automatic start_lane_plan(int lane);
    fork
      begin
        run_lane_plan(lane);
        plans_finished++;
      end
    join_none
  endtask

  // Every delimiter phase of the lane bench on every lane at once, each lane with its own batches and input
  // gaps, under random back-pressure with long stalls.
  task automatic test_delims();
    plans_finished = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      gap_percent[lane] = 10;
      gap_max[lane] = 2 + lane;
    end
    sinks_running = 1;
    fork
      long_stall_sinks();
    join_none
    for (int lane = 0; lane < lanes; lane++)
      start_lane_plan(lane);
    wait (plans_finished == lanes);
    sinks_running = 0;
    wait_drained();
    ring.check_counters_many(all_lanes);
  endtask

  // Each output stopped in turn until every lane's input has backed up, with a core reset inside two of the
  // stalls. Then each lane alone sends short records one beat apart into a stopped value stream, so that its
  // value FIFO fills with partial words of every size.
  task automatic test_pressure();
    int heavy = case_param(0);
    int trickle = case_param(1);
    logic [15:0] input_levels[$];
    logic [15:0] value_levels[$];
    logic [15:0] offset_levels[$];

    commit_all(0, 1);
    for (int lane = 0; lane < lanes; lane++)
      release_count[lane] = heavy;
    for (int round = 0; round < 2; round++) begin
      repeat (200)
        @(posedge clk);
      val_ready_percent = 0;
      wait_inputs_full("val_tready low");
      if (round == 1) begin
        ring.read_many(all_lanes, REG_VAL_LEVEL_MAX, value_levels);
        core_reset(4 + random_below(8));
      end
      val_ready_percent = 100;
      repeat (300)
        @(posedge clk);
      if (round == 0) begin
        off_ready_percent = 0;
        wait_inputs_full("off_tready low");
        ring.read_many(all_lanes, REG_OFF_LEVEL_MAX, offset_levels);
        core_reset(4 + random_below(8));
        off_ready_percent = 100;
      end
    end
    for (int lane = 0; lane < lanes; lane++)
      if (plan_position[lane] >= heavy)
        fail($sformatf("lane %0d ran out of input before the last stall ended", lane));
    for (int lane = 0; lane < lanes; lane++)
      $display("lane %0d before the resets: VAL_LEVEL_MAX %0d OFF_LEVEL_MAX %0d", lane, value_levels[lane][7:0],
               offset_levels[lane][6:0]);
    wait_drained();
    ring.check_counters_many(all_lanes);

    for (int lane = 0; lane < lanes; lane++) begin
      val_ready_percent = 0;
      release_count[lane] = heavy + trickle;
      for (int waited = 0; (running[lane] || plan_position[lane] < release_count[lane]) && waited < 2500; waited++)
        @(posedge clk);
      repeat (100)
        @(posedge clk);
      val_ready_percent = 100;
      wait_drained();
    end
    ring.wait_cycles(20);
    ring.read_many(all_lanes, REG_IN_LEVEL_MAX, input_levels);
    ring.read_many(all_lanes, REG_VAL_LEVEL_MAX, value_levels);
    for (int lane = 0; lane < lanes; lane++)
      $display("lane %0d after the short records: IN_LEVEL_MAX %0d VAL_LEVEL_MAX %0d", lane, input_levels[lane][7:0],
               value_levels[lane][7:0]);
    ring.check_counters_many(all_lanes);
    $display("value beats %0d (%0d partial), offset beats %0d (%0d partial)", value_beats, partial_value_beats,
             offset_beats, partial_offset_beats);
  endtask

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog: the test did not finish in 2 ms");
  end

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    load_case({"tests/cases/array/", test});
    for (int lane = 0; lane < PORTS; lane++)
      checks[lane] = new(lane);

    // power-up, each reset at its minimum length
    fork
      begin
        repeat (4)
          @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // Words at the first edge after a ring reset are checked at the end of the ring and resets runs.
    ring.send_idle(8);
    ring.discover(lanes);
    $display("LANES %0d", lanes);
    all_lanes.delete();
    for (int lane = 0; lane < lanes; lane++)
      all_lanes.push_back(lane);

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "kept_bytes": test_kept_bytes();
      "kept_pair": test_kept_pair();
      "stalls": test_stalls();
      "ring": test_ring();
      "resets": test_resets();
      "starvation": test_starvation();
      "spill": test_spill();
      "delims": test_delims();
      "pressure": test_pressure();
      default: fail({"unknown test ", test});
    endcase

    for (int lane = 0; lane < lanes; lane++) begin
      checks[lane].final_check();
      $display("lane %0d: %0d batches, %0d records, %0d value bytes checked", lane, checks[lane].batches_checked,
               checks[lane].records_checked, checks[lane].bytes_checked);
    end
    if (checks[0].batches_checked == 0)
      fail("no batch was checked");
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
