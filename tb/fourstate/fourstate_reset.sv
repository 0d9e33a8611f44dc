// Clocks and both resets from power-up, in the order that +reset_order names
`timescale 1ns / 1ps

module fourstate_reset (
  output logic clk,
  output logic ring_clk,
  output logic rst_n,
  output logic ring_rst_n,
  output logic done
);
  import fourstate_pkg::*;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  // Offset so that no ring edge falls on a core edge
  initial begin
    ring_clk = 1'b0;
    #(RING_PERIOD_NS / 2 + 0.3);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Each reset falls where it is called and is low for exactly
  // RESET_CYCLES sampling edges of its clock
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
  endtask

  initial begin
    string order;
    order = "together";
    void'($value$plusargs("reset_order=%s", order));
    done = 1'b0;
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    repeat (2) @(posedge ring_clk);
    #0.1;

    case (order)
      "together": begin
        fork
          core_reset();
          ring_reset();
        join
      end
      // Power-up: both resets overlap; one of them is released well after the other
      "core_first": begin
        fork
          core_reset();
          begin
            ring_rst_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge ring_clk);
            wait (rst_n === 1'b1);
            repeat (8) @(posedge clk);
            @(posedge ring_clk);
            #0.1 ring_rst_n = 1'b1;
          end
        join
      end
      "ring_first": begin
        fork
          ring_reset();
          begin
            rst_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge clk);
            wait (ring_rst_n === 1'b1);
            repeat (2) @(posedge ring_clk);
            repeat (RESET_CYCLES) @(posedge clk);
            #0.1 rst_n = 1'b1;
          end
        join
      end
      default: $fatal(1, "unknown reset order %s", order);
    endcase

    $display("%t: both resets released (%s)", $realtime, order);
    done = 1'b1;
  end
endmodule
