// Delimiter matcher, lane stages 5 and 6.
// Stage 5 finds the delimiter at all 32 positions (three lookahead bytes come from the next beat) and turns each
// 4-byte block into a function on the overlap state, the number of bytes of the next position still covered by an
// accepted match. It also walks each block from all four entry states. Stage 6 finishes the parallel prefix of the
// block functions, applies it to the carried state and picks each block's walk by its entry state.
module tok_match (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_term,
  input  logic         beat_last,
  output logic         beat_ready,

  input  logic         cfg_pending,
  input  logic [31:0]  cfg_delim,
  input  logic [2:0]   cfg_len,
  input  logic [15:0]  cfg_part,
  input  logic         cfg_enable,
  output logic         cfg_adopt,
  output logic         cfg_active,
  output logic         in_batch,

  input  logic [2:0]   go,
  output logic         match_valid,
  output logic [255:0] match_data,
  output logic [31:0]  match_term,
  output logic [31:0]  match_null_record,
  output logic [31:0]  match_window,
  output logic         match_first,
  output logic         match_last,
  output logic [15:0]  match_part_m1,
  output logic [31:0]  match_accept,
  output logic [31:0]  match_cover
);

  // Walk one block from an entry state
  function automatic logic [9:0] walk_block(input logic [1:0] state_in, input logic [3:0] candidate,
                                            input logic [3:0] term, input logic [1:0] len_m1);
    logic [1:0] state;
    logic [3:0] accept;
    logic [3:0] covered;
    state = state_in;
    for (int i = 0; i < 4; i++) begin
      if (term[i]) begin
        accept[i] = 1'b0;
        covered[i] = 1'b0;
        state = 2'd0;
      end else if (state != 2'd0) begin
        accept[i] = 1'b0;
        covered[i] = 1'b1;
        state = state - 2'd1;
      end else if (candidate[i]) begin
        accept[i] = 1'b1;
        covered[i] = 1'b1;
        state = len_m1;
      end else begin
        accept[i] = 1'b0;
        covered[i] = 1'b0;
      end
    end
    return {state, accept, covered};
  endfunction

  // Apply a state function, held as four 2-bit entries
  function automatic logic [1:0] apply(input logic [7:0] func, input logic [1:0] state);
    return func[2 * state +: 2];
  endfunction

  function automatic logic [7:0] compose(input logic [7:0] outer, input logic [7:0] inner);
    logic [7:0] result;
    for (int s = 0; s < 4; s++) begin
      result[2 * s +: 2] = apply(outer, inner[2 * s +: 2]);
    end
    return result;
  endfunction

  // Entry and stage-5 hold register
  logic         step;
  logic [31:0]  step_window;
  logic [255:0] hold_data;
  logic [127:0] hold_equal;
  logic [31:0]  hold_term;
  logic         hold_last;
  logic         hold_first;
  logic [31:0]  hold_delim;
  logic [1:0]   hold_len_m1;
  logic [15:0]  hold_part_m1;
  logic [23:0]  look_data;
  logic [2:0]   look_term;

  tok_match_entry u_entry (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_term    (beat_term),
    .beat_last    (beat_last),
    .beat_ready   (beat_ready),
    .cfg_pending  (cfg_pending),
    .cfg_delim    (cfg_delim),
    .cfg_len      (cfg_len),
    .cfg_part     (cfg_part),
    .cfg_enable   (cfg_enable),
    .cfg_adopt    (cfg_adopt),
    .cfg_active   (cfg_active),
    .in_batch     (in_batch),
    .go           (go[0]),
    .step         (step),
    .step_window  (step_window),
    .hold_data    (hold_data),
    .hold_equal   (hold_equal),
    .hold_term    (hold_term),
    .hold_last    (hold_last),
    .hold_first   (hold_first),
    .hold_delim   (hold_delim),
    .hold_len_m1  (hold_len_m1),
    .hold_part_m1 (hold_part_m1),
    .look_data    (look_data),
    .look_term    (look_term)
  );

  // Stage 5: delimiter found at every position
  logic [31:0] candidate;

  always_comb begin
    for (int pos = 0; pos < 32; pos++) begin
      logic [3:0] hit;
      for (int j = 0; j < 4; j++) begin
        if (pos + j < 32) begin
          hit[j] = hold_equal[4 * (pos + j) + j] && !hold_term[pos + j];
        end else begin
          hit[j] = (look_data[8 * (pos + j - 32) +: 8] == hold_delim[8 * j +: 8]) && !look_term[pos + j - 32];
        end
      end
      candidate[pos] = hit[0]
                     && (hit[1] || hold_len_m1 < 2'd1)
                     && (hit[2] || hold_len_m1 < 2'd2)
                     && (hit[3] || hold_len_m1 < 2'd3);
    end
  end

  // Stage 5: block functions and walks from every entry state
  logic [7:0] block_func [8];
  logic [7:0] block_walk [8][4];

  always_comb begin
    for (int block = 0; block < 8; block++) begin
      for (int s = 0; s < 4; s++) begin
        logic [9:0] walked;
        walked = walk_block(2'(s), candidate[4 * block +: 4], hold_term[4 * block +: 4], hold_len_m1);
        block_func[block][2 * s +: 2] = walked[9:8];
        block_walk[block][s] = walked[7:0];
      end
    end
  end

  // Stage 5: first prefix level
  logic [7:0] pair_func [8];

  always_comb begin
    pair_func[0] = block_func[0];
    for (int block = 1; block < 8; block++) begin
      pair_func[block] = compose(block_func[block], block_func[block - 1]);
    end
  end

  // Stage 5: NULL flag of the record each byte belongs to
  logic [31:0] null_flag;
  logic [31:0] null_record;

  always_comb begin
    logic [31:0] seen;
    for (int pos = 0; pos < 32; pos++) begin
      null_flag[pos] = hold_data[8 * pos];
    end
    seen = hold_term;
    null_record = hold_term & null_flag;
    for (int level = 0; level < 5; level++) begin
      for (int pos = 0; pos < 32; pos++) begin
        if (pos + (1 << level) < 32) begin
          if (!seen[pos]) begin
            null_record[pos] = null_record[pos + (1 << level)];
          end
          seen[pos] = seen[pos] | seen[pos + (1 << level)];
        end
      end
    end
  end

  // Stage-6 register
  logic         s6_valid;
  logic [255:0] s6_data;
  logic [31:0]  s6_term;
  logic [31:0]  s6_null_record;
  logic [31:0]  s6_window;
  logic         s6_first;
  logic         s6_last;
  logic [15:0]  s6_part_m1;
  logic [7:0]   s6_pair_func [8];
  logic [7:0]   s6_block_walk [8][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else if (go[1]) begin
      s6_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (go[1] && step) begin
      s6_data <= hold_data;
      s6_term <= hold_term;
      s6_null_record <= null_record;
      s6_window <= step_window;
      s6_first <= hold_first;
      s6_last <= hold_last;
      s6_part_m1 <= hold_part_m1;
      s6_pair_func <= pair_func;
      s6_block_walk <= block_walk;
    end
  end

  // Stage 6: remaining prefix levels
  logic [7:0] prefix_func [8];

  always_comb begin
    prefix_func = s6_pair_func;
    for (int level = 1; level < 3; level++) begin
      for (int block = 7; block >= 0; block--) begin
        if (block >= (1 << level)) begin
          prefix_func[block] = compose(prefix_func[block], prefix_func[block - (1 << level)]);
        end
      end
    end
  end

  // Overlap state carried between steps
  logic [1:0] overlap;
  logic [1:0] overlap_in;

  assign overlap_in = s6_first ? 2'd0 : overlap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overlap <= 2'd0;
    end else if (go[1] && s6_valid) begin
      overlap <= apply(prefix_func[7], overlap_in);
    end
  end

  // Stage 6: pick each block's walk by its entry state
  logic [31:0] accept;
  logic [31:0] covered;

  always_comb begin
    logic [1:0] entry [8];
    entry[0] = overlap_in;
    for (int block = 1; block < 8; block++) begin
      entry[block] = apply(prefix_func[block - 1], overlap_in);
    end
    for (int block = 0; block < 8; block++) begin
      logic [7:0] walked;
      walked = s6_block_walk[block][entry[block]];
      accept[4 * block +: 4] = walked[7:4];
      covered[4 * block +: 4] = walked[3:0];
    end
  end

  // Stage-7 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else if (go[2]) begin
      match_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go[2] && s6_valid) begin
      match_data <= s6_data;
      match_term <= s6_term;
      match_null_record <= s6_null_record;
      match_window <= s6_window;
      match_first <= s6_first;
      match_last <= s6_last;
      match_part_m1 <= s6_part_m1;
      match_accept <= accept;
      match_cover <= covered;
    end
  end

endmodule
