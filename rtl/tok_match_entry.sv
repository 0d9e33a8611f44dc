// Matcher entry: input skid, stage-5 hold register and configuration adoption.
// A beat whose last bytes may start a match waits in the hold register for the first bytes of the next beat. If the
// input has a gap, the bytes up to the beat's last terminator go ahead as a first pass and the rest follows with the
// next beat, so no record end waits for more input. Sets are adopted only while no batch is open at this entry.
module tok_match_entry (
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

  input  logic         go,
  output logic         step,
  output logic [31:0]  step_window,
  output logic [255:0] hold_data,
  output logic [127:0] hold_equal,
  output logic [31:0]  hold_term,
  output logic         hold_last,
  output logic         hold_first,
  output logic [31:0]  hold_delim,
  output logic [1:0]   hold_len_m1,
  output logic [15:0]  hold_part_m1,
  output logic [23:0]  look_data,
  output logic [2:0]   look_term
);

  // Skid register behind the registered ready
  logic         ready_q;
  logic         skid_valid;
  logic         skid_valid_look;
  logic [255:0] skid_data;
  logic [31:0]  skid_term;
  logic         skid_last;

  // Stage-5 hold register
  logic         hold_valid;
  logic         hold_split;

  // Active configuration, cleared only by adopting the zero set
  logic [31:0]  active_delim;
  logic [1:0]   active_len_m1;
  logic [15:0]  active_part_m1;
  logic         active_enable;

  logic         batch_open;

  assign beat_ready = ready_q;
  assign cfg_active = active_enable;
  assign in_batch = batch_open;

  // Adoption
  logic adopt_now;
  logic cfg_valid;

  assign cfg_valid = cfg_enable && (cfg_len >= 3'd1) && (cfg_len <= 3'd4) && (cfg_part != 16'd0);
  // cfg_pending falls at the edge that takes cfg_adopt, so no second adoption
  // can follow. A register to block one would only hold an unknown start
  // state in four-state simulation until the lane's next core reset.
  assign adopt_now = cfg_pending && !ready_q && (!batch_open || !active_enable);
  assign cfg_adopt = adopt_now;

  always_ff @(posedge clk) begin
    if (adopt_now) begin
      active_delim <= cfg_delim;
      active_len_m1 <= cfg_valid ? 2'(cfg_len - 3'd1) : 2'd0;
      active_part_m1 <= cfg_part - 16'd1;
      active_enable <= cfg_valid;
    end
  end

  // Bytes up to the last terminator
  logic [31:0] upto_last;

  always_comb begin
    upto_last = hold_term;
    for (int level = 0; level < 5; level++) begin
      for (int pos = 0; pos < 32; pos++) begin
        if (pos + (1 << level) < 32) begin
          upto_last[pos] = upto_last[pos] | upto_last[pos + (1 << level)];
        end
      end
    end
  end

  // Lookahead from the next beat of the batch
  logic look_valid;
  logic need_look;
  logic full_ok;
  logic first_pass_ok;

  // skid_valid also steers the 256-bit load, so the lookahead takes its own
  // copy to stay off that fan-out
  assign look_valid = skid_valid_look || beat_valid;
  assign need_look = !hold_last && (hold_len_m1 != 2'd0) && !hold_term[31];
  assign full_ok = !need_look || look_valid;
  assign first_pass_ok = need_look && !look_valid && (|hold_term) && !hold_split;

  assign look_data = skid_valid_look ? skid_data[23:0] : beat_data[23:0];
  assign look_term = (!need_look || !look_valid) ? 3'b111 : (skid_valid_look ? skid_term[2:0] : beat_term[2:0]);

  assign step = hold_valid && (full_ok || first_pass_ok);

  always_comb begin
    if (hold_last || first_pass_ok) begin
      step_window = upto_last;
    end else if (hold_split) begin
      step_window = ~upto_last;
    end else begin
      step_window = '1;
    end
  end

  // Loading the hold register
  logic hold_free;
  logic load_ok;
  logic fire;
  logic load;
  logic source_last;

  assign hold_free = hold_valid && go && full_ok;
  assign load_ok = (!hold_valid || hold_free) && !adopt_now && active_enable;
  assign fire = beat_valid && ready_q;
  assign load = load_ok && (skid_valid || fire);
  assign source_last = skid_valid ? skid_last : beat_last;

  // Delimiter compare on the way into the hold register, to keep the delimiter's fan-out out of stage 5
  logic [255:0] source_data;
  logic [127:0] source_equal;

  assign source_data = skid_valid ? skid_data : beat_data;

  always_comb begin
    for (int pos = 0; pos < 32; pos++) begin
      for (int j = 0; j < 4; j++) begin
        source_equal[4 * pos + j] = (source_data[8 * pos +: 8] == active_delim[8 * j +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hold_data <= source_data;
      hold_equal <= source_equal;
      hold_term <= skid_valid ? skid_term : beat_term;
      hold_last <= source_last;
      hold_first <= !batch_open;
      hold_delim <= active_delim;
      hold_len_m1 <= active_len_m1;
      hold_part_m1 <= active_part_m1;
    end
    if (!skid_valid && fire && !load_ok) begin
      skid_data <= beat_data;
      skid_term <= beat_term;
      skid_last <= beat_last;
    end
  end

  // Control state
  logic skid_valid_next;
  logic batch_next;
  logic enable_next;

  assign skid_valid_next = skid_valid ? !load : (fire && !load_ok);
  assign batch_next = load ? !source_last : batch_open;
  assign enable_next = adopt_now ? cfg_valid : active_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
      skid_valid_look <= 1'b0;
      hold_valid <= 1'b0;
      hold_split <= 1'b0;
      batch_open <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next && enable_next && !(cfg_pending && (!batch_next || !enable_next));
      skid_valid <= skid_valid_next;
      skid_valid_look <= skid_valid_next;
      batch_open <= batch_next;

      if (load) begin
        hold_valid <= 1'b1;
        hold_split <= 1'b0;
      end else if (hold_free) begin
        hold_valid <= 1'b0;
      end else if (go && hold_valid && first_pass_ok) begin
        hold_split <= 1'b1;
      end
    end
  end

endmodule
