// Lane parse half: matcher, field counter, part selector, end queue and serializer.
module tok_lane_parse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_term,
  input  logic         beat_last,
  output logic         beat_ready,

  output logic         kept_valid,
  output logic [255:0] kept_data,
  output logic [31:0]  kept_mask,
  input  logic         kept_ready,
  input  logic         kept_ready_next,

  output logic         ends_valid,
  output logic [63:0]  ends_data,
  output logic [1:0]   ends_keep,
  output logic [3:0]   ends_user,
  input  logic         ends_ready,

  input  logic         cfg_pending,
  input  logic [31:0]  cfg_delim,
  input  logic [2:0]   cfg_len,
  input  logic [15:0]  cfg_part,
  input  logic         cfg_enable,
  output logic         cfg_adopt,
  output logic         cfg_active,
  output logic         in_batch
);

  // Pipeline advance for stages 5 to 8 and the offset stages
  // The advance enables about 4,300 flip-flops, so it is registered from the
  // next state of the kept register, the end request and the queue level, and
  // each stage gets its own copy: entry, stages 6 and 7, field, kept path and
  // end path.
  logic       end_request;
  logic       kept_valid_next;
  logic       end_request_next;
  logic       queue_full_next;
  logic       go_next;
  logic [5:0] go;

  assign go_next = !(kept_valid_next && !kept_ready_next) && !(end_request_next && queue_full_next);

  always_ff @(posedge clk) begin
    go <= {6{go_next}};
  end

  // Matcher
  logic         match_valid;
  logic [255:0] match_data;
  logic [31:0]  match_term;
  logic [31:0]  match_null_record;
  logic [31:0]  match_window;
  logic         match_first;
  logic         match_last;
  logic [15:0]  match_part_m1;
  logic [31:0]  match_accept;
  logic [31:0]  match_cover;

  tok_match u_match (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_term         (beat_term),
    .beat_last         (beat_last),
    .beat_ready        (beat_ready),
    .cfg_pending       (cfg_pending),
    .cfg_delim         (cfg_delim),
    .cfg_len           (cfg_len),
    .cfg_part          (cfg_part),
    .cfg_enable        (cfg_enable),
    .cfg_adopt         (cfg_adopt),
    .cfg_active        (cfg_active),
    .in_batch          (in_batch),
    .go                (go[2:0]),
    .match_valid       (match_valid),
    .match_data        (match_data),
    .match_term        (match_term),
    .match_null_record (match_null_record),
    .match_window      (match_window),
    .match_first       (match_first),
    .match_last        (match_last),
    .match_part_m1     (match_part_m1),
    .match_accept      (match_accept),
    .match_cover       (match_cover)
  );

  // Field counter
  logic         field_valid;
  logic [255:0] field_data;
  logic [31:0]  field_term;
  logic [31:0]  field_drop;
  logic [31:0]  field_window;
  logic         field_first;
  logic         field_last;
  logic [15:0]  field_part_m1;
  logic [95:0]  field_local;
  logic [31:0]  field_restart;
  logic [47:0]  field_entry_count;
  logic [7:0]   field_entry_open;
  logic [5:0]   field_end_count;
  logic         field_has_term;

  tok_field u_field (
    .clk               (clk),
    .rst_n             (rst_n),
    .go                (go[3]),
    .match_valid       (match_valid),
    .match_data        (match_data),
    .match_term        (match_term),
    .match_null_record (match_null_record),
    .match_window      (match_window),
    .match_first       (match_first),
    .match_last        (match_last),
    .match_part_m1     (match_part_m1),
    .match_accept      (match_accept),
    .match_cover       (match_cover),
    .field_valid       (field_valid),
    .field_data        (field_data),
    .field_term        (field_term),
    .field_drop        (field_drop),
    .field_window      (field_window),
    .field_first       (field_first),
    .field_last        (field_last),
    .field_part_m1     (field_part_m1),
    .field_local       (field_local),
    .field_restart     (field_restart),
    .field_entry_count (field_entry_count),
    .field_entry_open  (field_entry_open),
    .field_end_count   (field_end_count),
    .field_has_term    (field_has_term)
  );

  // Part selector and offset counter
  logic [31:0] end_term;
  logic [31:0] end_null;
  logic [31:0] end_kept;
  logic [31:0] end_offset;
  logic [5:0]  end_count;
  logic        end_last;

  tok_select u_select (
    .clk               (clk),
    .rst_n             (rst_n),
    .go                (go[5:4]),
    .field_valid       (field_valid),
    .field_data        (field_data),
    .field_term        (field_term),
    .field_drop        (field_drop),
    .field_window      (field_window),
    .field_first       (field_first),
    .field_last        (field_last),
    .field_part_m1     (field_part_m1),
    .field_local       (field_local),
    .field_restart     (field_restart),
    .field_entry_count (field_entry_count),
    .field_entry_open  (field_entry_open),
    .field_end_count   (field_end_count),
    .field_has_term    (field_has_term),
    .kept_valid        (kept_valid),
    .kept_valid_next   (kept_valid_next),
    .kept_data         (kept_data),
    .kept_mask         (kept_mask),
    .kept_ready        (kept_ready),
    .end_request       (end_request),
    .end_request_next  (end_request_next),
    .end_term          (end_term),
    .end_null          (end_null),
    .end_kept          (end_kept),
    .end_offset        (end_offset),
    .end_count         (end_count),
    .end_last          (end_last)
  );

  // End queue
  logic        head_valid;
  logic [31:0] head_term;
  logic [31:0] head_null;
  logic [31:0] head_kept;
  logic [31:0] head_offset;
  logic [5:0]  head_count;
  logic        head_last;
  logic        head_pop;

  tok_end_queue u_end_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (go[5] && end_request),
    .push_term   (end_term),
    .push_null   (end_null),
    .push_kept   (end_kept),
    .push_offset (end_offset),
    .push_count  (end_count),
    .push_last   (end_last),
    .full_next   (queue_full_next),
    .head_valid  (head_valid),
    .head_term   (head_term),
    .head_null   (head_null),
    .head_kept   (head_kept),
    .head_offset (head_offset),
    .head_count  (head_count),
    .head_last   (head_last),
    .pop         (head_pop)
  );

  // Serializer
  tok_serializer u_serializer (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (head_valid),
    .head_term   (head_term),
    .head_null   (head_null),
    .head_kept   (head_kept),
    .head_offset (head_offset),
    .head_count  (head_count),
    .head_last   (head_last),
    .pop         (head_pop),
    .ends_valid  (ends_valid),
    .ends_data   (ends_data),
    .ends_keep   (ends_keep),
    .ends_user   (ends_user),
    .ends_ready  (ends_ready)
  );

endmodule
