// Input stage of one stream in the west strip. The beat register drives the
// lane and holds its beat while the lane's ready is low. The pin ready is the
// lane's ready registered, so one more beat can arrive after the lane stops,
// and a spare entry catches it.

module tok_in_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pin_rst_n,
    input  logic         scan_en,

    input  logic [255:0] in_tdata,
    input  logic [63:0]  in_tuser,
    input  logic         in_tlast,
    input  logic         in_tvalid,
    output logic         in_tready,

    output logic [255:0] lane_tdata,
    output logic [63:0]  lane_tuser,
    output logic         lane_tlast,
    output logic         lane_tvalid,
    input  logic         lane_tready
);

    localparam int WIDTH = 256 + 64 + 1;

    logic             pin_take;
    logic             lane_free;
    logic             held_valid;
    logic             held_valid_next;
    logic [WIDTH-1:0] held_beat;
    logic [WIDTH-1:0] pin_beat;

    assign pin_take        = in_tvalid && in_tready;
    assign lane_free       = !lane_tvalid || lane_tready;
    assign held_valid_next = held_valid ? !lane_free : (pin_take && !lane_free);
    assign pin_beat        = {in_tlast, in_tuser, in_tdata};

    // Beat register
    logic lane_clk;

    tok_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_free),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
        {lane_tlast, lane_tuser, lane_tdata} <= held_valid ? held_beat : pin_beat;
    end

    // Spare entry
    // It loads in every cycle that it is empty; only the valid bit decides
    // whether the beat counts.
    logic held_clk;

    tok_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (!held_valid),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_beat <= pin_beat;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_tvalid <= 1'b0;
            held_valid  <= 1'b0;
        end else begin
            if (lane_free) begin
                lane_tvalid <= held_valid || pin_take;
            end
            held_valid <= held_valid_next;
        end
    end

    // Ready at the pin
    // The pin's reset clears it at once, while the registered copy holds it
    // low until the lane has left reset.
    always_ff @(posedge clk) begin
        if (!pin_rst_n || !rst_n) begin
            in_tready <= 1'b0;
        end else begin
            in_tready <= lane_tready && !held_valid_next;
        end
    end

endmodule
