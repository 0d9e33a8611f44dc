// Part selector, lane stage 8, and the value-offset counter behind it.
// A byte is kept when its field index equals n. The field state carried between steps is held as the number of
// matches still to pass before field n starts (g), so each byte only compares its small local count against g minus
// the count at its block entry. Every step then goes through a popcount stage to the offset counter, and steps that
// hold terminators are written to the end queue with their starting value offset.
module tok_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   go,

  input  logic         field_valid,
  input  logic [255:0] field_data,
  input  logic [31:0]  field_term,
  input  logic [31:0]  field_drop,
  input  logic [31:0]  field_window,
  input  logic         field_first,
  input  logic         field_last,
  input  logic [15:0]  field_part_m1,
  input  logic [95:0]  field_local,
  input  logic [31:0]  field_restart,
  input  logic [47:0]  field_entry_count,
  input  logic [7:0]   field_entry_open,
  input  logic [5:0]   field_end_count,
  input  logic         field_has_term,

  output logic         kept_valid,
  output logic         kept_valid_next,
  output logic [255:0] kept_data,
  output logic [31:0]  kept_mask,
  input  logic         kept_ready,

  output logic         end_request,
  output logic         end_request_next,
  output logic [31:0]  end_term,
  output logic [31:0]  end_null,
  output logic [31:0]  end_kept,
  output logic [31:0]  end_offset,
  output logic [5:0]   end_count,
  output logic         end_last
);

  // Matches still to pass before field n, or -1 once it is behind us
  logic signed [16:0] remaining;
  logic signed [16:0] part_m1;
  logic signed [16:0] base;
  logic signed [16:0] restart_base;
  logic signed [16:0] remaining_next;
  logic signed [16:0] field_count;

  assign part_m1 = {1'b0, field_part_m1};
  assign base = field_first ? part_m1 : remaining;
  assign restart_base = field_has_term ? part_m1 : base;
  assign field_count = {11'd0, field_end_count};
  assign remaining_next = restart_base - field_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= -17'sd1;
    end else if (go[0] && field_valid) begin
      remaining <= remaining_next[16] ? -17'sd1 : remaining_next;
    end
  end

  // Field compare per byte
  logic [31:0] in_part;

  always_comb begin
    logic part_small;
    part_small = (field_part_m1 < 16'd5);
    for (int block = 0; block < 8; block++) begin
      logic signed [16:0] target;
      logic               target_small;
      logic [6:0]         delta;
      logic               delta_ok;
      target = field_entry_open[block] ? base : part_m1;
      target_small = (target[16:6] == 11'd0);
      delta = {1'b0, target[5:0]} - {1'b0, field_entry_count[6 * block +: 6]};
      delta_ok = target_small && !delta[6] && (delta[5:0] < 6'd5);
      for (int i = 0; i < 4; i++) begin
        int pos;
        logic [2:0] count;
        pos = 4 * block + i;
        count = field_local[3 * pos +: 3];
        if (field_restart[pos]) begin
          in_part[pos] = part_small && (count == field_part_m1[2:0]);
        end else begin
          in_part[pos] = delta_ok && (count == delta[2:0]);
        end
      end
    end
  end

  logic [31:0] keep;

  assign keep = in_part & ~field_drop;

  // Kept stream register
  always_comb begin
    if (!rst_n) begin
      kept_valid_next = 1'b0;
    end else if (go[0]) begin
      kept_valid_next = field_valid;
    end else if (kept_ready) begin
      kept_valid_next = 1'b0;
    end else begin
      kept_valid_next = kept_valid;
    end
  end

  always_ff @(posedge clk) begin
    kept_valid <= kept_valid_next;
  end

  always_ff @(posedge clk) begin
    if (go[0] && field_valid) begin
      kept_data <= field_data;
      kept_mask <= keep;
    end
  end

  // End path: popcount stage
  logic        count_valid;
  logic [31:0] count_term;
  logic [31:0] count_null;
  logic [31:0] count_kept;
  logic        count_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else if (go[1]) begin
      count_valid <= field_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go[1] && field_valid) begin
      count_term <= field_term & field_window;
      for (int pos = 0; pos < 32; pos++) begin
        count_null[pos] <= field_data[8 * pos];
      end
      count_kept <= keep;
      count_last <= field_last;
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

  // End path: offset stage
  logic        offset_valid;
  logic [31:0] offset_term;
  logic [31:0] offset_null;
  logic [31:0] offset_kept;
  logic        offset_last;
  logic [5:0]  offset_kept_count;
  logic [5:0]  offset_term_count;
  logic [31:0] value_offset;

  logic offset_valid_next;
  logic offset_load;

  assign offset_valid_next = rst_n && (go[1] ? count_valid : offset_valid);
  assign offset_load = go[1] && count_valid;

  always_ff @(posedge clk) begin
    offset_valid <= offset_valid_next;
  end

  always_ff @(posedge clk) begin
    if (offset_load) begin
      offset_term <= count_term;
      offset_null <= count_null & count_term;
      offset_kept <= count_kept;
      offset_last <= count_last;
      offset_kept_count <= popcount(count_kept);
      offset_term_count <= popcount(count_term);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_offset <= 32'd0;
    end else if (go[1] && offset_valid) begin
      value_offset <= offset_last ? 32'd0 : value_offset + {26'd0, offset_kept_count};
    end
  end

  assign end_request = offset_valid && (offset_term != 32'd0);
  assign end_request_next = offset_valid_next && ((offset_load ? count_term : offset_term) != 32'd0);
  assign end_term = offset_term;
  assign end_null = offset_null;
  assign end_kept = offset_kept;
  assign end_offset = value_offset;
  assign end_count = offset_term_count;
  assign end_last = offset_last;

endmodule
