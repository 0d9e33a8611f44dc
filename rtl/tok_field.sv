// Field counter, lane stage 7.
// Accepted matches are counted per 4-byte block, restarting after each terminator, and a segmented prefix over the
// eight blocks gives the count at each block's entry. The select stage adds the carried field state to these.
module tok_field (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         go,

  input  logic         match_valid,
  input  logic [255:0] match_data,
  input  logic [31:0]  match_term,
  input  logic [31:0]  match_null_record,
  input  logic [31:0]  match_window,
  input  logic         match_first,
  input  logic         match_last,
  input  logic [15:0]  match_part_m1,
  input  logic [31:0]  match_accept,
  input  logic [31:0]  match_cover,

  output logic         field_valid,
  output logic [255:0] field_data,
  output logic [31:0]  field_term,
  output logic [31:0]  field_drop,
  output logic [31:0]  field_window,
  output logic         field_first,
  output logic         field_last,
  output logic [15:0]  field_part_m1,
  output logic [95:0]  field_local,
  output logic [31:0]  field_restart,
  output logic [47:0]  field_entry_count,
  output logic [7:0]   field_entry_open,
  output logic [5:0]   field_end_count,
  output logic         field_has_term
);

  // Counts inside each block
  logic [95:0] local_count;
  logic [31:0] restart;
  logic [2:0]  block_count [8];
  logic        block_term [8];

  always_comb begin
    for (int block = 0; block < 8; block++) begin
      logic [2:0] count;
      logic       seen;
      count = 3'd0;
      seen = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (match_term[4 * block + i]) begin
          count = 3'd0;
          seen = 1'b1;
        end else begin
          count = count + {2'd0, match_accept[4 * block + i]};
        end
        local_count[3 * (4 * block + i) +: 3] = count;
        restart[4 * block + i] = seen;
      end
      block_count[block] = count;
      block_term[block] = seen;
    end
  end

  // Segmented prefix over blocks
  logic [5:0] prefix_count [8];
  logic       prefix_term [8];

  always_comb begin
    for (int block = 0; block < 8; block++) begin
      prefix_count[block] = {3'd0, block_count[block]};
      prefix_term[block] = block_term[block];
    end
    for (int level = 0; level < 3; level++) begin
      for (int block = 7; block >= 0; block--) begin
        if (block >= (1 << level)) begin
          if (!prefix_term[block]) begin
            prefix_count[block] = prefix_count[block] + prefix_count[block - (1 << level)];
          end
          prefix_term[block] = prefix_term[block] | prefix_term[block - (1 << level)];
        end
      end
    end
  end

  // Stage-8 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else if (go) begin
      field_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go && match_valid) begin
      field_data <= match_data;
      field_term <= match_term;
      field_drop <= match_term | match_null_record | match_cover | ~match_window;
      field_window <= match_window;
      field_first <= match_first;
      field_last <= match_last;
      field_part_m1 <= match_part_m1;
      field_local <= local_count;
      field_restart <= restart;
      field_entry_count[5:0] <= 6'd0;
      field_entry_open[0] <= 1'b1;
      for (int block = 1; block < 8; block++) begin
        field_entry_count[6 * block +: 6] <= prefix_count[block - 1];
        field_entry_open[block] <= !prefix_term[block - 1];
      end
      field_end_count <= prefix_count[7];
      field_has_term <= prefix_term[7];
    end
  end

endmodule
