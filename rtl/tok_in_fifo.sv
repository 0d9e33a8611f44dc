// Input FIFO of 128 beats. Four 128 x 64 RAMs hold the beat's bytes, with the
// NULL flag written into each terminator byte, and a 128 x 33 flip-flop array
// holds the terminator mask and TLAST. Reads run ahead into three prefetch
// entries that load straight from the RAM outputs, so a consumer that stays
// ready gets one beat per cycle without its ready reaching the RAMs.

module tok_in_fifo (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Write side from the skid
    input  logic         wr_valid,
    input  logic [255:0] wr_data,
    input  logic [63:0]  wr_user,
    input  logic         wr_last,
    output logic         room,
    output logic [7:0]   level,

    // Beat interface to the parser
    output logic         beat_valid,
    output logic [255:0] beat_data,
    output logic [31:0]  beat_term,
    output logic         beat_last,
    input  logic         beat_ready
);

    localparam int DEPTH   = 128;
    localparam int ENTRIES = 3;
    localparam int SIDE    = 33;

    // in_tready follows room a cycle late and the skid adds another, so two
    // beats can still be written after room falls. With the three prefetch
    // entries the FIFO then holds at most 128 beats, and at least two RAM rows
    // stay free, so a row is never read in the cycle it is written.
    localparam logic [7:0] ROOM_LIMIT = 8'd123;

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------

    logic [255:0] ram_wr_data;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            ram_wr_data[8*i +: 8] = wr_user[i] ? {7'd0, wr_user[32+i]} : wr_data[8*i +: 8];
        end
    end

    logic [6:0] wr_ptr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_ptr <= '0;
        end else if (wr_valid) begin
            wr_ptr <= wr_ptr + 7'd1;
        end
    end

    // Side-band rows, one clock gate each
    logic [SIDE-1:0] side_rows [DEPTH];
    logic [SIDE-1:0] side_wr_data;

    assign side_wr_data = {wr_last, wr_user[31:0]};

    for (genvar row = 0; row < DEPTH; row++) begin : g_side
        logic            row_clk;
        logic [SIDE-1:0] row_data;

        tok_clock_gate u_gate (
            .clk         (clk),
            .enable      (wr_valid && (wr_ptr == 7'(row))),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            row_data <= side_wr_data;
        end

        assign side_rows[row] = row_data;
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------

    logic [7:0]         ram_count;
    logic [6:0]         rd_ptr;
    logic [DEPTH-1:0]   rd_select;
    logic               rd_pending;
    logic [ENTRIES-1:0] entry_valid;
    logic               issue;
    logic               two_valid;
    logic               entries_full;

    // Issue only from registered state: the entries plus the read in flight
    // must leave a free entry whatever the consumer does this cycle.
    assign two_valid    = (entry_valid[0] && entry_valid[1]) || (entry_valid[1] && entry_valid[2])
                       || (entry_valid[0] && entry_valid[2]);
    assign entries_full = two_valid && (rd_pending || (&entry_valid));
    assign issue        = (ram_count != 8'd0) && !entries_full;

    logic [7:0] ram_count_next;

    assign ram_count_next = ram_count + {7'd0, wr_valid} - {7'd0, issue};
    assign room           = (ram_count_next <= ROOM_LIMIT);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_count  <= '0;
            rd_ptr     <= '0;
            rd_select  <= {{(DEPTH-1){1'b0}}, 1'b1};
            rd_pending <= 1'b0;
        end else begin
            ram_count  <= ram_count_next;
            rd_pending <= issue;
            if (issue) begin
                rd_ptr    <= rd_ptr + 7'd1;
                rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
            end
        end
    end

    // RAMs
    logic [255:0] ram_rd_data;

    for (genvar bank = 0; bank < 4; bank++) begin : g_ram
        tok_ram_128x64 u_ram (
            .clk     (clk),
            .wr_en   (wr_valid),
            .wr_addr (wr_ptr),
            .wr_data (ram_wr_data[64*bank +: 64]),
            .rd_en   (issue),
            .rd_addr (rd_ptr),
            .rd_data (ram_rd_data[64*bank +: 64])
        );
    end

    // Side-band read, one cycle like the RAMs
    logic [SIDE-1:0] side_selected;
    logic [SIDE-1:0] side_rd_data;

    always_comb begin
        side_selected = '0;
        for (int row = 0; row < DEPTH; row++) begin
            side_selected = side_selected | (side_rows[row] & {SIDE{rd_select[row]}});
        end
    end

    always_ff @(posedge clk) begin
        side_rd_data <= side_selected;
    end

    // ------------------------------------------------------------------
    // Prefetch entries
    // ------------------------------------------------------------------

    logic [ENTRIES-1:0] fill_select;
    logic [ENTRIES-1:0] head_select;
    logic [ENTRIES-1:0] head_select_bank [4];
    logic [ENTRIES-1:0] head_select_look;
    logic [ENTRIES-1:0] head_select_side;
    logic [255:0]       entry_data [ENTRIES];
    logic [SIDE-1:0]    entry_side [ENTRIES];
    logic               pop;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic            entry_clk;
        logic [255:0]    held_data;
        logic [SIDE-1:0] held_side;

        tok_clock_gate u_gate (
            .clk         (clk),
            .enable      (rd_pending && fill_select[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            held_data <= ram_rd_data;
            held_side <= side_rd_data;
        end

        assign entry_data[entry] = held_data;
        assign entry_side[entry] = held_side;
    end

    assign beat_valid = |(entry_valid & head_select);
    assign pop        = beat_valid && beat_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid      <= '0;
            fill_select      <= 3'b001;
            head_select      <= 3'b001;
            head_select_bank <= '{default: 3'b001};
            head_select_look <= 3'b001;
            head_select_side <= 3'b001;
        end else begin
            entry_valid <= (entry_valid & ~({ENTRIES{pop}} & head_select))
                         | ({ENTRIES{rd_pending}} & fill_select);
            if (rd_pending) begin
                fill_select <= {fill_select[ENTRIES-2:0], fill_select[ENTRIES-1]};
            end
            if (pop) begin
                head_select      <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
                head_select_side <= {head_select_side[ENTRIES-2:0], head_select_side[ENTRIES-1]};
                head_select_look <= {head_select_look[ENTRIES-2:0], head_select_look[ENTRIES-1]};
                for (int bank = 0; bank < 4; bank++) begin
                    head_select_bank[bank] <= {head_select_bank[bank][ENTRIES-2:0], head_select_bank[bank][ENTRIES-1]};
                end
            end
        end
    end

    // Head select copies, one per RAM's bytes and one for the side-band, so
    // that no copy drives more than 64 data bits. Bytes 0 to 2 get a copy of
    // their own because they feed the matcher's lookahead, the lane's longest
    // path.
    logic [ENTRIES-1:0] byte_select [32];
    logic [SIDE-1:0]    beat_side;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            byte_select[i] = (i < 3) ? head_select_look : head_select_bank[i / 8];
        end
        beat_data = '0;
        beat_side = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            for (int i = 0; i < 32; i++) begin
                beat_data[8*i +: 8] = beat_data[8*i +: 8] | (entry_data[entry][8*i +: 8] & {8{byte_select[i][entry]}});
            end
            beat_side = beat_side | (entry_side[entry] & {SIDE{head_select_side[entry]}});
        end
    end

    assign beat_term = beat_side[31:0];
    assign beat_last = beat_side[32];

    // Beats held, for the high-water mark
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            level <= '0;
        end else begin
            level <= level + {7'd0, wr_valid} - {7'd0, pop};
        end
    end

endmodule
