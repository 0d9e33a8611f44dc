// End serializer: turns end-queue entries into end offsets, two per cycle.
// The head entry gives up its two lowest terminators per cycle. Each offset is the entry's starting value offset plus
// the kept bytes of the beat up to that terminator, counted and added in two further stages.
module tok_serializer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [31:0] head_term,
  input  logic [31:0] head_null,
  input  logic [31:0] head_kept,
  input  logic [31:0] head_offset,
  input  logic [5:0]  head_count,
  input  logic        head_last,
  output logic        pop,

  output logic        ends_valid,
  output logic [63:0] ends_data,
  output logic [1:0]  ends_keep,
  output logic [3:0]  ends_user,
  input  logic        ends_ready
);

  logic advance;

  assign advance = !ends_valid || ends_ready;

  // Entry being serialized
  logic        entry_valid;
  logic [31:0] entry_term;
  logic [31:0] entry_null;
  logic [31:0] entry_kept;
  logic [31:0] entry_offset;
  logic [5:0]  entry_left;
  logic        entry_last;

  // Terminators below each position, saturating at two
  logic [1:0] below [32];

  always_comb begin
    logic [1:0] seen [32];
    for (int pos = 0; pos < 32; pos++) begin
      seen[pos] = {1'b0, entry_term[pos]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int pos = 31; pos >= 0; pos--) begin
        if (pos >= (1 << level)) begin
          logic [2:0] sum;
          sum = {1'b0, seen[pos]} + {1'b0, seen[pos - (1 << level)]};
          seen[pos] = (sum > 3'd2) ? 2'd2 : sum[1:0];
        end
      end
    end
    below[0] = 2'd0;
    for (int pos = 1; pos < 32; pos++) begin
      below[pos] = seen[pos - 1];
    end
  end

  logic [31:0] upto_first;
  logic [31:0] upto_second;
  logic [31:0] rest;

  always_comb begin
    for (int pos = 0; pos < 32; pos++) begin
      upto_first[pos] = (below[pos] == 2'd0);
      upto_second[pos] = (below[pos] != 2'd2);
      rest[pos] = entry_term[pos] && (below[pos] == 2'd2);
    end
  end

  logic take;
  logic done;
  logic load;

  assign take = entry_valid && advance;
  assign done = (entry_left <= 6'd2);
  assign load = (!entry_valid || (take && done)) && head_valid;
  assign pop = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (load) begin
      entry_valid <= 1'b1;
    end else if (take && done) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entry_term <= head_term;
      entry_null <= head_null;
      entry_kept <= head_kept;
      entry_offset <= head_offset;
      entry_left <= head_count;
      entry_last <= head_last;
    end else if (take) begin
      entry_term <= rest;
      entry_left <= entry_left - 6'd2;
    end
  end

  // Slot stage
  logic        slot_valid;
  logic [31:0] slot_first;
  logic [31:0] slot_second;
  logic [31:0] slot_kept;
  logic [31:0] slot_offset;
  logic [1:0]  slot_keep;
  logic [1:0]  slot_null;
  logic [1:0]  slot_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (advance) begin
      slot_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot_first <= upto_first;
      slot_second <= upto_second;
      slot_kept <= entry_kept;
      slot_offset <= entry_offset;
      slot_keep <= (entry_left >= 6'd2) ? 2'b11 : 2'b01;
      slot_null[0] <= |(entry_null & entry_term & upto_first);
      slot_null[1] <= |(entry_null & entry_term & upto_second & ~upto_first);
      slot_end[0] <= entry_last && (entry_left == 6'd1);
      slot_end[1] <= entry_last && (entry_left == 6'd2);
    end
  end

  function automatic logic [5:0] popcount(input logic [31:0] bits);
    logic [5:0] total;
    total = 6'd0;
    for (int i = 0; i < 32; i++) begin
      total = total + {5'd0, bits[i]};
    end
    return total;
  endfunction

  // Count stage
  logic        count_valid;
  logic [5:0]  count_first;
  logic [5:0]  count_second;
  logic [31:0] count_offset;
  logic [1:0]  count_keep;
  logic [3:0]  count_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else if (advance) begin
      count_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && slot_valid) begin
      count_first <= popcount(slot_kept & slot_first);
      count_second <= popcount(slot_kept & slot_second);
      count_offset <= slot_offset;
      count_keep <= slot_keep;
      count_user <= {slot_end, slot_null};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_valid <= 1'b0;
    end else if (advance) begin
      ends_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && count_valid) begin
      ends_data[31:0] <= count_offset + {26'd0, count_first};
      ends_data[63:32] <= (count_keep[1]) ? count_offset + {26'd0, count_second} : 32'd0;
      ends_keep <= count_keep;
      ends_user <= count_user;
    end
  end

endmodule
