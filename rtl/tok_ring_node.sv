// One node of the configuration ring. Every word is forwarded one ring_clk
// cycle later. A request header with hop 0 is answered here: the header leaves
// with the status that the register block gives, and the data word behind it
// is replaced by the read value or passed on as the written value. Data words
// that do not directly follow a header are dropped.

module tok_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        in_valid,
    input  logic        in_head,
    input  logic [15:0] in_data,
    output logic        out_valid,
    output logic        out_head,
    output logic [15:0] out_data,

    output logic        acc_req,
    output logic        acc_write,
    output logic [3:0]  acc_addr,
    input  logic [1:0]  acc_status,
    output logic        wr_valid,
    output logic [3:0]  wr_addr,
    output logic [15:0] wr_data,
    output logic [3:0]  rd_addr,
    input  logic [15:0] rd_data
);

    localparam logic [1:0] STATUS_REQUEST = 2'b00;
    localparam logic [1:0] STATUS_DONE    = 2'b01;

    // Header fields
    logic [3:0] in_hop;
    logic       in_write;
    logic [1:0] in_status;
    logic       head_in;
    logic       data_in;
    logic       request_in;

    assign in_hop     = in_data[15:12];
    assign in_write   = in_data[11];
    assign in_status  = in_data[10:9];
    assign head_in    = in_valid && in_head;
    assign data_in    = in_valid && !in_head;
    assign request_in = head_in && (in_status == STATUS_REQUEST);

    // Local access
    assign acc_req   = ring_rst_n && request_in && (in_hop == 4'd0);
    assign acc_write = in_write;
    assign acc_addr  = in_data[3:0];

    // Header of the previous cycle
    logic       prev_head;
    logic       prev_local;
    logic       prev_write;
    logic       prev_done;
    logic [3:0] prev_addr;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            prev_head  <= 1'b0;
            prev_local <= 1'b0;
        end else begin
            prev_head  <= head_in;
            prev_local <= acc_req;
        end
    end

    always_ff @(posedge ring_clk) begin
        prev_write <= in_write;
        prev_done  <= (acc_status == STATUS_DONE);
        prev_addr  <= in_data[3:0];
    end

    logic answer_in;

    assign answer_in = data_in && prev_head && prev_local && prev_done;

    assign wr_valid = ring_rst_n && answer_in && prev_write;
    assign wr_addr  = prev_addr;
    assign wr_data  = in_data;
    assign rd_addr  = prev_addr;

    // Outgoing word
    logic [15:0] head_out;
    logic [15:0] data_out;

    always_comb begin
        head_out = in_data;
        if (acc_req) begin
            head_out[10:9] = acc_status;
        end else if (request_in) begin
            head_out[15:12] = in_hop - 4'd1;
        end
    end

    assign data_out = (answer_in && !prev_write) ? rd_data : in_data;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            out_valid <= 1'b0;
            out_head <= 1'b0;
        end else begin
            out_valid <= head_in || (data_in && prev_head);
            out_head <= in_head;
        end
    end

    always_ff @(posedge ring_clk) begin
        out_data <= in_head ? head_out : data_out;
    end

endmodule
