// Input register stage at the lane's west edge

module tok_in_skid (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ready_allow,

    input  logic [255:0] in_tdata,
    input  logic [63:0]  in_tuser,
    input  logic         in_tlast,
    input  logic         in_tvalid,
    output logic         in_tready,

    input  logic         fifo_room,
    output logic         skid_valid,
    output logic [255:0] skid_data,
    output logic [63:0]  skid_user,
    output logic         skid_last
);

    // fifo_room leaves space for the beats taken while in_tready is falling
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            in_tready  <= 1'b0;
        end else begin
            skid_valid <= in_tvalid && in_tready;
            in_tready  <= ready_allow && fifo_room;
        end
    end

    always_ff @(posedge clk) begin
        skid_data <= in_tdata;
        skid_user <= in_tuser;
        skid_last <= in_tlast;
    end

endmodule
