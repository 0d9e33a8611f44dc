// Reset distribution of the array: pin registers and one copy per destination

module tok_reset_stage #(
    parameter int LANES = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             ring_clk,
    input  logic             ring_rst_n,

    output logic [LANES-1:0] lane_rst_n,
    output logic [LANES-1:0] lane_ring_rst_n,
    output logic [LANES-1:0] in_rst_n,
    output logic             merge_rst_n,
    output logic [1:0]       out_rst_n,
    output logic             node_ring_rst_n,
    output logic             ring_run
);

    // Core reset
    // Every copy is exactly two registers behind the pin, so the lanes, the
    // input stages, the merges and the output slices leave reset together.
    logic rst_pin_q;
    logic [LANES-1:0] lane_rst_q;
    logic [LANES-1:0] in_rst_q;
    logic merge_rst_q;
    logic [1:0] out_rst_q;

    always_ff @(posedge clk) begin
        rst_pin_q <= rst_n;
        lane_rst_q <= {LANES{rst_pin_q}};
        in_rst_q <= {LANES{rst_pin_q}};
        merge_rst_q <= rst_pin_q;
        out_rst_q <= {2{rst_pin_q}};
    end

    assign lane_rst_n = lane_rst_q;
    assign in_rst_n = in_rst_q;
    assign merge_rst_n = merge_rst_q;
    assign out_rst_n = out_rst_q;

    // Ring reset
    // A word sent at the first edge that samples the pin high must find every
    // node out of reset, so the top node takes the pin itself and each lane one
    // registered copy, which has risen by the time the word reaches lane 0.
    logic ring_pin_q;
    logic [LANES-1:0] lane_ring_rst_q;

    always_ff @(posedge ring_clk) begin
        ring_pin_q <= ring_rst_n;
        lane_ring_rst_q <= {LANES{ring_rst_n}};
    end

    assign lane_ring_rst_n = lane_ring_rst_q;
    assign node_ring_rst_n = ring_rst_n;

    // Words still travelling through the lanes when the pin falls are blocked
    // at ring_out until the lanes' own copies have taken effect.
    assign ring_run = ring_pin_q;

endmodule
