// Shared testbench code: case tables, per-lane scoreboard, input source and ring agent
`timescale 1ns / 1ps

package tok_tb_pkg;

  localparam int MAX_LANES = 8;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_BATCHES = 2048;
  localparam int MAX_CONFIGS = 16;
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_VALUES = 131072;
  localparam int MAX_PLAN = 16384;

  localparam int ACTION_DRAIN_COMMIT = 1;
  localparam int FLAG_BURST = 1;
  localparam int FLAG_EMPTY = 2;
  localparam int FLAG_TIMED = 4;

  // lane registers
  localparam int REG_DELIM_LO = 0;
  localparam int REG_DELIM_HI = 1;
  localparam int REG_DELIM_LEN = 2;
  localparam int REG_PART = 3;
  localparam int REG_ENABLE = 4;
  localparam int REG_COMMIT = 5;
  localparam int REG_STATUS = 6;
  localparam int REG_BEATS_LO = 8;
  localparam int REG_BEATS_HI = 9;
  localparam int REG_RECORDS_LO = 10;
  localparam int REG_RECORDS_HI = 11;
  localparam int REG_IN_LEVEL_MAX = 12;
  localparam int REG_VAL_LEVEL_MAX = 13;
  localparam int REG_OFF_LEVEL_MAX = 14;

  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_BUSY = 2'b10;
  localparam logic [1:0] STATUS_ERROR = 2'b11;

  // Case tables

  logic [31:0] meta_table [0:63];
  logic [335:0] beat_table [0:MAX_BEATS-1];
  logic [63:0] batch_table [0:MAX_BATCHES-1];
  logic [95:0] config_table [0:MAX_CONFIGS-1];
  logic [127:0] expect_table [0:MAX_BATCHES*MAX_CONFIGS-1];
  logic [63:0] record_table [0:MAX_RECORDS-1];
  logic [7:0] value_table [0:MAX_VALUES-1];
  logic [31:0] plan_table [0:MAX_PLAN-1];

  int error_count = 0;
  bit latency_trace = $test$plusargs("latency_trace");

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0t ps: %s", $time, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic void load_case(string folder);
    $readmemh({folder, "/meta.hex"}, meta_table);
    $readmemh({folder, "/beats.hex"}, beat_table);
    $readmemh({folder, "/batches.hex"}, batch_table);
    $readmemh({folder, "/configs.hex"}, config_table);
    $readmemh({folder, "/expect.hex"}, expect_table);
    $readmemh({folder, "/records.hex"}, record_table);
    $readmemh({folder, "/values.hex"}, value_table);
    $readmemh({folder, "/plan.hex"}, plan_table);
    if (meta_table[0] > MAX_BEATS || meta_table[1] > MAX_BATCHES || meta_table[2] > MAX_CONFIGS
        || meta_table[3] > MAX_RECORDS || meta_table[4] > MAX_VALUES)
      fail($sformatf("case %s is larger than the bench's tables", folder));
  endfunction

  function automatic int config_count();
    return int'(meta_table[2]);
  endfunction

  function automatic int plan_start(int lane);
    return int'(meta_table[8 + 2 * lane]);
  endfunction

  function automatic int plan_length(int lane);
    return int'(meta_table[9 + 2 * lane]);
  endfunction

  function automatic logic [31:0] plan_entry(int lane, int index);
    return plan_table[plan_start(lane) + index];
  endfunction

  function automatic int case_param(int index);
    return int'(meta_table[24 + index]);
  endfunction

  function automatic bit config_valid(int configuration);
    return config_table[configuration][80];
  endfunction

  function automatic logic [15:0] config_register(int configuration, int register);
    return config_table[configuration][16 * register +: 16];
  endfunction

  // Random numbers

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random_word() % limit);
  endfunction

  // Scoreboard of one lane

  class SentBatch;
    int batch;
    int floor;
    int cap;
    bit burst;
    bit empty;
    bit timed;
    longint accept[$];
  endclass

  class LaneCheck;
    int lane;
    SentBatch sent[$];
    int floor;
    int next_floor;
    int last_position;
    int commits[$];

    byte unsigned rx_value[$];
    longint rx_value_cycle[$];
    int rx_offset[$];
    bit rx_null[$];
    bit rx_end[$];
    longint rx_offset_cycle[$];
    int rx_issued[$];

    longint beats_since_reset;
    longint records_since_reset;
    int batches_checked;
    longint records_checked;
    longint bytes_checked;
    longint latency_max;
    longint latency_min;
    longint burst_latency_max;
    int latency_records;
    longint timed_latency_max;
    int timed_records;

    function new(int lane);
      this.lane = lane;
      floor = 0;
      next_floor = -1;
      last_position = -1;
      latency_min = -1;
    endfunction

    function int issued();
      return commits.size() - 1;
    endfunction

    // configuration events
    function void commit_issued(int configuration);
      commits.push_back(configuration);
    endfunction

    function void commit_done(int position);
      if (position > floor)
        floor = position;
    endfunction

    function void disabled_seen();
      floor = commits.size();
    endfunction

    // The set committed in mid-batch is pending at the matcher: the current batch keeps the old one.
    function void commit_in_batch();
      if (sent.size() > 0)
        sent[$].cap = issued() - 1;
      next_floor = issued();
    endfunction

    function bit idle();
      resolve();
      return sent.size() == 0 && rx_offset.size() == 0 && rx_value.size() == 0;
    endfunction

    // input side
    function void batch_started(int batch, longint cycle);
      SentBatch entry = new();
      entry.batch = batch;
      entry.cap = -1;
      entry.burst = batch_table[batch][48];
      entry.empty = batch_table[batch][49];
      entry.timed = batch_table[batch][50];
      entry.accept.push_back(cycle);
      if (next_floor > floor)
        floor = next_floor;
      next_floor = -1;
      entry.floor = floor;
      sent.push_back(entry);
      beats_since_reset++;
    endfunction

    function void beat_accepted(longint cycle);
      sent[$].accept.push_back(cycle);
      beats_since_reset++;
    endfunction

    // output side
    function void add_value(byte unsigned value, longint cycle);
      if (sent.size() == 0)
        fail($sformatf("lane %0d: value byte %02x with no batch outstanding", lane, value));
      rx_value.push_back(value);
      rx_value_cycle.push_back(cycle);
    endfunction

    function void add_offset(int value, bit null_flag, bit batch_end, longint cycle);
      if (sent.size() == 0)
        fail($sformatf("lane %0d: end offset %0d with no batch outstanding", lane, value));
      rx_offset.push_back(value);
      rx_null.push_back(null_flag);
      rx_end.push_back(batch_end);
      rx_offset_cycle.push_back(cycle);
      rx_issued.push_back(issued());
      records_since_reset++;
      resolve();
    endfunction

    function string describe(int batch, int configuration, int got_records);
      logic [127:0] index = expect_table[batch * config_count() + configuration];
      string text = $sformatf("lane %0d batch %0d configuration %0d: expected %0d offsets, got %0d:", lane, batch,
                              configuration, index[63:32], got_records);
      for (int i = 0; i < index[63:32] && i < 48; i++)
        text = {text, $sformatf(" %0d%s%s", record_table[index[31:0] + i][31:0],
                                record_table[index[31:0] + i][32] ? "N" : "", record_table[index[31:0] + i][33] ? "E" : "")};
      text = {text, " / got"};
      for (int i = 0; i < rx_offset.size() && i < 48; i++)
        text = {text, $sformatf(" %0d%s%s", rx_offset[i], rx_null[i] ? "N" : "", rx_end[i] ? "E" : "")};
      return text;
    endfunction

    // Compares the oldest batch with every configuration it may use, once its batch end has arrived.
    function void resolve();
      while (sent.size() > 0) begin
        SentBatch head = sent[0];
        int end_index = -1;
        int low;
        int high;
        int chosen = -1;
        bit waiting = 0;
        string reason = "";
        logic [127:0] index;

        // a tlast beat without a terminator is padding alone and gives no result
        if (head.empty) begin
          batches_checked++;
          void'(sent.pop_front());
          continue;
        end

        foreach (rx_end[i])
          if (rx_end[i]) begin
            end_index = i;
            break;
          end
        if (end_index < 0)
          return;

        high = rx_issued[end_index];
        if (head.cap >= 0 && head.cap < high)
          high = head.cap;
        low = head.floor > last_position ? head.floor : last_position;
        if (low < 0)
          low = 0;

        for (int position = low; position <= high; position++) begin
          int configuration = commits[position];
          int record_start;
          int record_count;
          int value_start;
          int value_count;
          bit same = 1;
          if (!config_valid(configuration))
            continue;
          index = expect_table[head.batch * config_count() + configuration];
          record_start = index[31:0];
          record_count = index[63:32];
          value_start = index[95:64];
          value_count = index[127:96];
          if (record_count != end_index + 1) begin
            if (reason == "")
              reason = describe(head.batch, configuration, end_index + 1);
            continue;
          end
          for (int i = 0; i < record_count; i++) begin
            logic [63:0] expected = record_table[record_start + i];
            if (rx_offset[i] != int'(expected[31:0]) || rx_null[i] != expected[32] || rx_end[i] != expected[33])
              same = 0;
          end
          if (!same) begin
            if (reason == "")
              reason = describe(head.batch, configuration, end_index + 1);
            continue;
          end
          if (rx_value.size() < value_count) begin
            waiting = 1;
            continue;
          end
          for (int i = 0; i < value_count; i++)
            if (rx_value[i] != value_table[value_start + i]) begin
              if (same && reason == "")
                reason = $sformatf("lane %0d batch %0d configuration %0d: value byte %0d is %02x, expected %02x", lane,
                                   head.batch, configuration, i, rx_value[i], value_table[value_start + i]);
              same = 0;
              break;
            end
          if (same) begin
            chosen = position;
            break;
          end
        end

        if (chosen < 0) begin
          if (waiting)
            return;
          if (reason == "")
            reason = $sformatf("lane %0d batch %0d: no enabled configuration between commits %0d and %0d", lane,
                               head.batch, low, high);
          fail(reason);
          return;
        end

        index = expect_table[head.batch * config_count() + commits[chosen]];
        measure_latency(head, index);
        last_position = chosen;
        batches_checked++;
        records_checked += index[63:32];
        bytes_checked += index[127:96];
        for (int i = 0; i < int'(index[63:32]); i++) begin
          void'(rx_offset.pop_front());
          void'(rx_null.pop_front());
          void'(rx_end.pop_front());
          void'(rx_offset_cycle.pop_front());
          void'(rx_issued.pop_front());
        end
        for (int i = 0; i < int'(index[127:96]); i++) begin
          void'(rx_value.pop_front());
          void'(rx_value_cycle.pop_front());
        end
        void'(sent.pop_front());
      end
    endfunction

    function void measure_latency(SentBatch head, logic [127:0] index);
      int previous = 0;
      for (int i = 0; i < int'(index[63:32]); i++) begin
        logic [63:0] expected = record_table[index[31:0] + i];
        int offset = expected[31:0];
        int beat = expected[63:48];
        longint done = rx_offset_cycle[i];
        longint latency;
        if (offset > previous && rx_value_cycle[offset - 1] > done)
          done = rx_value_cycle[offset - 1];
        previous = offset;
        latency = done - head.accept[beat];
        latency_records++;
        if (latency_trace)
          $display("lane %0d batch %0d record %0d: terminator beat at cycle %0d, latency %0d", lane, head.batch, i,
                   head.accept[beat], latency);
        if (head.timed) begin
          timed_records++;
          if (latency > timed_latency_max)
            timed_latency_max = latency;
        end
        if (head.burst) begin
          if (latency > burst_latency_max)
            burst_latency_max = latency;
        end else begin
          if (latency > latency_max)
            latency_max = latency;
          if (latency_min < 0 || latency < latency_min)
            latency_min = latency;
        end
      end
    endfunction

    // Results received before a core reset must start the expected sequence; the rest is lost.
    function void reset_flush();
      int offset_index = 0;
      int value_index = 0;
      int position = last_position;
      foreach (sent[b]) begin
        bit found = 0;
        int low = sent[b].floor > position ? sent[b].floor : position;
        if (offset_index >= rx_offset.size() && value_index >= rx_value.size())
          break;
        if (low < 0)
          low = 0;
        for (int candidate = low; candidate <= issued() && !found; candidate++) begin
          logic [127:0] index;
          int records;
          int values;
          bit same = 1;
          if (!config_valid(commits[candidate]))
            continue;
          index = expect_table[sent[b].batch * config_count() + commits[candidate]];
          records = int'(index[63:32]);
          values = int'(index[127:96]);
          for (int i = 0; i < records && offset_index + i < rx_offset.size(); i++) begin
            logic [63:0] expected = record_table[index[31:0] + i];
            if (rx_offset[offset_index + i] != int'(expected[31:0]) || rx_null[offset_index + i] != expected[32]
                || rx_end[offset_index + i] != expected[33])
              same = 0;
          end
          for (int i = 0; i < values && value_index + i < rx_value.size(); i++)
            if (rx_value[value_index + i] != value_table[index[95:64] + i])
              same = 0;
          if (same) begin
            found = 1;
            position = candidate;
            offset_index += records;
            value_index += values;
          end
        end
        if (!found)
          fail($sformatf("lane %0d: results before the reset do not start batch %0d as expected (%s)", lane,
                         sent[b].batch, describe(sent[b].batch, commits[low < commits.size() ? low : 0], rx_offset.size())));
      end
      if (offset_index < rx_offset.size() || value_index < rx_value.size())
        fail($sformatf("lane %0d: %0d offsets and %0d value bytes before the reset match no batch sent", lane,
                       rx_offset.size() - offset_index, rx_value.size() - value_index));
      if (position > last_position)
        last_position = position;
      sent.delete();
      rx_value.delete();
      rx_value_cycle.delete();
      rx_offset.delete();
      rx_null.delete();
      rx_end.delete();
      rx_offset_cycle.delete();
      rx_issued.delete();
      next_floor = -1;
      beats_since_reset = 0;
      records_since_reset = 0;
    endfunction

    function void final_check();
      resolve();
      if (sent.size() > 0)
        fail($sformatf("lane %0d: results of batch %0d missing (%0d batches outstanding, %0d offsets and %0d bytes held)",
                       lane, sent[0].batch, sent.size(), rx_offset.size(), rx_value.size()));
      if (rx_offset.size() > 0 || rx_value.size() > 0)
        fail($sformatf("lane %0d: %0d extra offsets and %0d extra value bytes", lane, rx_offset.size(),
                       rx_value.size()));
    endfunction
  endclass

  LaneCheck checks [MAX_LANES];

endpackage


// Input stream source of one lane

module tok_tb_source #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  int           release_count,
  input  int           pause_beat,
  input  int           gap_percent,
  input  int           gap_max,
  output int           plan_position,
  output bit           running,
  output int           beat,
  output longint       accepted,
  output logic [255:0] tdata,
  output logic [63:0]  tuser,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);
  import tok_tb_pkg::*;

  int batch;
  int beats;
  int first;
  int wait_cycles;

  initial begin
    tdata = '0;
    tuser = '0;
    tlast = 1'b0;
    tvalid = 1'b0;
    plan_position = 0;
    accepted = 0;
    running = 0;
    batch = 0;
    beat = 0;
    beats = 0;
    first = 0;
    wait_cycles = 0;
  end

  function automatic int gap_before(int index);
    int gap = beat_table[first + index][335:328];
    if (gap_percent > 0 && random_below(100) < gap_percent)
      gap += 1 + random_below(gap_max);
    return gap;
  endfunction

  always @(posedge clk) begin
    bit take;
    take = tvalid && tready;

    if (take) begin
      accepted++;
      if (beat == 0)
        checks[LANE].batch_started(batch, cycle);
      else
        checks[LANE].beat_accepted(cycle);
      beat++;
      if (beat == beats) begin
        running = 0;
        plan_position++;
      end
    end

    // a core reset abandons the batch in progress
    if (!rst_n) begin
      if (running) begin
        running = 0;
        plan_position++;
      end
      tvalid <= 1'b0;
    end else begin
      if (!running && plan_position < release_count && plan_position < plan_length(LANE)) begin
        batch = plan_entry(LANE, plan_position) & 16'hFFFF;
        first = batch_table[batch][31:0];
        beats = batch_table[batch][47:32];
        beat = 0;
        running = 1;
        wait_cycles = gap_before(0);
      end
      if (take || !tvalid) begin
        tvalid <= 1'b0;
        if (running && beat != pause_beat) begin
          if (wait_cycles > 0) begin
            wait_cycles--;
          end else begin
            tdata <= beat_table[first + beat][255:0];
            tuser <= beat_table[first + beat][319:256];
            tlast <= beat_table[first + beat][320];
            tvalid <= 1'b1;
            if (beat + 1 < beats)
              wait_cycles = gap_before(beat + 1);
          end
        end
      end
    end
  end

endmodule


// Ring agent: sends packets, predicts every word at ring_out and checks it

module tok_tb_ring #(
  parameter int NODES = 1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        in_valid,
  output logic        in_head,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic        out_head,
  input  logic [15:0] out_data
);
  import tok_tb_pkg::*;

  localparam int MAX_REQUESTS = 16384;
  localparam int KIND_UNANSWERED = 0;
  localparam int KIND_ANSWERED = 1;
  localparam int KIND_PASS = 2;
  localparam int KIND_LOOSE = 3;

  typedef struct packed {
    logic        valid;
    logic        head;
    logic [15:0] data;
    logic [15:0] id;
  } word_t;

  typedef struct packed {
    longint      edge_index;
    logic        head;
    logic [15:0] data;
    logic [15:0] id;
    logic [1:0]  kind;
    logic        write;
  } expect_t;

  word_t queue[$];
  expect_t expected[$];
  int next_id;
  bit send_in_reset;
  int nodes = NODES;
  bit learning;
  longint learn_sent;
  longint learn_arrived;
  logic [15:0] learn_header;
  logic [15:0] learn_data;
  bit learned;
  logic [15:0] driven_id;
  longint ring_cycle;
  bit in_reset;
  bit reset_seen;
  bit previous_header;
  logic [1:0] previous_kind;
  logic previous_write;
  logic [1:0] answered_status;

  bit done_of [0:MAX_REQUESTS-1];
  bit dropped_of [0:MAX_REQUESTS-1];
  logic [1:0] status_of [0:MAX_REQUESTS-1];
  logic [15:0] data_of [0:MAX_REQUESTS-1];

  initial begin
    in_valid = 1'b0;
    in_head = 1'b0;
    in_data = '0;
    driven_id = '0;
    next_id = 1;
    send_in_reset = 0;
    learning = 0;
    learned = 0;
    ring_cycle = 0;
    in_reset = 0;
    reset_seen = 0;
    previous_header = 0;
    previous_kind = '0;
    previous_write = 0;
    answered_status = '0;
    for (int i = 0; i < MAX_REQUESTS; i++) begin
      done_of[i] = 0;
      dropped_of[i] = 0;
    end
  end

  // Driver
  // Words are held while ring_rst_n is low. The benches move ring_rst_n on the falling edge, so the driver
  // looks 1 ns later, and the next word then meets the first rising edge that samples ring_rst_n high.
  always @(negedge ring_clk) begin
    #1;
    if (queue.size() > 0 && (ring_rst_n || send_in_reset)) begin
      word_t word;
      word = queue.pop_front();
      in_valid = word.valid;
      in_head = word.head;
      in_data = word.data;
      driven_id = word.id;
    end else begin
      in_valid = 1'b0;
      in_head = 1'b0;
      driven_id = '0;
    end
  end

  bit trace;

  initial
    trace = $test$plusargs("ring_trace");

  // Monitor
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (trace && (in_valid || out_valid || !ring_rst_n))
      $display("ring %0d: rst_n %0b in %0b%0b %04x out %0b%0b %04x", ring_cycle, ring_rst_n, in_valid, in_head, in_data,
               out_valid, out_head, out_data);

    // The ring's registers hold whatever they powered up with until the first edge that samples
    // ring_rst_n low, so nothing at ring_out is judged before that edge has passed.
    if (reset_seen) begin
      if (in_reset && out_valid)
        fail($sformatf("ring_out_valid high in ring reset (word %04x)", out_data));

      if (learning) begin
        learn_word();
      end else if (expected.size() > 0 && expected[0].edge_index == ring_cycle) begin
        expect_t entry;
        entry = expected.pop_front();
        check_word(entry);
      end else if (out_valid) begin
        fail($sformatf("unexpected ring word head %0b data %04x", out_head, out_data));
      end
    end

    if (!ring_rst_n) begin
      reset_seen = 1;
      if (!in_reset)
        drop_in_flight();
      if (in_valid && driven_id != 0)
        mark_dropped(driven_id);
      in_reset = 1;
      previous_header = 0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        previous_header = 0;
      end
      if (learning) begin
        if (in_valid && in_head)
          learn_sent = ring_cycle;
      end else begin
        predict();
      end
    end
  end

  // Ring length
  // The top bench learns LANES from the top's LANES register. Until then the ring's length is unknown, so the
  // monitor only times the one read and checks that its answer took LANES + 1 cycles.
  function automatic void learn_word();
    if (!out_valid)
      return;
    if (out_head && learn_arrived < 0) begin
      learn_arrived = ring_cycle;
      learn_header = out_data;
    end else if (!out_head && learn_arrived == ring_cycle - 1) begin
      learn_data = out_data;
      learned = 1;
    end else begin
      fail($sformatf("unexpected ring word head %0b data %04x while reading LANES", out_head, out_data));
    end
  endfunction

  task automatic discover(output int lanes);
    int guard = 0;
    learning = 1;
    learned = 0;
    learn_sent = -1;
    learn_arrived = -1;
    send_word(1'b1, {4'd0, 1'b0, 2'b00, 5'd0, 4'd1});
    send_word(1'b0, 16'h0000);
    while (!learned) begin
      @(posedge ring_clk);
      guard++;
      if (guard > 100)
        fail("no answer to the read of the top's LANES register");
    end
    @(posedge ring_clk);
    learning = 0;
    lanes = int'(learn_data[3:0]);
    if (learn_header != {4'd0, 1'b0, STATUS_DONE, 5'd0, 4'd1})
      fail($sformatf("LANES read answered with header %04x", learn_header));
    if (lanes < 1 || lanes > MAX_LANES)
      fail($sformatf("LANES register reads %04x", learn_data));
    if (learn_arrived - learn_sent != lanes + 1)
      fail($sformatf("LANES reads %0d but the ring took %0d cycles", lanes, learn_arrived - learn_sent));
    nodes = lanes + 1;
  endtask

  function automatic void mark_dropped(logic [15:0] id);
    dropped_of[id] = 1;
    done_of[id] = 1;
  endfunction

  function automatic void drop_in_flight();
    foreach (expected[i])
      if (expected[i].id != 0)
        mark_dropped(expected[i].id);
    expected.delete();
  endfunction

  function automatic void predict();
    expect_t entry;
    entry.edge_index = ring_cycle + nodes;
    entry.id = driven_id;
    entry.head = in_head;
    entry.data = in_data;
    entry.write = previous_write;
    entry.kind = previous_kind;
    // a header with no data word behind it performs nothing, and its status is not defined
    if (previous_header && (!in_valid || in_head) && expected.size() > 0 && expected[$].head
        && expected[$].kind == KIND_ANSWERED)
      expected[$].kind = KIND_LOOSE;
    if (!in_valid) begin
      previous_header = 0;
      return;
    end
    if (in_head) begin
      entry.write = in_data[11];
      if (in_data[10:9] != 2'b00)
        entry.kind = KIND_PASS;
      else if (int'(in_data[15:12]) < nodes)
        entry.kind = KIND_ANSWERED;
      else
        entry.kind = KIND_UNANSWERED;
      previous_header = 1;
      previous_kind = entry.kind;
      previous_write = entry.write;
      expected.push_back(entry);
    end else begin
      if (previous_header)
        expected.push_back(entry);
      else if (driven_id != 0)
        mark_dropped(driven_id);
      previous_header = 0;
    end
  endfunction

  function automatic void check_word(expect_t entry);
    string where = $sformatf("ring word of request %0d (sent %04x)", entry.id, entry.data);
    if (!out_valid || out_head != entry.head)
      fail($sformatf("%s: expected %s at ring_out, got valid %0b head %0b", where, entry.head ? "a header" : "a data word",
                     out_valid, out_head));
    if (entry.head) begin
      case (entry.kind)
        KIND_PASS:
          if (out_data != entry.data)
            fail($sformatf("%s: response header changed to %04x", where, out_data));
        KIND_LOOSE:
          if (out_data[15:12] != 4'd0 || out_data[11] != entry.data[11] || out_data[8:0] != entry.data[8:0])
            fail($sformatf("%s: header without data came back as %04x", where, out_data));
        KIND_UNANSWERED:
          if (out_data != {entry.data[15:12] - 4'(nodes), entry.data[11:0]})
            fail($sformatf("%s: unanswered header came back as %04x", where, out_data));
        default:
          if (out_data[15:12] != 4'd0 || out_data[11] != entry.data[11] || out_data[10:9] == 2'b00
              || out_data[8:0] != entry.data[8:0])
            fail($sformatf("%s: response header %04x", where, out_data));
      endcase
      answered_status = out_data[10:9];
      if (entry.id != 0)
        status_of[entry.id] = entry.kind == KIND_ANSWERED ? out_data[10:9] : 2'b00;
    end else begin
      bit replaced = entry.kind == KIND_ANSWERED && !entry.write;
      bit unchecked = entry.kind == KIND_ANSWERED && answered_status == STATUS_ERROR;
      if (!replaced && !unchecked && out_data != entry.data)
        fail($sformatf("%s: data word changed to %04x", where, out_data));
      if (entry.id != 0) begin
        data_of[entry.id] = out_data;
        done_of[entry.id] = 1;
      end
    end
  endfunction

  // Requests

  function automatic int lane_hop(int lane);
    return nodes == 1 ? 0 : lane + 1;
  endfunction

  function automatic int send(int hop, bit write, int register, logic [15:0] data, logic [4:0] reserved = '0);
    int id = next_id;
    word_t header;
    word_t word;
    next_id++;
    if (next_id >= MAX_REQUESTS)
      fail("ring agent ran out of request slots");
    header = '{1'b1, 1'b1, {4'(hop), write, 2'b00, reserved, 4'(register)}, 16'(id)};
    word = '{1'b1, 1'b0, data, 16'(id)};
    queue.push_back(header);
    queue.push_back(word);
    return id;
  endfunction

  function automatic void send_word(logic head, logic [15:0] data);
    queue.push_back('{1'b1, head, data, 16'd0});
  endfunction

  function automatic void send_idle(int count);
    repeat (count)
      queue.push_back('{1'b0, 1'b0, 16'd0, 16'd0});
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  task automatic result(int id, output logic [1:0] status, output logic [15:0] data);
    int guard = 0;
    while (!done_of[id]) begin
      @(posedge ring_clk);
      guard++;
      if (guard > 2000)
        fail($sformatf("ring request %0d never completed", id));
    end
    if (dropped_of[id])
      fail($sformatf("ring request %0d was dropped", id));
    status = status_of[id];
    data = data_of[id];
  endtask

  task automatic access(int lane, bit write, int register, logic [15:0] data, output logic [1:0] status,
                        output logic [15:0] value);
    int id = send(lane_hop(lane), write, register, data);
    result(id, status, value);
  endtask

  task automatic expect_status(int id, logic [1:0] wanted, string what);
    logic [1:0] status;
    logic [15:0] value;
    result(id, status, value);
    if (status != wanted)
      fail($sformatf("%s: ring status %02b, expected %02b", what, status, wanted));
  endtask

  task automatic read(int lane, int register, output logic [15:0] value);
    logic [1:0] status;
    access(lane, 0, register, 16'h0, status, value);
    if (status != STATUS_DONE)
      fail($sformatf("lane %0d register %0d read: status %02b", lane, register, status));
  endtask

  task automatic write(int lane, int register, logic [15:0] value);
    logic [1:0] status;
    logic [15:0] echo;
    access(lane, 1, register, value, status, echo);
    if (status != STATUS_DONE)
      fail($sformatf("lane %0d register %0d write: status %02b", lane, register, status));
  endtask

  task automatic expect_read(int lane, int register, logic [15:0] mask, logic [15:0] wanted);
    logic [15:0] value;
    read(lane, register, value);
    if ((value & mask) != (wanted & mask))
      fail($sformatf("lane %0d register %0d reads %04x, expected %04x (mask %04x)", lane, register, value, wanted, mask));
  endtask

  function automatic logic [15:0] register_mask(int register);
    case (register)
      REG_DELIM_LEN: return 16'h0007;
      REG_ENABLE: return 16'h0001;
      default: return 16'hFFFF;
    endcase
  endfunction

  task automatic wait_not_pending(int lane, int limit = 400);
    logic [15:0] value;
    for (int poll = 0; poll < limit; poll++) begin
      read(lane, REG_COMMIT, value);
      if (!value[0])
        return;
      wait_cycles(4);
    end
    fail($sformatf("lane %0d: commit still pending after %0d polls", lane, limit));
  endtask

  // Writes a whole set back to back, then COMMIT. With finish set, waits until the lane adopted it.
  task automatic commit(int lane, int configuration, bit finish = 1, bit in_batch = 0);
    int ids[6];
    int position;
    wait_not_pending(lane);
    for (int register = 0; register < 5; register++)
      ids[register] = send(lane_hop(lane), 1, register, config_register(configuration, register));
    checks[lane].commit_issued(configuration);
    position = checks[lane].issued();
    ids[5] = send(lane_hop(lane), 1, REG_COMMIT, 16'h0001);
    if (in_batch)
      checks[lane].commit_in_batch();
    for (int i = 0; i < 6; i++)
      expect_status(ids[i], STATUS_DONE, $sformatf("lane %0d configuration %0d register %0d", lane, configuration, i));
    if (finish) begin
      wait_not_pending(lane);
      checks[lane].commit_done(position);
    end
  endtask

  task automatic finish_commit(int lane);
    wait_not_pending(lane);
    checks[lane].commit_done(checks[lane].issued());
  endtask

  task automatic expect_disabled(int lane, int limit = 200);
    logic [15:0] value;
    for (int poll = 0; poll < limit; poll++) begin
      read(lane, REG_STATUS, value);
      if (!value[0]) begin
        checks[lane].disabled_seen();
        return;
      end
      wait_cycles(4);
    end
    fail($sformatf("lane %0d: still enabled after %0d polls", lane, limit));
  endtask

  task automatic check_shadow(int lane, int configuration);
    for (int register = 0; register < 5; register++)
      expect_read(lane, register, register_mask(register),
                  configuration < 0 ? 16'h0 : config_register(configuration, register));
  endtask

  // Counters lag by a few ring cycles, so wait before comparing. The low halves are first both read before
  // the high halves, so each captured high half must survive an unrelated read. Then each high half is read
  // after its own low half with 0 to 3 idle ring words between, since the captured half must hold still for
  // as long as the next read takes to come.
  task automatic check_counters(int lane);
    logic [15:0] words[4];
    longint beats;
    longint records;
    wait_cycles(20);
    read(lane, REG_BEATS_LO, words[0]);
    read(lane, REG_RECORDS_LO, words[2]);
    read(lane, REG_BEATS_HI, words[1]);
    read(lane, REG_RECORDS_HI, words[3]);
    beats = {words[1], words[0]};
    records = {words[3], words[2]};
    if (beats != checks[lane].beats_since_reset || records != checks[lane].records_since_reset)
      fail($sformatf("lane %0d counters: BEATS %0d RECORDS %0d, expected %0d and %0d", lane, beats, records,
                     checks[lane].beats_since_reset, checks[lane].records_since_reset));
    for (int idle = 0; idle < 4; idle++)
      check_high_halves(lane, idle);
  endtask

  task automatic check_high_halves(int lane, int idle);
    int ids[4];
    logic [15:0] words[4];
    logic [1:0] status;
    longint beats;
    longint records;
    ids[0] = send(lane_hop(lane), 0, REG_BEATS_LO, 16'h0);
    send_idle(idle);
    ids[1] = send(lane_hop(lane), 0, REG_BEATS_HI, 16'h0);
    ids[2] = send(lane_hop(lane), 0, REG_RECORDS_LO, 16'h0);
    send_idle(idle);
    ids[3] = send(lane_hop(lane), 0, REG_RECORDS_HI, 16'h0);
    for (int i = 0; i < 4; i++) begin
      result(ids[i], status, words[i]);
      if (status != STATUS_DONE)
        fail($sformatf("lane %0d counter read: status %02b", lane, status));
    end
    beats = {words[1], words[0]};
    records = {words[3], words[2]};
    if (beats != checks[lane].beats_since_reset || records != checks[lane].records_since_reset)
      fail($sformatf("lane %0d counters, %0d idle words before each high half: BEATS %0d RECORDS %0d, %s", lane, idle,
                     beats, records, $sformatf("expected %0d and %0d", checks[lane].beats_since_reset,
                                               checks[lane].records_since_reset)));
  endtask

  // Pipelined forms for many lanes: every request is sent back to back, then the answers are collected.

  task automatic read_many(int lanes[$], int register, output logic [15:0] values[$]);
    int ids[$];
    values.delete();
    foreach (lanes[i])
      ids.push_back(send(lane_hop(lanes[i]), 0, register, 16'h0));
    foreach (ids[i]) begin
      logic [1:0] status;
      logic [15:0] value;
      result(ids[i], status, value);
      if (status != STATUS_DONE)
        fail($sformatf("lane %0d register %0d read: status %02b", lanes[i], register, status));
      values.push_back(value);
    end
  endtask

  task automatic expect_read_many(int lanes[$], int register, logic [15:0] mask, logic [15:0] wanted[$]);
    logic [15:0] values[$];
    read_many(lanes, register, values);
    foreach (lanes[i])
      if ((values[i] & mask) != (wanted[i] & mask))
        fail($sformatf("lane %0d register %0d reads %04x, expected %04x (mask %04x)", lanes[i], register, values[i],
                       wanted[i], mask));
  endtask

  task automatic wait_not_pending_many(int lanes[$], int limit = 400);
    logic [15:0] values[$];
    for (int poll = 0; poll < limit; poll++) begin
      bit pending = 0;
      read_many(lanes, REG_COMMIT, values);
      foreach (values[i])
        pending |= values[i][0];
      if (!pending)
        return;
      wait_cycles(4);
    end
    fail($sformatf("commits still pending after %0d polls", limit));
  endtask

  task automatic commit_many(int lanes[$], int configurations[$], bit finish = 1);
    int ids[$];
    int positions[$];
    wait_not_pending_many(lanes);
    foreach (lanes[i]) begin
      for (int register = 0; register < 5; register++)
        ids.push_back(send(lane_hop(lanes[i]), 1, register, config_register(configurations[i], register)));
      checks[lanes[i]].commit_issued(configurations[i]);
      positions.push_back(checks[lanes[i]].issued());
      ids.push_back(send(lane_hop(lanes[i]), 1, REG_COMMIT, 16'h0001));
    end
    foreach (ids[i])
      expect_status(ids[i], STATUS_DONE, $sformatf("configuration write %0d", i));
    if (finish) begin
      wait_not_pending_many(lanes);
      foreach (lanes[i])
        checks[lanes[i]].commit_done(positions[i]);
    end
  endtask

  task automatic expect_disabled_many(int lanes[$], int limit = 200);
    logic [15:0] values[$];
    for (int poll = 0; poll < limit; poll++) begin
      bit enabled = 0;
      read_many(lanes, REG_STATUS, values);
      foreach (values[i])
        enabled |= values[i][0];
      if (!enabled) begin
        foreach (lanes[i])
          checks[lanes[i]].disabled_seen();
        return;
      end
      wait_cycles(4);
    end
    fail($sformatf("lanes still enabled after %0d polls", limit));
  endtask

  task automatic check_counters_many(int lanes[$]);
    int ids[$];
    wait_cycles(20);
    foreach (lanes[i])
      for (int register = REG_BEATS_LO; register <= REG_RECORDS_HI; register++)
        ids.push_back(send(lane_hop(lanes[i]), 0, register, 16'h0));
    foreach (lanes[i]) begin
      logic [15:0] words[4];
      longint beats;
      longint records;
      for (int k = 0; k < 4; k++) begin
        logic [1:0] status;
        result(ids[4 * i + k], status, words[k]);
        if (status != STATUS_DONE)
          fail($sformatf("lane %0d counter read: status %02b", lanes[i], status));
      end
      beats = {words[1], words[0]};
      records = {words[3], words[2]};
      if (beats != checks[lanes[i]].beats_since_reset || records != checks[lanes[i]].records_since_reset)
        fail($sformatf("lane %0d counters: BEATS %0d RECORDS %0d, expected %0d and %0d", lanes[i], beats, records,
                       checks[lanes[i]].beats_since_reset, checks[lanes[i]].records_since_reset));
    end
  endtask

  task automatic check_shadow_many(int lanes[$], int configurations[$]);
    for (int register = 0; register < 5; register++) begin
      logic [15:0] wanted[$];
      foreach (lanes[i])
        wanted.push_back(configurations[i] < 0 ? 16'h0 : config_register(configurations[i], register));
      expect_read_many(lanes, register, register_mask(register), wanted);
    end
  endtask

  task automatic register_errors(int lane);
    int ids[$];
    ids.push_back(send(lane_hop(lane), 0, 7, 16'h0));
    ids.push_back(send(lane_hop(lane), 0, 15, 16'h0));
    ids.push_back(send(lane_hop(lane), 1, 7, 16'h1234));
    ids.push_back(send(lane_hop(lane), 1, 15, 16'h1234));
    for (int register = 6; register <= 14; register++)
      if (register != 7)
        ids.push_back(send(lane_hop(lane), 1, register, 16'hFFFF));
    foreach (ids[i])
      expect_status(ids[i], STATUS_ERROR, $sformatf("lane %0d error access %0d", lane, i));
    ids.delete();
    for (int register = 0; register <= 14; register++)
      if (register != 7)
        ids.push_back(send(lane_hop(lane), 0, register, 16'h0));
    foreach (ids[i])
      expect_status(ids[i], STATUS_DONE, $sformatf("lane %0d read %0d", lane, i));
  endtask

endmodule
