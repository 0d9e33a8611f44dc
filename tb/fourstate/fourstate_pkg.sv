// Stimulus shared by the four-state benches

package fourstate_pkg;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 4;

  typedef struct {
    logic [255:0] data;
    logic [63:0] user;
    logic last;
  } beat_t;

  // Random beat of the input stream. Bytes are drawn from "ab," so the
  // delimiter "," finds matches, and a NULL flag is set only on a terminator
  // that directly follows another one or starts the batch.
  class beat_source;
    bit after_terminator = 1;
    int beats_in_batch = 0;

    function beat_t next();
      beat_t beat;
      bit has_terminator = 0;
      beat.user = '0;
      beat.last = 1'b0;
      for (int index = 0; index < 32; index++) begin
        if ($urandom_range(7) == 0) begin
          beat.data[8*index +: 8] = 8'h00;
          beat.user[index] = 1'b1;
          beat.user[32 + index] = after_terminator && $urandom_range(3) == 0;
          after_terminator = 1;
          has_terminator = 1;
        end else begin
          case ($urandom_range(2))
            0: beat.data[8*index +: 8] = "a";
            1: beat.data[8*index +: 8] = "b";
            default: beat.data[8*index +: 8] = ",";
          endcase
          after_terminator = 0;
        end
      end
      beats_in_batch++;
      if (has_terminator && beats_in_batch >= $urandom_range(6, 2)) begin
        beat.last = 1'b1;
        beats_in_batch = 0;
        after_terminator = 1;
      end
      return beat;
    endfunction
  endclass

  function automatic logic [15:0] ring_header(int hop, bit write, int address);
    return {4'(hop), write, 2'b00, 5'b0, 4'(address)};
  endfunction

  // Register writes that enable a lane with delimiter "," and part 2
  localparam int SETUP_WRITES = 5;
  localparam int SETUP_ADDRESS [SETUP_WRITES] = '{0, 2, 3, 4, 5};
  localparam logic [15:0] SETUP_VALUE [SETUP_WRITES] = '{16'h002c, 16'd1, 16'd2, 16'd1, 16'd1};

endpackage
