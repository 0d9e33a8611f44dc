// End queue: eight beat entries between the part selector and the serializer.
module tok_end_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [31:0] push_term,
  input  logic [31:0] push_null,
  input  logic [31:0] push_kept,
  input  logic [31:0] push_offset,
  input  logic [5:0]  push_count,
  input  logic        push_last,
  output logic        full_next,

  output logic        head_valid,
  output logic [31:0] head_term,
  output logic [31:0] head_null,
  output logic [31:0] head_kept,
  output logic [31:0] head_offset,
  output logic [5:0]  head_count,
  output logic        head_last,
  input  logic        pop
);

  localparam int WIDTH = 32 * 4 + 6 + 1;

  logic [WIDTH-1:0] entry [8];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       level;
  logic [3:0]       level_next;

  assign level_next = rst_n ? level + {3'd0, push} - {3'd0, pop} : 4'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {push_last, push_count, push_offset, push_kept, push_null, push_term};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    level <= level_next;
  end

  assign full_next = level_next[3];
  assign head_valid = (level != 4'd0);
  assign {head_last, head_count, head_offset, head_kept, head_null, head_term} = entry[read_pointer];

endmodule
