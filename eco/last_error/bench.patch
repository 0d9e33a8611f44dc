--- a/tb/tok_tb_common.sv
+++ b/tb/tok_tb_common.sv
@@ -32,6 +32,12 @@
   localparam int REG_VAL_LEVEL_MAX = 13;
   localparam int REG_OFF_LEVEL_MAX = 14;
 
+  localparam int STATUS_LAST_ERROR = 2;
+
+  // statistics copy: refresh period and the most ring cycles a read may lag the clk side
+  localparam int REFRESH_CYCLES = 6;
+  localparam int COPY_AGE = 9;
+
   localparam logic [1:0] STATUS_DONE = 2'b01;
   localparam logic [1:0] STATUS_BUSY = 2'b10;
   localparam logic [1:0] STATUS_ERROR = 2'b11;
@@ -49,6 +55,13 @@
 
   int error_count = 0;
   bit latency_trace = $test$plusargs("latency_trace");
+  bit last_error_trace = $test$plusargs("last_error_trace");
+
+  // Between the pins and a lane: the beats that the top's input stage may hold, and the registers on each
+  // reset. Both stay 0 at the lane's own ports.
+  int stage_entries = 0;
+  int reset_registers = 0;
+  real clk_period = 1.176;
 
   function automatic void fail(string message);
     error_count++;
@@ -121,6 +134,165 @@
     return limit <= 1 ? 0 : int'(random_word() % limit);
   endfunction
 
