// Top registers on the ring: ID, LANES and SCRATCH behind node hop 0

module tok_top_regs #(
    parameter int LANES = 8
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        in_valid,
    input  logic        in_head,
    input  logic [15:0] in_data,
    output logic        out_valid,
    output logic        out_head,
    output logic [15:0] out_data
);

    localparam logic [15:0] ARRAY_ID = 16'h5450;

    localparam logic [3:0] ADDR_ID = 4'd0;
    localparam logic [3:0] ADDR_LANES = 4'd1;
    localparam logic [3:0] ADDR_SCRATCH = 4'd2;

    localparam logic [1:0] STATUS_DONE = 2'b01;
    localparam logic [1:0] STATUS_ERROR = 2'b11;

    logic        acc_write;
    logic [3:0]  acc_addr;
    logic [1:0]  acc_status;
    logic        wr_valid;
    logic [3:0]  wr_addr;
    logic [15:0] wr_data;
    logic [3:0]  rd_addr;
    logic [15:0] rd_data;

    tok_ring_node u_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .in_valid   (in_valid),
        .in_head    (in_head),
        .in_data    (in_data),
        .out_valid  (out_valid),
        .out_head   (out_head),
        .out_data   (out_data),
        .acc_req    (),
        .acc_write  (acc_write),
        .acc_addr   (acc_addr),
        .acc_status (acc_status),
        .wr_valid   (wr_valid),
        .wr_addr    (wr_addr),
        .wr_data    (wr_data),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data)
    );

    // Access status
    always_comb begin
        case (acc_addr)
            ADDR_ID, ADDR_LANES: acc_status = acc_write ? STATUS_ERROR : STATUS_DONE;
            ADDR_SCRATCH: acc_status = STATUS_DONE;
            default: acc_status = STATUS_ERROR;
        endcase
    end

    // SCRATCH
    logic [15:0] scratch_q;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            scratch_q <= '0;
        end else if (wr_valid && wr_addr == ADDR_SCRATCH) begin
            scratch_q <= wr_data;
        end
    end

    // Read data
    always_comb begin
        case (rd_addr)
            ADDR_ID: rd_data = ARRAY_ID;
            ADDR_LANES: rd_data = 16'(LANES);
            ADDR_SCRATCH: rd_data = scratch_q;
            default: rd_data = '0;
        endcase
    end

endmodule
