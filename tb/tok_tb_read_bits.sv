// Register reads at the ring's ports: bits that a register's row does not list read 0 (interface
// specification, "Lane registers" and "Top registers").
//
// The checked benches (tb_array_checked, tb_lane_checked) attach it to their bench's ring agent, so every
// run that reads a register checks it. It keeps the words that the agent drove into ring_in and judges the
// words at ring_out: a data word is an answer to a read when the word that the ring took `nodes` edges
// before it was the data word of a read request, the one before that the request's header, and the header
// at ring_out in the edge before carries status done. The request's hop names the node that answered: the
// top's node at hop 0 of a ring with lanes behind it, a lane otherwise. Answers that a ring reset could
// have touched, and those of the one read that learns the ring's length, are left to the agent's own checks.
`timescale 1ns / 1ps

module tok_tb_read_bits #(
  parameter int HISTORY = 32
) (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        in_valid,
  input logic        in_head,
  input logic [15:0] in_data,
  input logic        out_valid,
  input logic        out_head,
  input logic [15:0] out_data,
  input int          nodes,
  input bit          learning
);
  localparam logic [1:0] STATUS_DONE = 2'b01;

  typedef struct packed {
    logic        seen;
    logic        reset_n;
    logic        learning;
    logic        valid;
    logic        head;
    logic [15:0] data;
  } word_t;

  word_t taken [0:HISTORY-1];
  longint edge_count = 0;
  logic previous_out_valid = 1'b0;
  logic previous_out_head = 1'b0;
  logic [15:0] previous_out_data = '0;
  longint answers_checked = 0;

  initial
    for (int i = 0; i < HISTORY; i++)
      taken[i] = '0;

  // The bits that each register's row lists. Addresses that answer with status error list none.
  function automatic logic [15:0] lane_listed(logic [3:0] register);
    case (register)
      4'd0, 4'd1, 4'd3: return 16'hFFFF;       // DELIM_LO, DELIM_HI, PART
      4'd2: return 16'h0007;                   // DELIM_LEN
      4'd4, 4'd5: return 16'h0001;             // ENABLE, COMMIT
      4'd6: return 16'h0007;                   // STATUS
      4'd8, 4'd9, 4'd10, 4'd11: return 16'hFFFF; // BEATS_LO/HI, RECORDS_LO/HI
      4'd12, 4'd13: return 16'h00FF;           // IN_LEVEL_MAX, VAL_LEVEL_MAX
      4'd14: return 16'h007F;                  // OFF_LEVEL_MAX
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] top_listed(logic [3:0] register);
    case (register)
      4'd0, 4'd2: return 16'hFFFF;             // ID, SCRATCH
      4'd1: return 16'h000F;                   // LANES
      default: return 16'h0000;
    endcase
  endfunction

  function automatic word_t taken_at(longint index);
    if (index < 0 || edge_count - index >= HISTORY)
      return '0;
    return taken[index % HISTORY];
  endfunction

  // no ring reset sampled from the request's header to the answer's data word
  function automatic bit reset_free(longint first);
    for (longint index = first; index < edge_count; index++)
      if (!taken_at(index).seen || !taken_at(index).reset_n)
        return 0;
    return ring_rst_n;
  endfunction

  always @(posedge ring_clk) begin
    word_t header;
    word_t data;
    bit top_node;
    logic [15:0] listed;
    header = taken_at(edge_count - nodes - 1);
    data = taken_at(edge_count - nodes);
    if (out_valid && !out_head && previous_out_valid && previous_out_head && previous_out_data[10:9] == STATUS_DONE
        && header.seen && header.valid && header.head && !header.learning && header.data[10:9] == 2'b00
        && !header.data[11] && int'(header.data[15:12]) < nodes && data.seen && data.valid && !data.head
        && reset_free(edge_count - nodes - 1)) begin
      top_node = nodes > 1 && header.data[15:12] == 4'd0;
      listed = top_node ? top_listed(header.data[3:0]) : lane_listed(header.data[3:0]);
      answers_checked++;
      if ((out_data & ~listed) !== 16'h0000) begin
        $display("ERROR at %0t ps: %s register %0d read at hop %0d answered %04x: bits outside %04x must read 0",
                 $time, top_node ? "top" : "lane", header.data[3:0], header.data[15:12], out_data, listed);
        $display("BENCH FAIL");
        $error("register read with unlisted bits set");
        $finish;
      end
    end
    previous_out_valid = out_valid;
    previous_out_head = out_head;
    previous_out_data = out_data;
    taken[edge_count % HISTORY] = '{1'b1, ring_rst_n, learning, in_valid, in_head, in_data};
    edge_count++;
  end

  // Every run reads registers, so a checker that judged no answer has lost its alignment with the ring.
  final
    if (answers_checked == 0) begin
      $display("ERROR: no register read was checked for unlisted bits");
      $display("BENCH FAIL");
      $error("no register read was checked for unlisted bits");
    end

endmodule
