// Value FIFO: 128 words of 32 bytes on four RAMs, with the output register on val_*.
// Each word's byte count and chunk-end bit sit in flip-flop rows beside the RAMs. Reads
// are issued ahead while at most four words are out of the RAMs, which keeps one word
// per cycle going to a sink that is always ready. A word read from the RAMs is held in
// the read register until the output register or one of two skid slots can take it.

module tok_val_fifo (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         word_valid,
    input  logic [255:0] word_data,
    input  logic [5:0]   word_bytes,
    input  logic         word_end,

    output logic [7:0]   val_level,

    output logic         val_tvalid,
    output logic [255:0] val_tdata,
    output logic [5:0]   val_tbytes,
    output logic         val_tend,
    input  logic         val_tready
);

    // Pointers and fill level

    logic [6:0] write_addr;
    logic [6:0] read_addr;
    logic [2:0] out_count;
    logic       issue;
    logic       transfer;

    assign issue    = val_level != 8'd0 && out_count != 3'd4;
    assign transfer = val_tvalid && val_tready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_addr <= 7'd0;
            read_addr  <= 7'd0;
            val_level  <= 8'd0;
            out_count  <= 3'd0;
        end else begin
            write_addr <= write_addr + 7'(word_valid);
            read_addr  <= read_addr + 7'(issue);
            val_level  <= val_level + 8'(word_valid) - 8'(issue);
            out_count  <= out_count + 3'(issue) - 3'(transfer);
        end
    end

    // Word RAMs

    logic [255:0] ram_data;

    for (genvar k = 0; k < 4; k++) begin : g_ram
        tok_ram_128x64 u_ram (
            .clk     (clk),
            .wr_en   (word_valid),
            .wr_addr (write_addr),
            .wr_data (word_data[64*k +: 64]),
            .rd_en   (issue),
            .rd_addr (read_addr),
            .rd_data (ram_data[64*k +: 64])
        );
    end

    // Side-band rows

    logic [6:0] side [128];

    for (genvar row = 0; row < 128; row++) begin : g_side
        logic       row_clk;
        logic [6:0] row_q;

        tok_clock_gate u_gate (
            .clk         (clk),
            .enable      (word_valid && write_addr == 7'(row)),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_q <= {word_end, word_bytes};
        end

        assign side[row] = row_q;
    end

    // Read pipeline

    logic         ram_side_valid;
    logic [6:0]   ram_side;
    logic         read_valid;
    logic [255:0] read_data;
    logic [6:0]   read_side;

    // The side-band copy follows the RAM's own read register, which holds while rd_en is low
    always_ff @(posedge clk) begin
        if (issue) begin
            ram_side <= side[read_addr];
        end
        read_data <= ram_data;
        read_side <= ram_side;
    end

    // Skid slots and output register

    logic [255:0] skid_data [2];
    logic [6:0]   skid_side [2];
    logic [1:0]   skid_count;
    logic         skid_head;
    logic         skid_tail;
    logic         out_load;
    logic         out_from_read;
    logic         read_to_skid;
    logic         read_taken;

    assign out_load      = !val_tvalid || val_tready;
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
            val_tvalid     <= 1'b0;
        end else begin
            ram_side_valid <= issue;
            read_valid     <= ram_side_valid || (read_valid && !read_taken);
            skid_count     <= skid_count + 2'(read_to_skid) - 2'(out_load && skid_count != 2'd0);
            skid_tail      <= skid_tail ^ read_to_skid;
            if (out_load) begin
                skid_head  <= skid_head ^ (skid_count != 2'd0);
                val_tvalid <= skid_count != 2'd0 || read_valid;
            end
        end
    end

    // A free slot can take the read word whether or not it is kept there
    always_ff @(posedge clk) begin
        if (read_valid && skid_count != 2'd2) begin
            skid_data[skid_tail] <= read_data;
            skid_side[skid_tail] <= read_side;
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            if (skid_count != 2'd0) begin
                val_tdata               <= skid_data[skid_head];
                {val_tend, val_tbytes}  <= skid_side[skid_head];
            end else begin
                val_tdata               <= read_data;
                {val_tend, val_tbytes}  <= read_side;
            end
        end
    end

endmodule
