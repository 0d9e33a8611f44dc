// Input register stage of one stream in the west strip

module tok_in_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pin_rst_n,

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

    // Beat register
    // No skid is needed: the lane raises its ready only with room for every
    // beat that can still arrive, this stage included.
    always_ff @(posedge clk) begin
        lane_tdata <= in_tdata;
        lane_tuser <= in_tuser;
        lane_tlast <= in_tlast;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_tvalid <= 1'b0;
        end else begin
            lane_tvalid <= in_tvalid & in_tready;
        end
    end

    // Ready at the pin
    // The pin's reset clears it at once, while the registered copy holds it
    // low until the lane has left reset.
    always_ff @(posedge clk) begin
        if (!pin_rst_n || !rst_n) begin
            in_tready <= 1'b0;
        end else begin
            in_tready <= lane_tready;
        end
    end

endmodule