+  // One-beat batches made by a run
+
+  // queued ahead of each lane's plan
+  int extra_batches [MAX_LANES][$];
+
+  // result of one record under one set
+  function automatic void split_part(byte unsigned text[$], int configuration, ref byte unsigned kept[$]);
+    logic [15:0] low = config_register(configuration, REG_DELIM_LO);
+    logic [15:0] high = config_register(configuration, REG_DELIM_HI);
+    byte unsigned delimiter[4] = '{low[7:0], low[15:8], high[7:0], high[15:8]};
+    int width = int'(config_register(configuration, REG_DELIM_LEN) & 16'h7);
+    int part = int'(config_register(configuration, REG_PART));
+    int field = 1;
+    int start = 0;
+    int position = 0;
+    kept.delete();
+    while (position + width <= text.size()) begin
+      bit match = 1;
+      for (int i = 0; i < width; i++)
+        if (text[position + i] != delimiter[i])
+          match = 0;
+      if (match) begin
+        if (field == part) begin
+          for (int i = start; i < position; i++)
+            kept.push_back(text[i]);
+          return;
+        end
+        field++;
+        position += width;
+        start = position;
+      end else begin
+        position++;
+      end
+    end
+    if (field == part)
+      for (int i = start; i < text.size(); i++)
+        kept.push_back(text[i]);
+  endfunction
+
+  // beats as a batch of their own, with its results under every set
+  function automatic int add_batch(logic [255:0] data[$], logic [63:0] user[$]);
+    int first = int'(meta_table[0]);
+    int batch = int'(meta_table[1]);
+    int count = data.size();
+    bit empty = user[count - 1][31:0] == 0;
+    if (first + count > MAX_BEATS || batch >= MAX_BATCHES
+        || meta_table[3] + 32 * count * config_count() > MAX_RECORDS
+        || meta_table[4] + 32 * count * config_count() > MAX_VALUES)
+      fail("no room for another batch in the bench's tables");
+    if (empty && count > 1)
+      fail("the bench made a batch that ends in a tlast beat without a terminator");
+    for (int b = 0; b < count; b++)
+      beat_table[first + b] = {8'd0, 7'd0, 1'(b == count - 1), user[b], data[b]};
+    batch_table[batch] = {13'd0, 3'(empty ? FLAG_EMPTY : 0), 16'(count), 32'(first)};
+    meta_table[0] += count;
+    meta_table[1]++;
+
+    for (int configuration = 0; configuration < config_count(); configuration++) begin
+      int record_start = int'(meta_table[3]);
+      int value_start = int'(meta_table[4]);
+      int values = 0;
+      byte unsigned text[$];
+      if (config_valid(configuration) && !empty)
+        for (int b = 0; b < count; b++)
+          for (int i = 0; i < 32; i++) begin
+            bit last_end = b == count - 1 && (user[b][31:0] >> (i + 1)) == 0;
+            if (b == count - 1 && (user[b][31:0] >> i) == 0)
+              break;
+            if (!user[b][i]) begin
+              text.push_back(data[b][8 * i +: 8]);
+              continue;
+            end
+            if (user[b][32 + i] && text.size() > 0)
+              fail("the bench made a NULL record with string bytes");
+            if (!user[b][32 + i]) begin
+              byte unsigned kept[$];
+              split_part(text, configuration, kept);
+              foreach (kept[k])
+                value_table[meta_table[4]++] = kept[k];
+              values += kept.size();
+            end
+            record_table[meta_table[3]++] = {16'(b), 14'd0, last_end, user[b][32 + i], 32'(values)};
+            text.delete();
+          end
+      expect_table[batch * config_count() + configuration] =
+          {32'(values), 32'(value_start), 32'(int'(meta_table[3]) - record_start), 32'(record_start)};
+    end
+    return batch;
+  endfunction
+
+  function automatic int add_beat(logic [255:0] data, logic [63:0] user);
+    logic [255:0] beats[$] = '{data};
+    logic [63:0] users[$] = '{user};
+    return add_batch(beats, users);
+  endfunction
+
+  function automatic logic [7:0] random_byte();
+    byte unsigned alphabet[8] = '{"a", "b", ",", ";", ":", "|", 8'h00, 8'hFF};
+    return alphabet[random_below(8)];
+  endfunction
+
+  // no terminator, all padding
+  function automatic int error_beat();
+    logic [255:0] data;
+    for (int i = 0; i < 32; i++)
+      data[8 * i +: 8] = random_byte();
+    return add_beat(data, {32'(random_word()), 32'd0});
+  endfunction
+
+  // one terminator, padding behind it
+  function automatic int single_end_beat(int position);
+    logic [255:0] data;
+    logic [31:0] nulls = random_word();
+    for (int i = 0; i < 32; i++)
+      data[8 * i +: 8] = random_byte();
+    if (position > 0)
+      nulls[position] = 1'b0;
+    return add_beat(data, {nulls, 32'd1 << position});
+  endfunction
+
+  // One to four records, then padding. A record may be NULL only where it has no string bytes.
+  function automatic int record_beat();
+    logic [255:0] data;
+    logic [31:0] ends = 0;
+    logic [31:0] nulls = random_word();
+    for (int i = 0; i < 32; i++)
+      data[8 * i +: 8] = random_byte();
+    for (int count = 1 + random_below(4); count > 0; count--)
+      ends[random_below(32)] = 1'b1;
+    for (int i = 0; i < 32; i++)
+      if (ends[i] && nulls[i] && i > 0 && !ends[i - 1])
+        nulls[i] = 1'b0;
+    return add_beat(data, {nulls, ends});
+  endfunction
+
+  // A record over two or three beats: only the last beat holds terminators.
+  function automatic int long_record_batch();
+    logic [255:0] data[$];
+    logic [63:0] user[$];
+    logic [31:0] ends = 0;
+    logic [31:0] nulls = random_word();
+    int count = 2 + random_below(2);
+    for (int b = 0; b < count; b++) begin
+      logic [255:0] bytes;
+      for (int i = 0; i < 32; i++)
+        bytes[8 * i +: 8] = random_byte();
+      data.push_back(bytes);
+    end
+    for (int b = 0; b < count - 1; b++)
+      user.push_back({32'(random_word()), 32'd0});
+    for (int terminators = 1 + random_below(2); terminators > 0; terminators--)
+      ends[random_below(32)] = 1'b1;
+    for (int i = 0; i < 32; i++)
+      if (ends[i] && !(i > 0 && ends[i - 1]))
+        nulls[i] = 1'b0;
+    user.push_back({nulls, ends});
+    return add_batch(data, user);
+  endfunction
+
   // Scoreboard of one lane
 
   class SentBatch;
@@ -161,12 +333,26 @@
     longint timed_latency_max;
     int timed_records;
 
+    // LAST_ERROR changes on the clk side, each with the window in which it takes effect
+    realtime error_from[$];
+    realtime error_to[$];
+    bit error_value[$];
+    bit error_now;
+    int error_held;
+    int error_ready_edges;
+    int error_reads;
+    int error_stale_reads;
+    real error_age_max;
+    int error_reset_reads;
+    real error_reset_age_max;
+
     function new(int lane);
       this.lane = lane;
       floor = 0;
       next_floor = -1;
       last_position = -1;
       latency_min = -1;
+      error_held = -1;
     endfunction
 
     function int issued();
@@ -399,6 +585,100 @@
       end
     endfunction
 
+    // LAST_ERROR
+
+    function void add_error_change(bit value, realtime from, realtime to);
+      error_from.push_back(from);
+      error_to.push_back(to);
+      error_value.push_back(value);
+      error_now = value;
+    endfunction
+
+    // A tlast beat without a terminator taken at the pins. Behind the top's input stage the lane may take it
+    // much later, so the change stays open until the pins have seen enough ready cycles to empty the stage.
+    function void error_beat_taken(realtime now);
+      if (error_now)
+        return;
+      if (stage_entries == 0) begin
+        add_error_change(1, now + clk_period, now + clk_period);
+      end else begin
+        add_error_change(1, now + clk_period, now + 1.0e12);
+        error_held = error_from.size() - 1;
+        error_ready_edges = 0;
+      end
+    endfunction
+
+    function void input_ready(realtime now);
+      if (error_held < 0 || now <= error_from[error_held] - clk_period)
+        return;
+      error_ready_edges++;
+      if (error_ready_edges > stage_entries) begin
+        error_to[error_held] = now + clk_period;
+        error_held = -1;
+      end
+    endfunction
+
+    // the first clk edge that samples rst_n low at the pins
+    function void error_cleared(realtime now);
+      realtime done = now + (reset_registers == 0 ? 0 : reset_registers + 1) * clk_period;
+      foreach (error_to[i])
+        if (error_to[i] > done)
+          error_to[i] = done;
+      error_held = -1;
+      if (error_now)
+        add_error_change(0, now, done);
+    endfunction
+
+    // the latest instant, no later than at, at which the clk side may have held value; -1 if none
+    function realtime error_last_held(bit value, realtime at);
+      bit current = 0;
+      realtime latest = value == 0 ? at : -1;
+      foreach (error_from[i]) begin
+        if (error_from[i] > at)
+          break;
+        if (error_value[i] != current) begin
+          if (current == value)
+            latest = error_to[i] < at ? error_to[i] : at;
+          current = error_value[i];
+        end
+      end
+      return current == value ? at : latest;
+    endfunction
+
+    // LAST_ERROR must be a value that the clk side held at some instant between from and node_edge. Reads that
+    // may still see a value from before a ring reset keep an age figure of their own.
+    function void check_error_read(bit value, realtime node_edge, realtime from, bit after_ring_reset,
+                                   realtime ring_period);
+      realtime held = error_last_held(value, node_edge);
+      real age = (node_edge - held) / ring_period;
+      if (last_error_trace)
+        $display("lane %0d STATUS read at %0.3f ns: LAST_ERROR %0b, %0.2f ring cycles old%s", lane, node_edge, value,
+                 age, after_ring_reset ? " after a ring reset" : "");
+      if (held < from)
+        fail($sformatf("lane %0d STATUS read at %0.3f ns: LAST_ERROR %0b, which the clk side did not hold from %0.3f ns on",
+                       lane, node_edge, value, from));
+      if (after_ring_reset) begin
+        error_reset_reads++;
+        if (age > error_reset_age_max)
+          error_reset_age_max = age;
+      end else begin
+        error_reads++;
+        if (held < node_edge)
+          error_stale_reads++;
+        if (age > error_age_max)
+          error_age_max = age;
+      end
+    endfunction
+
+    function void error_summary();
+      if (error_reads == 0 && error_reset_reads == 0)
+        return;
+      $display("lane %0d: %0d STATUS reads checked for LAST_ERROR, %0d of them older than the clk side, the oldest by %0.2f ring cycles",
+               lane, error_reads, error_stale_reads, error_age_max);
+      $display("lane %0d: %0d more in the %0d ring cycles after a ring reset, the oldest by %0.2f", lane,
+               error_reset_reads, COPY_AGE, error_reset_age_max);
+    endfunction
+
     // Results received before a core reset must start the expected sequence; the rest is lost.
     function void reset_flush();
       int offset_index = 0;
@@ -503,6 +783,7 @@
   int beats;
   int first;
   int wait_cycles;
+  bit extra;
 
   initial begin
     tdata = '0;
@@ -517,6 +798,7 @@
     beats = 0;
     first = 0;
     wait_cycles = 0;
+    extra = 0;
   end
 
   function automatic int gap_before(int index);
@@ -536,10 +818,13 @@
         checks[LANE].batch_started(batch, cycle);
       else
         checks[LANE].beat_accepted(cycle);
+      if (rst_n && tlast && tuser[31:0] == 0)
+        checks[LANE].error_beat_taken($realtime);
       beat++;
       if (beat == beats) begin
         running = 0;
-        plan_position++;
+        if (!extra)
+          plan_position++;
       end
     end
 
@@ -547,12 +832,15 @@
     if (!rst_n) begin
       if (running) begin
         running = 0;
-        plan_position++;
+        if (!extra)
+          plan_position++;
       end
       tvalid <= 1'b0;
     end else begin
-      if (!running && plan_position < release_count && plan_position < plan_length(LANE)) begin
-        batch = plan_entry(LANE, plan_position) & 16'hFFFF;
+      if (!running && (extra_batches[LANE].size() > 0
+                       || plan_position < release_count && plan_position < plan_length(LANE))) begin
+        extra = extra_batches[LANE].size() > 0;
+        batch = extra ? extra_batches[LANE].pop_front() : plan_entry(LANE, plan_position) & 16'hFFFF;
         first = batch_table[batch][31:0];
         beats = batch_table[batch][47:32];
         beat = 0;
@@ -642,6 +930,17 @@
   bit dropped_of [0:MAX_REQUESTS-1];
   logic [1:0] status_of [0:MAX_REQUESTS-1];
   logic [15:0] data_of [0:MAX_REQUESTS-1];
+  int hop_of [0:MAX_REQUESTS-1];
+  int register_of [0:MAX_REQUESTS-1];
+  realtime data_edge_of [0:MAX_REQUESTS-1];
+
+  // ring resets at the pins
+  realtime ring_period;
+  realtime previous_edge;
+  realtime reset_start;
+  realtime reset_end;
+  realtime first_reset_end;
+  longint reset_end_cycle;
 
   initial begin
     in_valid = 1'b0;
@@ -659,6 +958,12 @@
     previous_kind = '0;
     previous_write = 0;
     answered_status = '0;
+    ring_period = 10.0;
+    previous_edge = 0;
+    reset_start = 0;
+    reset_end = 0;
+    first_reset_end = -1;
+    reset_end_cycle = 0;
     for (int i = 0; i < MAX_REQUESTS; i++) begin
       done_of[i] = 0;
       dropped_of[i] = 0;
@@ -692,6 +997,9 @@
   // Monitor
   always @(posedge ring_clk) begin
     ring_cycle++;
+    if (ring_cycle > 2)
+      ring_period = $realtime - previous_edge;
+    previous_edge = $realtime;
     if (trace && (in_valid || out_valid || !ring_rst_n))
       $display("ring %0d: rst_n %0b in %0b%0b %04x out %0b%0b %04x", ring_cycle, ring_rst_n, in_valid, in_head, in_data,
                out_valid, out_head, out_data);
@@ -715,8 +1023,10 @@
 
     if (!ring_rst_n) begin
       reset_seen = 1;
-      if (!in_reset)
+      if (!in_reset) begin
         drop_in_flight();
+        reset_start = $realtime;
+      end
       if (in_valid && driven_id != 0)
         mark_dropped(driven_id);
       in_reset = 1;
@@ -725,6 +1035,10 @@
       if (in_reset) begin
         in_reset = 0;
         previous_header = 0;
+        reset_end = $realtime;
+        reset_end_cycle = ring_cycle;
+        if (first_reset_end < 0)
+          first_reset_end = $realtime;
       end
       if (learning) begin
         if (in_valid && in_head)
@@ -792,6 +1106,8 @@
 
   function automatic void predict();
     expect_t entry;
+    if (in_valid && !in_head && driven_id != 0)
+      data_edge_of[driven_id] = $realtime;
     entry.edge_index = ring_cycle + nodes;
     entry.id = driven_id;
     entry.head = in_head;
@@ -859,10 +1175,32 @@
       if (entry.id != 0) begin
         data_of[entry.id] = out_data;
         done_of[entry.id] = 1;
+        if (replaced && answered_status == STATUS_DONE && register_of[entry.id] == REG_STATUS)
+          check_last_error(entry.id, out_data);
       end
     end
   endfunction
 
+  // LAST_ERROR in a STATUS read. The lane's node sends the data word on hop edges after the ring's first
+  // node took it. The copy is undefined until the first refresh after power-up, and for COPY_AGE cycles
+  // after a ring reset it may still hold a value from before that reset.
+  function automatic void check_last_error(logic [15:0] id, logic [15:0] data);
+    int hop = hop_of[id];
+    realtime lag = reset_registers * ring_period;
+    realtime window = COPY_AGE * ring_period;
+    realtime node_edge = data_edge_of[id] + hop * ring_period;
+    realtime from = node_edge - window;
+    bit after_ring_reset = node_edge <= reset_end + lag + window;
+    if (hop >= nodes || nodes > 1 && hop == 0)
+      return;
+    if (node_edge <= first_reset_end + lag + window)
+      return;
+    if (after_ring_reset)
+      from = reset_start + lag - window;
+    checks[nodes == 1 ? 0 : hop - 1].check_error_read(data[STATUS_LAST_ERROR], node_edge, from, after_ring_reset,
+                                                      ring_period);
+  endfunction
+
   // Requests
 
   function automatic int lane_hop(int lane);
@@ -877,6 +1215,8 @@
     if (next_id >= MAX_REQUESTS)
       fail("ring agent ran out of request slots");
     header = '{1'b1, 1'b1, {4'(hop), write, 2'b00, reserved, 4'(register)}, 16'(id)};
+    hop_of[id] = hop;
+    register_of[id] = write ? -1 : register;
     word = '{1'b1, 1'b0, data, 16'(id)};
     queue.push_back(header);
     queue.push_back(word);
@@ -897,6 +1237,40 @@
       @(posedge ring_clk);
   endtask
 
+  // back-to-back STATUS reads, lanes in turn
+  function automatic int status_reads(int lanes[$], int rounds);
+    int id = 0;
+    repeat (rounds)
+      foreach (lanes[i])
+        id = send(lane_hop(lanes[i]), 0, REG_STATUS, 16'h0);
+    return id;
+  endfunction
+
+  // answered or dropped by a ring reset
+  task automatic settle(int id);
+    for (int guard = 0; !done_of[id]; guard++) begin
+      if (guard > 4000)
+        fail($sformatf("ring request %0d never completed", id));
+      @(posedge ring_clk);
+    end
+  endtask
+
+  // The statistics refresh starts at the end of each ring reset and repeats every REFRESH_CYCLES.
+  task automatic align_to_refresh();
+    do
+      @(posedge ring_clk);
+    while ((ring_cycle - reset_end_cycle) % REFRESH_CYCLES != 0);
+  endtask
+
+  // Once the clk side has held its value for COPY_AGE ring cycles, the read must show it.
+  task automatic expect_last_error(int lane, bit value, string what);
+    logic [15:0] data;
+    wait_cycles(COPY_AGE + 1);
+    read(lane, REG_STATUS, data);
+    if (data[STATUS_LAST_ERROR] !== value)
+      fail($sformatf("lane %0d %s: LAST_ERROR reads %0b, expected %0b", lane, what, data[STATUS_LAST_ERROR], value));
+  endtask
+
   task automatic result(int id, output logic [1:0] status, output logic [15:0] data);
     int guard = 0;
     while (!done_of[id]) begin
--- a/tb/tb_lane.sv
+++ b/tb/tb_lane.sv
@@ -10,6 +10,7 @@
   logic ring_rst_n;
   real period_ns;
   string test;
+  string case_name;
   int seed;
   longint cycle;
 
@@ -114,6 +115,7 @@
     clk = 1'b0;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.176;
+    clk_period = period_ns;
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
@@ -231,8 +233,10 @@
     off_keep_held <= off_tkeep;
     off_user_held <= off_tuser;
 
-    if (!rst_n && !core_in_reset)
+    if (!rst_n && !core_in_reset) begin
       flush_request <= 1;
+      checks[0].error_cleared($realtime);
+    end
     if (!rst_n)
       core_reset_seen <= 1;
     core_in_reset <= !rst_n;
@@ -311,7 +315,7 @@
 
   task automatic wait_drained(int limit = 40000);
     int waited = 0;
-    while (running || plan_position < release_count || !checks[0].idle()) begin
+    while (running || plan_position < release_count || extra_batches[0].size() > 0 || !checks[0].idle()) begin
       if (waited > limit) begin
         checks[0].final_check();
         fail($sformatf("lane did not drain: source at %0d of %0d, running %0b, idle %0b", plan_position,
@@ -826,6 +830,156 @@
     ring.check_counters(0);
   endtask
 
+  // LAST_ERROR
+
+  int status_lanes[$] = '{0};
+
+  task automatic wait_extra_sent(int limit = 20000);
+    for (int waited = 0; extra_batches[0].size() > 0 || running; waited++) begin
+      if (waited > limit)
+        fail("the source did not send its extra beats");
+      @(posedge clk);
+    end
+    repeat (4)
+      @(posedge clk);
+  endtask
+
+  task automatic send_error_beat();
+    extra_batches[0].push_back(error_beat());
+    wait_extra_sent();
+  endtask
+
+  // Every STATUS read in this run is also checked against the copy's age bound as it returns. Reads run back
+  // to back across each reset, so one always comes in the first ring cycle after the reset ends.
+  task automatic test_last_error();
+    int enabled = -1;
+    int disabled = -1;
+    int id;
+    int steps = int'($ceil(REFRESH_CYCLES * ring.ring_period / clk_period));
+
+    for (int configuration = 0; configuration < config_count(); configuration++)
+      if (config_valid(configuration) && enabled < 0)
+        enabled = configuration;
+      else if (!config_valid(configuration) && disabled < 0)
+        disabled = configuration;
+    if (enabled < 0 || disabled < 0)
+      fail("the case has no enabled or no disabled set");
+
+    // power-up, both resets at their minimum length
+    id = ring.status_reads(status_lanes, 12);
+    ring.settle(id);
+    ring.expect_last_error(0, 0, "after power-up");
+
+    // enabled lane
+    ring.commit(0, enabled);
+    extra_batches[0].push_back(record_beat());
+    id = ring.status_reads(status_lanes, 16);
+    send_error_beat();
+    extra_batches[0].push_back(record_beat());
+    ring.settle(id);
+    ring.expect_last_error(0, 1, "after a tlast beat without a terminator");
+    wait_drained();
+
+    // ring reset alone
+    id = ring.status_reads(status_lanes, 6);
+    ring.wait_cycles(3);
+    ring_reset(4);
+    id = ring.status_reads(status_lanes, 12);
+    ring.settle(id);
+    ring.expect_last_error(0, 1, "after a ring reset alone");
+    ring.expect_disabled(0);
+
+    // both resets together at their minimum length
+    id = ring.status_reads(status_lanes, 6);
+    ring.wait_cycles(2);
+    fork
+      core_reset(4);
+      ring_reset(4);
+    join
+    id = ring.status_reads(status_lanes, 12);
+    ring.settle(id);
+    ring.expect_last_error(0, 0, "after both resets");
+
+    // disabled lane: the beats wait in its input FIFO
+    ring.commit(0, disabled);
+    ring.expect_disabled(0);
+    for (int i = 0; i < 3; i++)
+      extra_batches[0].push_back(record_beat());
+    send_error_beat();
+    extra_batches[0].push_back(record_beat());
+    wait_extra_sent();
+    ring.expect_last_error(0, 1, "in a disabled lane");
+    ring.commit(0, enabled);
+    wait_drained();
+    core_reset(4);
+    ring.expect_last_error(0, 0, "after a core reset");
+
+    // one terminator in each byte position, padding behind it, and records over several beats
+    for (int position = 0; position < 32; position++)
+      extra_batches[0].push_back(single_end_beat(position));
+    for (int i = 0; i < 8; i++) begin
+      extra_batches[0].push_back(record_beat());
+      extra_batches[0].push_back(long_record_batch());
+    end
+    id = ring.status_reads(status_lanes, 20);
+    wait_drained();
+    ring.settle(id);
+    ring.expect_last_error(0, 0, "after a terminator in each byte position");
+
+    // core reset alone in mid-traffic
+    gap_percent = 10;
+    gap_max = 4;
+    release_to(plan_length(0));
+    repeat (200 + random_below(200))
+      @(posedge clk);
+    send_error_beat();
+    id = ring.status_reads(status_lanes, 30);
+    ring.wait_cycles(COPY_AGE + random_below(8));
+    core_reset(4 + random_below(8));
+    ring.settle(id);
+    id = ring.status_reads(status_lanes, 20);
+    ring.settle(id);
+    ring.expect_last_error(0, 0, "after a core reset in mid-traffic");
+    stop_source();
+    wait_drained();
+    gap_percent = 0;
+
+    // core reset in each clk cycle of the statistics refresh
+    for (int step = 0; step < steps; step++) begin
+      send_error_beat();
+      ring.align_to_refresh();
+      if (step % 2)
+        ring.send_idle(1);
+      id = ring.status_reads(status_lanes, 16);
+      repeat (step)
+        @(posedge clk);
+      core_reset(4);
+      ring.settle(id);
+    end
+    ring.expect_last_error(0, 0, "after the core resets");
+
+    // ring reset in each clk cycle of the statistics refresh, with the bit set
+    send_error_beat();
+    for (int step = 0; step < steps; step++) begin
+      ring.align_to_refresh();
+      if (step % 2)
+        ring.send_idle(1);
+      void'(ring.status_reads(status_lanes, 4));
+      repeat (step)
+        @(posedge clk);
+      ring_reset(4);
+      id = ring.status_reads(status_lanes, 12);
+      ring.settle(id);
+    end
+    ring.expect_last_error(0, 1, "after the ring resets");
+    ring.expect_disabled(0);
+    ring.commit(0, enabled);
+    wait_drained();
+
+    if (checks[0].error_stale_reads == 0)
+      fail("no STATUS read returned an older LAST_ERROR than the clk side held");
+  endtask
+
   // Watchdog
   initial begin
     #2ms;
@@ -839,8 +993,10 @@
       test = "delims";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("case=%s", case_name))
+      case_name = test;
     random_seed(seed);
-    load_case({"tests/cases/lane/", test});
+    load_case({"tests/cases/lane/", case_name});
     checks[0] = new(0);
 
     // power-up, each reset at its minimum length
@@ -869,12 +1025,14 @@
       "aging": test_aging();
       "counters": test_counters();
       "null_runs": test_null_runs();
+      "last_error": test_last_error();
       default: fail({"unknown test ", test});
     endcase
 
     checks[0].final_check();
     $display("lane 0: %0d batches, %0d records, %0d value bytes checked", checks[0].batches_checked,
              checks[0].records_checked, checks[0].bytes_checked);
+    checks[0].error_summary();
     if (checks[0].batches_checked == 0)
       fail("no batch was checked");
     $display("BENCH PASS");
--- a/tb/tb_array.sv
+++ b/tb/tb_array.sv
@@ -15,6 +15,7 @@
   logic ring_rst_n;
   real period_ns;
   string test;
+  string case_name;
   int seed;
   longint cycle;
 
@@ -169,6 +170,7 @@
     clk = 1'b0;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.176;
+    clk_period = period_ns;
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
@@ -314,8 +316,14 @@
     off_user_held <= off_tuser;
     off_id_held <= off_tid;
 
-    if (!rst_n && !core_in_reset)
+    for (int lane = 0; lane < PORTS; lane++)
+      if (in_tready[lane])
+        checks[lane].input_ready($realtime);
+    if (!rst_n && !core_in_reset) begin
       flush_request <= 1;
+      for (int lane = 0; lane < PORTS; lane++)
+        checks[lane].error_cleared($realtime);
+    end
     if (!rst_n)
       core_reset_seen <= 1;
     core_in_reset <= !rst_n;
@@ -364,7 +372,7 @@
 
   function automatic bit lane_drained(int lane);
     return !(running[lane] || plan_position[lane] < release_count[lane] && plan_position[lane] < plan_length(lane)
-             || !checks[lane].idle());
+             || extra_batches[lane].size() > 0 || !checks[lane].idle());
   endfunction
 
   function automatic bit drained();
@@ -954,6 +962,195 @@
              offset_beats, partial_offset_beats);
   endtask
 
+  // LAST_ERROR
+
+  task automatic wait_extra_sent(int lane, int limit = 20000);
+    for (int waited = 0; extra_batches[lane].size() > 0 || running[lane]; waited++) begin
+      if (waited > limit)
+        fail($sformatf("lane %0d's source did not send its extra beats", lane));
+      @(posedge clk);
+    end
+    repeat (4)
+      @(posedge clk);
+  endtask
+
+  // LAST_ERROR set on lane alone, or on none for lane -1
+  task automatic expect_last_errors(int lane, string what);
+    logic [15:0] values[$];
+    ring.wait_cycles(COPY_AGE + 1);
+    ring.read_many(all_lanes, REG_STATUS, values);
+    foreach (all_lanes[i])
+      if (values[i][STATUS_LAST_ERROR] != (all_lanes[i] == lane))
+        fail($sformatf("%s: lane %0d reads LAST_ERROR %0b", what, all_lanes[i], values[i][STATUS_LAST_ERROR]));
+    $display("%s: LAST_ERROR %s", what, lane < 0 ? "clear on every lane" : $sformatf("set on lane %0d alone", lane));
+  endtask
+
+  // One-beat batches into a disabled lane until its pins refuse for 64 cycles, with a tlast beat without a
+  // terminator as beat error_position. Gives the number of beats that the pins took.
+  task automatic fill_disabled(int lane, int fillers[$], int error_position, output int taken);
+    longint start = accepted[lane];
+    int refused = 0;
+    foreach (fillers[i]) begin
+      if (i == error_position)
+        extra_batches[lane].push_back(error_beat());
+      extra_batches[lane].push_back(fillers[i]);
+    end
+    for (int waited = 0; refused < 64; waited++) begin
+      if (waited > 5000)
+        fail($sformatf("in%0d_tready never fell for a disabled lane", lane));
+      @(posedge clk);
+      refused = in_tvalid[lane] && !in_tready[lane] ? refused + 1 : 0;
+    end
+    taken = int'(accepted[lane] - start);
+    extra_batches[lane].delete();
+  endtask
+
+  // A disabled lane's input backs up while the others carry traffic. The bad beat comes as the pins' ready
+  // falls: as the last beat that the pins take, which then waits in the top's input stage, and as the
+  // first beat they refuse. As the lane's own last beat, two beats ahead of that, it sets the bit at once.
+  task automatic test_last_error_fill();
+    int target = lanes / 2;
+    int others[$];
+    int configurations[$];
+    int fillers[$];
+    int taken;
+    int again;
+
+    foreach (all_lanes[i])
+      if (all_lanes[i] != target) begin
+        others.push_back(all_lanes[i]);
+        configurations.push_back(all_lanes[i] % config_count());
+        gap_percent[all_lanes[i]] = 10;
+        gap_max[all_lanes[i]] = 3;
+        release_count[all_lanes[i]] = 40;
+      end
+    ring.commit_many(others, configurations);
+    for (int i = 0; i < 400; i++)
+      fillers.push_back(record_beat());
+
+    fill_disabled(target, fillers, -1, taken);
+    $display("disabled lane %0d: the pins took %0d beats", target, taken);
+    expect_last_errors(-1, "with the input backed up");
+    core_reset(4);
+
+    fill_disabled(target, fillers, taken - 3, again);
+    if (again != taken)
+      fail($sformatf("the pins took %0d beats, then %0d", taken, again));
+    expect_last_errors(target, "the lane's own last beat");
+    core_reset(4);
+    expect_last_errors(-1, "after a core reset");
+
+    fill_disabled(target, fillers, taken - 1, again);
+    if (again != taken)
+      fail($sformatf("the pins took %0d beats, then %0d", taken, again));
+    expect_last_errors(-1, "the last beat taken, waiting in the input stage");
+    core_reset(4);
+
+    fill_disabled(target, fillers, taken, again);
+    if (again != taken || !in_tvalid[target] || in_tlast[target] !== 1'b1 || in_tuser[target][31:0] != 0)
+      fail($sformatf("the pins took %0d beats, %0d before, and do not hold the bad beat", again, taken));
+    expect_last_errors(-1, "the first beat refused");
+
+    // the lane drains once enabled, and takes the held beat
+    ring.commit(target, 0);
+    wait_drained();
+    expect_last_errors(target, "the refused beat, once taken");
+  endtask
+
+  // LAST_ERROR through the top's ring, mostly on the last lane, the farthest node. Every STATUS read is also
+  // checked against the copy's age bound as it returns.
+  task automatic test_last_error_resets();
+    int target = lanes - 1;
+    int target_only[$] = '{lanes - 1};
+    int id;
+    int steps = int'($ceil(REFRESH_CYCLES * ring.ring_period / clk_period));
+
+    // power-up from a random state
+    id = ring.status_reads(all_lanes, 4);
+    ring.settle(id);
+    expect_last_errors(-1, "after power-up");
+
+    commit_all(0, config_count());
+    for (int lane = 0; lane < lanes; lane++) begin
+      gap_percent[lane] = 10;
+      gap_max[lane] = 3;
+      release_count[lane] = plan_length(lane);
+    end
+    repeat (300)
+      @(posedge clk);
+
+    // one lane, enabled, in traffic
+    extra_batches[target].push_back(error_beat());
+    id = ring.status_reads(all_lanes, 6);
+    wait_extra_sent(target);
+    ring.settle(id);
+    expect_last_errors(target, "in traffic");
+
+    // ring reset alone
+    id = ring.status_reads(all_lanes, 2);
+    ring.wait_cycles(3);
+    ring_reset(4);
+    id = ring.status_reads(all_lanes, 4);
+    ring.settle(id);
+    expect_last_errors(target, "after a ring reset alone");
+    ring.expect_disabled_many(all_lanes);
+    commit_all(1, config_count());
+
+    // core reset alone in mid-traffic
+    id = ring.status_reads(all_lanes, 6);
+    ring.wait_cycles(4 + random_below(8));
+    core_reset(4 + random_below(8));
+    ring.settle(id);
+    expect_last_errors(-1, "after a core reset in mid-traffic");
+
+    // one terminator in each byte position, padding behind it, and records over several beats
+    for (int position = 0; position < 32; position++)
+      extra_batches[target].push_back(single_end_beat(position));
+    for (int i = 0; i < 4; i++)
+      extra_batches[target].push_back(long_record_batch());
+    id = ring.status_reads(all_lanes, 4);
+    wait_extra_sent(target);
+    ring.settle(id);
+    expect_last_errors(-1, "after a terminator in each byte position");
+    stop_sources();
+    wait_drained();
+
+    // core reset in each clk cycle of the statistics refresh
+    for (int step = 0; step < steps; step++) begin
+      extra_batches[target].push_back(error_beat());
+      wait_extra_sent(target);
+      ring.align_to_refresh();
+      if (step % 2)
+        ring.send_idle(1);
+      id = ring.status_reads(target_only, 16);
+      repeat (step)
+        @(posedge clk);
+      core_reset(4);
+      ring.settle(id);
+    end
+
+    // both resets together at their minimum length, with the bit set
+    extra_batches[target].push_back(error_beat());
+    wait_extra_sent(target);
+    expect_last_errors(target, "before both resets");
+    id = ring.status_reads(all_lanes, 2);
+    ring.wait_cycles(2);
+    fork
+      core_reset(4);
+      ring_reset(4);
+    join
+    id = ring.status_reads(all_lanes, 4);
+    ring.settle(id);
+    expect_last_errors(-1, "after both resets");
+    ring.expect_disabled_many(all_lanes);
+    commit_all(2, config_count());
+    for (int lane = 0; lane < lanes; lane++)
+      release_count[lane] = plan_position[lane] + 4;
+    wait_drained();
+    if (checks[target].error_stale_reads == 0)
+      fail("no STATUS read returned an older LAST_ERROR than the clk side held");
+  endtask
+
   // Watchdog
   initial begin
     #2ms;
@@ -967,8 +1164,12 @@
       test = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("case=%s", case_name))
+      case_name = test;
     random_seed(seed);
-    load_case({"tests/cases/array/", test});
+    load_case({"tests/cases/array/", case_name});
+    stage_entries = 2;
+    reset_registers = 2;
     for (int lane = 0; lane < PORTS; lane++)
       checks[lane] = new(lane);
 
@@ -1004,6 +1205,8 @@
       "spill": test_spill();
       "delims": test_delims();
       "pressure": test_pressure();
+      "last_error_fill": test_last_error_fill();
+      "last_error_resets": test_last_error_resets();
       default: fail({"unknown test ", test});
     endcase
 
@@ -1011,6 +1214,7 @@
       checks[lane].final_check();
       $display("lane %0d: %0d batches, %0d records, %0d value bytes checked", lane, checks[lane].batches_checked,
                checks[lane].records_checked, checks[lane].bytes_checked);
+      checks[lane].error_summary();
     end
     if (checks[0].batches_checked == 0)
       fail("no batch was checked");
--- a/model/tok_model.py
+++ b/model/tok_model.py
@@ -4,6 +4,8 @@
 
 BEAT_BYTES = 32
 LANE_COUNT = 8
+# ring_clk cycles by which a ring read of the lane's clk-side statistics may lag
+COPY_AGE = 9
 
 
 @dataclass(frozen=True)
@@ -65,6 +67,7 @@
 class LaneResult:
     values: bytearray = field(default_factory=bytearray)
     offsets: list = field(default_factory=list)
+    last_error: bool = False
 
 
 def fields_of(data, delimiter):
@@ -196,9 +199,41 @@
 
 # Lane and array
 
+def last_error(beats):
+    """STATUS bit LAST_ERROR once the lane has taken these beats since its last core reset."""
+    return any(beat.last and not beat.term for beat in beats)
+
+
+def copy_values(changes, edge, ring_resets=(), first_refresh=0.0, age=COPY_AGE):
+    """Values that a ring read of a clk-side bit may return.
+
+    changes holds (time, value) in time order, the bit's value from each time on. edge is the ring_clk
+    edge at which the lane's node sends the read data word on, ring_resets holds (start, end) pairs, and
+    all times are in ring_clk cycles. The read returns the value of some instant in the age cycles before
+    the edge; within age cycles after a ring reset it may also return one from before that reset.
+    """
+    if edge < first_refresh + age:
+        return {0, 1}
+    start = edge - age
+    for reset_start, reset_end in ring_resets:
+        if reset_end <= edge <= reset_end + age:
+            start = min(start, reset_start - age)
+    value = 0
+    seen = set()
+    for time, new in changes:
+        if time > edge:
+            break
+        if time <= start:
+            value = new
+        else:
+            seen.add(new)
+    seen.add(value)
+    return seen
+
+
 def lane_model(beats, config):
     """All results of one lane for a beat stream under one configuration."""
-    result = LaneResult()
+    result = LaneResult(last_error=last_error(beats))
     if not config.valid:
         return result
     for records in decode_stream(beats):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,8 +3,8 @@
 import random
 import unittest
 
-from tok_model import (Beat, Config, Offset, Record, batch_results, decode_stream, encode_batch, lane_model,
-                       padding_beat, record_beats, split_merged, split_part)
+from tok_model import (Beat, Config, Offset, Record, batch_results, copy_values, decode_stream, encode_batch,
+                       last_error, lane_model, padding_beat, record_beats, split_merged, split_part)
 
 
 def records_of(text):
@@ -127,5 +127,46 @@
             split_merged([(0, b"ab", 0b10)], [])
 
 
+class LastError(unittest.TestCase):
+    def test_set_by_tlast_beat_without_terminator(self):
+        lone = padding_beat(b"|" * 32)
+        self.assertTrue(last_error([lone]))
+        self.assertTrue(last_error(encode_batch([Record(b"ab")]) + [lone] + encode_batch([Record(b"c")])))
+        self.assertTrue(lane_model([lone], Config.make(b",", 2, enable=0)).last_error)
+
+    def test_left_by_terminators_and_padding(self):
+        for position in range(32):
+            beat = Beat(b"a" * position + b"|" + b"x" * (31 - position), 1 << position, 0, True)
+            self.assertFalse(last_error([beat]), position)
+        beats = encode_batch([Record(b"a|b")], padding=b"||||")
+        self.assertFalse(last_error(beats))
+        unterminated = Beat(b"abc" + bytes(29), 0, 0, False)
+        self.assertFalse(last_error([unterminated] + encode_batch([Record(b"x")])))
+        self.assertFalse(lane_model(beats, Config.make(b"|", 1)).last_error)
+
+
+class CopyAge(unittest.TestCase):
+    changes = [(0, 0), (20.5, 1), (60.25, 0)]
+
+    def test_undefined_until_first_refresh(self):
+        self.assertEqual(copy_values(self.changes, 8, first_refresh=0), {0, 1})
+        self.assertEqual(copy_values(self.changes, 10, first_refresh=0), {0})
+
+    def test_set_shows_within_age(self):
+        self.assertEqual(copy_values(self.changes, 20, first_refresh=0), {0})
+        self.assertEqual(copy_values(self.changes, 29, first_refresh=0), {0, 1})
+        self.assertEqual(copy_values(self.changes, 29.5, first_refresh=0), {1})
+
+    def test_clear_by_core_reset(self):
+        self.assertEqual(copy_values(self.changes, 69, first_refresh=0), {0, 1})
+        self.assertEqual(copy_values(self.changes, 69.5, first_refresh=0), {0})
+
+    def test_value_from_before_a_ring_reset(self):
+        resets = [(40, 44)]
+        self.assertEqual(copy_values([(0, 0), (20.5, 1)], 50, resets), {1})
+        self.assertEqual(copy_values([(0, 0), (33, 1)], 45, resets), {0, 1})
+        self.assertEqual(copy_values([(0, 0), (35, 1)], 54, resets), {1})
+
+
 if __name__ == "__main__":
     unittest.main()
