// Self-checking testbench of one tok_lane partition
`timescale 1ns / 1ps

module tb_lane;
  import tok_tb_pkg::*;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  real period_ns;
  string test;
  int seed;
  longint cycle;

  logic [255:0] in_tdata;
  logic [63:0] in_tuser;
  logic in_tlast;
  logic in_tvalid;
  logic in_tready;
  logic [255:0] val_tdata;
  logic [5:0] val_tbytes;
  logic val_tend;
  logic val_tvalid;
  logic val_tready;
  logic val_flush_ok;
  logic [63:0] off_tdata;
  logic [1:0] off_tkeep;
  logic [3:0] off_tuser;
  logic off_tvalid;
  logic off_tready;
  logic ring_in_valid;
  logic ring_in_head;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_head;
  logic [15:0] ring_out_data;
  logic [8:0] scan_out;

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

  int release_count;
  int pause_beat;
  int gap_percent;
  int gap_max;
  int plan_position;
  bit running;
  int beat;
  longint accepted;

  tok_tb_source #(.LANE(0)) source (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .release_count(release_count),
    .pause_beat   (pause_beat),
    .gap_percent  (gap_percent),
    .gap_max      (gap_max),
    .plan_position(plan_position),
    .running      (running),
    .beat         (beat),
    .accepted     (accepted),
    .tdata (in_tdata),
    .tuser (in_tuser),
    .tlast (in_tlast),
    .tvalid(in_tvalid),
    .tready(in_tready)
  );

  tok_tb_ring #(.NODES(1)) ring (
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
  int flush_percent;

  initial begin
    val_tready = 1'b0;
    off_tready = 1'b0;
    val_flush_ok = 1'b0;
    val_ready_percent = 100;
    off_ready_percent = 100;
    flush_percent = 100;
    cycle = 0;
    release_count = 0;
    pause_beat = -1;
    gap_percent = 0;
    gap_max = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    val_tready <= random_below(100) < val_ready_percent;
    off_tready <= random_below(100) < off_ready_percent;
    val_flush_ok <= random_below(100) < flush_percent;
  end

  // Output monitor
  bit core_in_reset;
  bit core_reset_seen;
  bit flush_request;
  bit val_held;
  bit off_held;
  logic [255:0] val_data_held;
  logic [5:0] val_bytes_held;
  logic val_end_held;
  logic [63:0] off_data_held;
  logic [1:0] off_keep_held;
  logic [3:0] off_user_held;
  int chunk_bytes;
  int chunk_words;
  longint partial_chunks;
  longint chunks;

  initial begin
    core_in_reset = 0;
    core_reset_seen = 0;
    flush_request = 0;
    val_held = 0;
    off_held = 0;
    chunk_bytes = 0;
    chunk_words = 0;
    partial_chunks = 0;
    chunks = 0;
  end

  always @(posedge clk) begin
    // Outputs power up undefined, so they are judged only from the edge after the first one that
    // samples rst_n low.
    if (core_reset_seen) begin
      if (core_in_reset && (in_tready || val_tvalid || off_tvalid))
        fail($sformatf("in reset: in_tready %0b val_tvalid %0b off_tvalid %0b", in_tready, val_tvalid, off_tvalid));

      if (val_held && !core_in_reset
          && (!val_tvalid || val_tdata != val_data_held || val_tbytes != val_bytes_held || val_tend != val_end_held))
        fail("value word changed while val_tready was low");
      if (off_held && !core_in_reset
          && (!off_tvalid || off_tdata != off_data_held || off_tkeep != off_keep_held || off_tuser != off_user_held))
        fail("offset entry changed while off_tready was low");

      if (val_tvalid && val_tready) begin
        if (val_tbytes == 0 || val_tbytes > 32)
          fail($sformatf("val_tbytes %0d", val_tbytes));
        if (chunk_words == 1 && chunk_bytes != 32)
          fail("first word of a two-word chunk holds fewer than 32 bytes");
        if (chunk_words == 2)
          fail("chunk of more than two words");
        chunk_words++;
        chunk_bytes += val_tbytes;
        for (int i = 0; i < val_tbytes; i++)
          checks[0].add_value(val_tdata[8 * i +: 8], cycle);
        checks[0].resolve();
        if (val_tend) begin
          chunks++;
          if (chunk_bytes < 64)
            partial_chunks++;
          chunk_words = 0;
          chunk_bytes = 0;
        end
      end

      if (off_tvalid && off_tready) begin
        if (off_tkeep != 2'b01 && off_tkeep != 2'b11)
          fail($sformatf("off_tkeep %02b", off_tkeep));
        checks[0].add_offset(off_tdata[31:0], off_tuser[0], off_tuser[2], cycle);
        if (off_tkeep[1])
          checks[0].add_offset(off_tdata[63:32], off_tuser[1], off_tuser[3], cycle);
      end
    end

    val_held <= val_tvalid && !val_tready;
    val_data_held <= val_tdata;
    val_bytes_held <= val_tbytes;
    val_end_held <= val_tend;
    off_held <= off_tvalid && !off_tready;
    off_data_held <= off_tdata;
    off_keep_held <= off_tkeep;
    off_user_held <= off_tuser;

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
      checks[0].reset_flush();
      chunk_words = 0;
      chunk_bytes = 0;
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

  // Resets during the header's data word, so the ring must frame the next packets afresh.
  task automatic ring_reset_in_packet(int cycles);
    ring.send_word(1'b1, 16'h0000);
    ring.send_word(1'b0, 16'h4242);
    do
      @(posedge ring_clk);
    while (!(ring_in_valid && ring_in_head));
    @(negedge ring_clk);
    $display("ring reset in a packet at cycle %0d for %0d ring cycles", cycle, cycles);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Traffic control

  task automatic release_to(int count);
    release_count = count;
  endtask

  task automatic stop_source();
    release_count = plan_position + (running ? 1 : 0);
  endtask

  task automatic wait_source_at(int index, int limit = 20000);
    for (int waited = 0; !(!running && plan_position == index); waited++) begin
      if (waited > limit)
        fail($sformatf("source did not reach plan entry %0d (at %0d)", index, plan_position));
      @(posedge clk);
    end
  endtask

  task automatic wait_paused(int limit = 20000);
    for (int waited = 0; !(running && beat == pause_beat && !in_tvalid); waited++) begin
      if (waited > limit)
        fail("source did not reach its pause");
      @(posedge clk);
    end
  endtask

  task automatic wait_drained(int limit = 40000);
    int waited = 0;
    while (running || plan_position < release_count || !checks[0].idle()) begin
      if (waited > limit) begin
        checks[0].final_check();
        fail($sformatf("lane did not drain: source at %0d of %0d, running %0b, idle %0b", plan_position,
                       release_count, running, checks[0].idle()));
      end
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic expect_no_output(int cycles);
    int batches = checks[0].sent.size();
    repeat (cycles)
      @(posedge clk);
    if (checks[0].rx_offset.size() != 0 || checks[0].rx_value.size() != 0 || checks[0].sent.size() != batches)
      fail("a disabled lane produced results");
  endtask

  task automatic run_plan();
    for (int index = 0; index < plan_length(0); index++) begin
      logic [31:0] entry = plan_entry(0, index);
      if (entry[23:16] == ACTION_DRAIN_COMMIT) begin
        release_to(index);
        wait_drained();
        ring.commit(0, entry[31:24]);
      end
    end
    release_to(plan_length(0));
    wait_drained();
  endtask

  bit sinks_random;

  task automatic random_sinks();
    int modes[5] = '{100, 90, 50, 10, 0};
    while (sinks_random) begin
      val_ready_percent = modes[random_below(5)];
      off_ready_percent = modes[random_below(5)];
      if (val_ready_percent == 0 && off_ready_percent == 0)
        off_ready_percent = 30;
      flush_percent = modes[random_below(4)];
      repeat (val_ready_percent == 0 || off_ready_percent == 0 ? 40 : 300)
        @(posedge clk);
    end
  endtask

  // Tests

  // val_flush_ok is always high here, so no result may wait for the 256-cycle age. A record that ends
  // before an input gap, in a beat whose last bytes start a delimiter, must not wait for the next beat:
  // it gets the lane's 20 cycles of the 24-cycle latency limit, and the gaps are 40 cycles long.
  task automatic test_delims();
    localparam int LANE_LIMIT = 20;
    run_plan();
    $display("latency %0d to %0d cycles", checks[0].latency_min, checks[0].latency_max);
    if (checks[0].latency_max >= 256)
      fail($sformatf("latency %0d cycles with val_flush_ok high", checks[0].latency_max));
    $display("records before an input gap: %0d, latency up to %0d cycles", checks[0].timed_records,
             checks[0].timed_latency_max);
    if (checks[0].timed_records == 0)
      fail("no record ended before an input gap");
    if (checks[0].timed_latency_max > LANE_LIMIT)
      fail($sformatf("a record ended before an input gap took %0d cycles, above the lane's %0d",
                     checks[0].timed_latency_max, LANE_LIMIT));
  endtask

  task automatic test_commit();
    int id_part;
    int id_commit;
    int id_low;
    int id_pending;
    int id_status;
    int held;
    logic [1:0] status;
    logic [15:0] value;
    logic [15:0] level;

    // registers after power-up
    ring.check_shadow(0, -1);
    ring.expect_read(0, REG_COMMIT, 16'h0001, 16'h0000);
    ring.expect_read(0, REG_STATUS, 16'h0003, 16'h0000);
    ring.register_errors(0);
    ring.check_shadow(0, -1);
    ring.check_counters(0);

    // between batches, lane drained
    ring.commit(0, 0);
    ring.check_shadow(0, 0);
    ring.expect_read(0, REG_STATUS, 16'h0003, 16'h0001);
    release_to(3);
    wait_drained();

    // in mid-batch, with writes refused while the commit is pending
    pause_beat = 20;
    release_to(4);
    wait_paused();
    ring.commit(0, 1, 0, 1);
    id_part = ring.send(0, 1, REG_PART, 16'h5555);
    id_commit = ring.send(0, 1, REG_COMMIT, 16'h0001);
    id_low = ring.send(0, 1, REG_DELIM_LO, 16'h2121);
    id_pending = ring.send(0, 0, REG_COMMIT, 16'h0000);
    id_status = ring.send(0, 0, REG_STATUS, 16'h0000);
    ring.expect_status(id_part, STATUS_BUSY, "PART write while pending");
    ring.expect_status(id_commit, STATUS_BUSY, "COMMIT write while pending");
    ring.expect_status(id_low, STATUS_BUSY, "DELIM_LO write while pending");
    ring.result(id_pending, status, value);
    if (status != STATUS_DONE || value[0] != 1'b1)
      fail($sformatf("COMMIT read while pending: status %02b value %04x", status, value));
    ring.result(id_status, status, value);
    if (status != STATUS_DONE || value[1:0] != 2'b11)
      fail($sformatf("STATUS read while pending: status %02b value %04x", status, value));
    ring.check_shadow(0, 1);
    pause_beat = -1;
    ring.finish_commit(0);

    // at a batch boundary, traffic running on
    release_to(6);
    wait_source_at(6);
    ring.commit(0, 2, 0);
    release_to(9);
    ring.finish_commit(0);
    wait_drained();

    // disabled in mid-batch: later batches wait in the input FIFO
    pause_beat = 10;
    release_to(10);
    wait_paused();
    ring.commit(0, 3, 0, 1);
    pause_beat = -1;
    ring.finish_commit(0);
    release_to(12);
    wait_source_at(12);
    for (int waited = 0; checks[0].sent.size() > 2; waited++) begin
      if (waited > 5000)
        fail("batch 9 did not complete before the lane was disabled");
      @(posedge clk);
    end
    expect_no_output(300);
    ring.expect_disabled(0);
    ring.commit(0, 6);
    wait_drained();

    // invalid sets disable the lane, a valid one is adopted at once
    ring.commit(0, 4);
    ring.expect_disabled(0);
    ring.commit(0, 5);
    ring.expect_disabled(0);
    release_to(13);
    wait_source_at(13);
    expect_no_output(200);
    ring.commit(0, 7);
    wait_drained();
    release_to(24);
    wait_drained();

    // a disabled lane takes beats until its input FIFO is full
    ring.commit(0, 3);
    ring.expect_disabled(0);
    release_to(25);
    held = 0;
    for (int waited = 0; held < 64; waited++) begin
      held = in_tready ? 0 : held + 1;
      if (waited > 5000)
        fail("in_tready of a disabled lane never fell");
      @(posedge clk);
    end
    if (!running)
      fail("the disabled lane took the whole fill batch");
    ring.wait_cycles(20);
    ring.read(0, REG_IN_LEVEL_MAX, level);
    $display("disabled lane took %0d beats, IN_LEVEL_MAX %0d", beat, level[7:0]);
    if (level[7:0] > beat || level[7:0] + 8 < beat)
      fail($sformatf("IN_LEVEL_MAX %0d after %0d beats were taken", level[7:0], beat));
    ring.commit(0, 1);
    wait_drained();

    release_to(plan_length(0));
    wait_drained();
    ring.check_counters(0);
  endtask

  task automatic test_stalls();
    ring.commit(0, 0);
    gap_percent = 15;
    gap_max = 6;
    sinks_random = 1;
    fork
      random_sinks();
    join_none
    release_to(45);
    wait_source_at(45);
    ring.commit(0, 1, 0);
    release_to(plan_length(0));
    ring.finish_commit(0);
    for (int waited = 0; plan_position < plan_length(0) - 5; waited++)
      @(posedge clk);

    // partial chunks must still leave by age alone
    sinks_random = 0;
    repeat (400)
      @(posedge clk);
    val_ready_percent = 100;
    off_ready_percent = 100;
    flush_percent = 0;
    wait_drained();
    $display("chunks %0d, partial %0d", chunks, partial_chunks);
  endtask

  task automatic test_reset_core();
    logic [15:0] value;
    ring.commit(0, 0);
    gap_percent = 10;
    gap_max = 4;
    release_to(plan_length(0));
    for (int iteration = 0; iteration < 6; iteration++) begin
      repeat (200 + random_below(600))
        @(posedge clk);
      if (iteration == 3) begin
        pause_beat = 1;
        wait_paused();
        ring.commit(0, 1, 0, 1);
        pause_beat = -1;
      end
      fork
        core_reset(iteration % 2 ? 4 + random_below(12) : 4);
        begin
          ring.wait_cycles(1);
          ring.expect_read(0, REG_PART, 16'hFFFF, config_register(iteration >= 3 ? 1 : 0, REG_PART));
        end
      join
      if (iteration == 3)
        ring.finish_commit(0);
    end
    repeat (300)
      @(posedge clk);
    stop_source();
    wait_drained();
    ring.check_counters(0);
  endtask

  task automatic test_reset_ring();
    int configs[4] = '{0, 2, 4, 5};
    ring.commit(0, configs[0]);
    release_to(plan_length(0));
    for (int iteration = 1; iteration < 4; iteration++) begin
      repeat (300 + random_below(400))
        @(posedge clk);
      if (iteration == 2)
        ring_reset_in_packet(4);
      else if (iteration == 1)
        ring_reset(4);
      else
        fork
          ring_reset(6 + random_below(4));
          begin
            ring.wait_cycles(2);
            ring.send_in_reset = 1;
            void'(ring.send(0, 1, REG_PART, 16'h0777));
            ring.wait_cycles(3);
            ring.send_in_reset = 0;
          end
        join
      ring.check_shadow(0, -1);
      ring.expect_read(0, REG_COMMIT, 16'h0001, 16'h0000);
      ring.expect_disabled(0);
      repeat (100)
        @(posedge clk);
      ring.commit(0, configs[iteration]);
    end
    repeat (300)
      @(posedge clk);
    stop_source();
    wait_drained();
    ring.check_counters(0);
  endtask

  // Both resets, in the order given by the case, with the source stopped so that the lane must come out empty.
  task automatic both_resets(int order);
    stop_source();
    case (order)
      0:
        fork
          core_reset(4);
          ring_reset(4);
        join
      1:
        fork
          ring_reset(4);
          begin
            repeat (10)
              @(negedge clk);
            core_reset(4);
          end
        join
      2:
        fork
          core_reset(100);
          begin
            repeat (3)
              @(negedge ring_clk);
            ring_reset(12);
          end
        join
      default: begin
        ring_reset(4);
        core_reset(4);
      end
    endcase
  endtask

  task automatic check_empty_disabled();
    ring.check_shadow(0, -1);
    ring.expect_read(0, REG_COMMIT, 16'h0001, 16'h0000);
    ring.expect_disabled(0);
    expect_no_output(200);
    ring.check_counters(0);
  endtask

  task automatic test_reset_both();
    ring.commit(0, 0);
    release_to(plan_length(0));
    for (int order = 0; order < 4; order++) begin
      repeat (300 + random_below(300))
        @(posedge clk);
      both_resets(order);
      check_empty_disabled();
      release_to(plan_position + 3);
      ring.commit(0, order + 1);
      release_to(plan_length(0));
    end
    repeat (300)
      @(posedge clk);
    stop_source();
    wait_drained();
  endtask

  task automatic test_reset_handshake();
    int id;
    int next = 0;
    ring.commit(0, 0);

    // ring reset in each ring cycle of the commit
    for (int offset = 0; offset < 16; offset++) begin
      for (int register = 0; register < 5; register++)
        void'(ring.send(0, 1, register, config_register(1 + offset % 3, register)));
      checks[0].commit_issued(1 + offset % 3);
      id = ring.send(0, 1, REG_COMMIT, 16'h0001);
      do
        @(posedge ring_clk);
      while (!(ring_in_valid && ring_in_head && ring.driven_id == 16'(id)));
      repeat (offset)
        @(posedge ring_clk);
      ring_reset(4);
      ring.expect_read(0, REG_COMMIT, 16'h0001, 16'h0000);
      ring.check_shadow(0, -1);
      ring.expect_disabled(0);
      ring.commit(0, 4 + offset % 2);
      release_to(++next);
      wait_drained();
    end

    // core reset in each clk cycle of the commit
    for (int offset = 0; offset < 100; offset += 2) begin
      for (int register = 0; register < 5; register++)
        void'(ring.send(0, 1, register, config_register(offset % 5, register)));
      checks[0].commit_issued(offset % 5);
      id = ring.send(0, 1, REG_COMMIT, 16'h0001);
      do
        @(posedge ring_clk);
      while (!(ring_in_valid && ring_in_head && ring.driven_id == 16'(id)));
      repeat (offset)
        @(posedge clk);
      core_reset(4);
      ring.finish_commit(0);
      release_to(++next);
      wait_drained();
    end
    ring.check_counters(0);
  endtask

  task automatic test_reset_random();
    check_empty_disabled();
    ring.commit(0, 0);
    release_to(plan_length(0));
    repeat (500)
      @(posedge clk);
    both_resets(0);
    check_empty_disabled();
    ring.commit(0, 3);
    release_to(plan_position + 20);
    wait_drained();
  endtask

  // With val_flush_ok low, a partial chunk leaves by age alone: not before its oldest byte has waited 256
  // cycles, and at most 20 cycles of pipeline later (the latency limit of 24 less its 4-cycle flush).
  // Then the value FIFO is filled with val_tready low, first chunk by chunk and then to the top.
  task automatic test_aging();
    localparam int AGE = 256;
    localparam int PIPELINE = 20;
    int age_batches = case_param(0);
    int chunk_batches = case_param(1);
    logic [15:0] levels[$];
    logic [15:0] level;
    int held;

    ring.commit(0, 0);
    flush_percent = 0;
    for (int index = 1; index <= age_batches; index++) begin
      release_to(index);
      wait_drained();
    end
    $display("partial chunks by age: latency %0d to %0d cycles", checks[0].latency_min, checks[0].latency_max);
    if (checks[0].latency_min < AGE || checks[0].latency_max > AGE + PIPELINE)
      fail($sformatf("partial chunk latency %0d to %0d cycles with val_flush_ok low, expected %0d to %0d",
                     checks[0].latency_min, checks[0].latency_max, AGE, AGE + PIPELINE));

    // whole chunks: once the registers behind the RAMs are full, each adds two words to VAL_LEVEL_MAX
    val_ready_percent = 0;
    for (int index = 1; index <= chunk_batches; index++) begin
      release_to(age_batches + index);
      wait_source_at(age_batches + index);
      repeat (60)
        @(posedge clk);
      ring.wait_cycles(20);
      ring.read(0, REG_VAL_LEVEL_MAX, level);
      levels.push_back(level);
    end
    foreach (levels[i])
      $write("%0d ", levels[i]);
    $display("= VAL_LEVEL_MAX after each chunk");
    for (int i = 1; i < levels.size(); i++)
      if (levels[i] < levels[i - 1] || levels[i] > levels[i - 1] + 2
          || i >= levels.size() - 8 && levels[i] != levels[i - 1] + 2)
        fail($sformatf("VAL_LEVEL_MAX went from %0d to %0d with one more chunk held", levels[i - 1], levels[i]));

    // those chunks leave whole, two words each, since val_flush_ok is still low
    held = partial_chunks;
    val_ready_percent = 100;
    wait_drained();
    if (partial_chunks != held)
      fail($sformatf("%0d partial chunks from batches of whole chunks", partial_chunks - held));
    val_ready_percent = 0;

    // mixed chunk sizes until the input stalls, then drain
    flush_percent = 100;
    release_to(plan_length(0));
    held = 0;
    for (int waited = 0; held < 300; waited++) begin
      held = in_tready ? 0 : held + 1;
      if (waited > 20000 || !running && plan_position == plan_length(0))
        fail("the lane's FIFOs never filled with val_tready low");
      @(posedge clk);
    end
    ring.wait_cycles(20);
    ring.read(0, REG_VAL_LEVEL_MAX, level);
    $display("VAL_LEVEL_MAX %0d with the input stalled", level[7:0]);
    val_ready_percent = 100;
    wait_drained();
    ring.check_counters(0);
  endtask

  // Over 65,536 beats at full rate, outputs always ready, so both counters carry into their high halves.
  task automatic test_counters();
    localparam int WINDOW = 20000;
    longint start;
    real rate;
    ring.commit(0, 0);
    release_to(plan_length(0));

    // Stopping the offsets first fills the input FIFO, so the measured beats all pass through its RAMs.
    off_ready_percent = 0;
    repeat (400)
      @(posedge clk);
    if (in_tready)
      fail("the input FIFO did not fill with off_tready low");
    off_ready_percent = 100;
    repeat (1000)
      @(posedge clk);
    start = accepted;
    repeat (WINDOW)
      @(posedge clk);
    rate = real'(accepted - start) / WINDOW;
    $display("FIGURE lane_beats_per_cycle %0.3f", rate);
    if (rate < 0.98)
      fail($sformatf("the lane took %0.3f beats per cycle with its outputs ready", rate));
    wait_drained(100000);
    if (checks[0].beats_since_reset < 65536 || checks[0].records_since_reset < 65536)
      fail("the counters run did not pass 65,536 beats and records");
    ring.check_counters(0);
  endtask

  // Four NULL records and one 156-byte record, repeated, put five record ends into one beat in most
  // alignments. The end queue must absorb them, so the lane keeps taking a beat per cycle.
  task automatic test_null_runs();
    int window = case_param(0);
    longint start;
    real rate;
    ring.commit(0, 0);
    release_to(plan_length(0));
    repeat (100)
      @(posedge clk);
    start = accepted;
    repeat (window)
      @(posedge clk);
    if (plan_position >= plan_length(0))
      fail("the source ran out inside the measured window");
    rate = real'(accepted - start) / window;
    $display("lane took %0.3f beats per cycle with runs of NULL records", rate);
    if (rate < 0.98)
      fail($sformatf("the lane took %0.3f beats per cycle with runs of NULL records", rate));
    wait_drained();
    ring.check_counters(0);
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
      test = "delims";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    load_case({"tests/cases/lane/", test});
    checks[0] = new(0);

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

    case (test)
      "delims": test_delims();
      "commit": test_commit();
      "stalls": test_stalls();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "reset_handshake": test_reset_handshake();
      "reset_random": test_reset_random();
      "aging": test_aging();
      "counters": test_counters();
      "null_runs": test_null_runs();
      default: fail({"unknown test ", test});
    endcase

    checks[0].final_check();
    $display("lane 0: %0d batches, %0d records, %0d value bytes checked", checks[0].batches_checked,
             checks[0].records_checked, checks[0].bytes_checked);
    if (checks[0].batches_checked == 0)
      fail("no batch was checked");
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
