// The array bench with the checks that stand beside it: tb_array runs as it is, and the register-read
// checker watches the ports of its ring agent
`timescale 1ns / 1ps

module tb_array_checked;

  tb_array tb ();

  tok_tb_read_bits read_bits (
    .ring_clk   (tb.ring.ring_clk),
    .ring_rst_n (tb.ring.ring_rst_n),
    .in_valid   (tb.ring.in_valid),
    .in_head    (tb.ring.in_head),
    .in_data    (tb.ring.in_data),
    .out_valid  (tb.ring.out_valid),
    .out_head   (tb.ring.out_head),
    .out_data   (tb.ring.out_data),
    .nodes      (tb.ring.nodes),
    .learning   (tb.ring.learning)
  );

endmodule
