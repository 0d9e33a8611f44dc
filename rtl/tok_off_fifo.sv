// Offsets FIFO: 64 entries of two end offsets on one RAM, with the output register on off_*.
// The NULL, batch-end and valid bits of both halves sit in flip-flop rows beside the RAM.
// Entries are written in the cycle they are accepted, and the read side works like the
// value FIFO's: reads run ahead while at most four entries are out of the RAM.

module tok_off_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        ends_valid,
    input  logic [63:0] ends_data,
    input  logic [1:0]  ends_keep,
    input  logic [3:0]  ends_user,
    output logic        ends_ready,

    output logic [6:0]  off_level,

    output logic        off_tvalid,
    output logic [63:0] off_tdata,
    output logic [1:0]  off_tkeep,
    output logic [3:0]  off_tuser,
    input  logic        off_tready
);

    // Pointers and fill level

    logic       write;
    logic [5:0] write_addr;
    logic [5:0] read_addr;
    logic [6:0] level_next;
    logic [2:0] out_count;
    logic       issue;
    logic       transfer;

    assign write      = ends_valid && ends_ready;
    assign issue      = off_level != 7'd0 && out_count != 3'd4;
    assign transfer   = off_tvalid && off_tready;
    assign level_next = off_level + 7'(write) - 7'(issue);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_addr <= 6'd0;
            read_addr  <= 6'd0;
            off_level  <= 7'd0;
            out_count  <= 3'd0;
            ends_ready <= 1'b0;
        end else begin
            write_addr <= write_addr + 6'(write);
            read_addr  <= read_addr + 6'(issue);
            off_level  <= level_next;
            out_count  <= out_count + 3'(issue) - 3'(transfer);
            ends_ready <= level_next != 7'd64;
        end
    end

    // Offsets RAM

    logic [63:0] ram_data;

    tok_ram_64x64 u_ram (
        .clk     (clk),
        .wr_en   (write),
        .wr_addr (write_addr),
        .wr_data (ends_data),
        .rd_en   (issue),
        .rd_addr (read_addr),
        .rd_data (ram_data)
    );

    // Side-band rows

    logic [5:0] side [64];

    for (genvar row = 0; row < 64; row++) begin : g_side
        logic       row_clk;
        logic [5:0] row_q;

        tok_clock_gate u_gate (
            .clk         (clk),
            .enable      (write && write_addr == 6'(row)),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_q <= {ends_user, ends_keep};
        end

        assign side[row] = row_q;
    end

    // Read pipeline

    logic        ram_side_valid;
    logic [5:0]  ram_side;
    logic        read_valid;
    logic [63:0] read_data;
    logic [5:0]  read_side;

    always_ff @(posedge clk) begin
        if (issue) begin
            ram_side <= side[read_addr];
        end
        read_data <= ram_data;
        read_side <= ram_side;
    end

    // Skid slots and output register

    logic [63:0] skid_data [2];
    logic [5:0]  skid_side [2];
    logic [1:0]  skid_count;
    logic        skid_head;
    logic        skid_tail;
    logic        out_load;
    logic        out_from_read;
    logic        read_to_skid;
    logic        read_taken;

    assign out_load      = !off_tvalid || off_tready;
    assign out_from_read = out_load && skid_count == 2'd0;
    assign read_to_skid  = read_valid && !out_from_read && skid_count != 2'd2;
    assign read_taken    = read_valid && (out_from_read || read_to_skid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_side_valid <= 1'b0;
            read_valid     <= 1'b0;
            skid_count     <= 2'd0;
            skid_head      <= 1'b0;
            skid_tail      <= 1'b0;
            off_tvalid     <= 1'b0;
        end else begin
            ram_side_valid <= issue;
            read_valid     <= ram_side_valid || (read_valid && !read_taken);
            skid_count     <= skid_count + 2'(read_to_skid) - 2'(out_load && skid_count != 2'd0);
            skid_tail      <= skid_tail ^ read_to_skid;
            if (out_load) begin
                skid_head  <= skid_head ^ (skid_count != 2'd0);
                off_tvalid <= skid_count != 2'd0 || read_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid && skid_count != 2'd2) begin
            skid_data[skid_tail] <= read_data;
            skid_side[skid_tail] <= read_side;
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            if (skid_count != 2'd0) begin
                off_tdata              <= skid_data[skid_head];
                {off_tuser, off_tkeep} <= skid_side[skid_head];
            end else begin
                off_tdata              <= read_data;
                {off_tuser, off_tkeep} <= read_side;
            end
        end
    end

endmodule
