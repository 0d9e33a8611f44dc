// Offset merge: each lane's offsets are gathered into beats of up to eight.
// A lane's entries (one or two offsets) are written straight from its port
// into ten slots at the gather count. Slots 8 and 9 let the lane go on
// sending while its full beat waits for a turn, and move down to slots 0
// and 1 when the beat leaves. Full beats are served round-robin; a partial
// beat goes only when no lane has a full one, unless its oldest offset has
// waited 256 cycles, which gives it a normal turn.

module tok_off_merge #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic [LANES-1:0][63:0] lane_tdata,
    input  logic [LANES-1:0][1:0]  lane_tkeep,
    input  logic [LANES-1:0][3:0]  lane_tuser,
    input  logic [LANES-1:0]       lane_tvalid,
    output logic [LANES-1:0]       lane_tready,

    output logic                   beat_valid,
    output logic [255:0]           beat_data,
    output logic [31:0]            beat_keep,
    output logic [15:0]            beat_user,
    output logic [2:0]             beat_id,
    input  logic                   beat_ready
);

    localparam int SLOTS = 10;

    logic [LANES-1:0][3:0]        count_q;
    logic [LANES-1:0][7:0]        age_q;
    logic [LANES-1:0][SLOTS-1:0][31:0] slot_offset;
    logic [LANES-1:0][SLOTS-1:0]  slot_null;
    logic [LANES-1:0][SLOTS-1:0]  slot_end;
    logic [LANES-1:0]             full;
    logic [LANES-1:0]             partial;
    logic [LANES-1:0]             aged;
    logic [LANES-1:0]             grant;

    // Per-lane gather
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic       take;
        logic       pair;
        logic       full_grant;
        logic [3:0] base;
        logic [7:0] spill_age_q;

        assign take = lane_tvalid[lane] & lane_tready[lane];
        assign pair = lane_tkeep[lane][1];
        assign full[lane] = count_q[lane] >= 4'd8;
        assign partial[lane] = (count_q[lane] != 4'd0) && !full[lane];
        assign aged[lane] = &age_q[lane];

        // A granted beat takes slots 0 to 7; what lies above moves down.
        assign full_grant = grant[lane] && full[lane];
        assign base = full_grant ? count_q[lane] - 4'd8 : grant[lane] ? 4'd0 : count_q[lane];

        // The ready stays open while two more offsets fit. The lane's valid
        // and keep only pick one of three precomputed results, to keep the
        // logic behind the lane port short.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                count_q[lane] <= '0;
                lane_tready[lane] <= 1'b0;
            end else if (!take) begin
                count_q[lane] <= base;
                lane_tready[lane] <= base <= 4'(SLOTS - 2);
            end else if (pair) begin
                count_q[lane] <= base + 4'd2;
                lane_tready[lane] <= base <= 4'(SLOTS - 4);
            end else begin
                count_q[lane] <= base + 4'd1;
                lane_tready[lane] <= base <= 4'(SLOTS - 3);
            end
        end

        // An entry always covers one even and one odd slot. The pair is
        // swapped once by the parity of the write position, so every slot
        // takes a fixed half of it.
        logic [31:0] even_offset;
        logic [31:0] odd_offset;
        logic        even_null;
        logic        odd_null;
        logic        even_end;
        logic        odd_end;

        assign even_offset = base[0] ? lane_tdata[lane][63:32] : lane_tdata[lane][31:0];
        assign odd_offset = base[0] ? lane_tdata[lane][31:0] : lane_tdata[lane][63:32];
        assign even_null = base[0] ? lane_tuser[lane][1] : lane_tuser[lane][0];
        assign odd_null = base[0] ? lane_tuser[lane][0] : lane_tuser[lane][1];
        assign even_end = base[0] ? lane_tuser[lane][3] : lane_tuser[lane][2];
        assign odd_end = base[0] ? lane_tuser[lane][2] : lane_tuser[lane][3];

        // Age of the oldest gathered offset
        // Slot 8 holds the oldest offset left behind by a full beat, so its
        // own age is kept to carry over.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                age_q[lane] <= '0;
                spill_age_q <= '0;
            end else begin
                if (full_grant && count_q[lane] > 4'd8) begin
                    age_q[lane] <= (&spill_age_q) ? spill_age_q : spill_age_q + 8'd1;
                end else if (grant[lane] || count_q[lane] == 4'd0) begin
                    age_q[lane] <= '0;
                end else if (!aged[lane]) begin
                    age_q[lane] <= age_q[lane] + 8'd1;
                end

                if (take && (base == 4'd8 || (base == 4'd7 && pair))) begin
                    spill_age_q <= '0;
                end else if (!(&spill_age_q)) begin
                    spill_age_q <= spill_age_q + 8'd1;
                end
            end
        end

        // Slots
        for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
            logic        write;
            logic        move_down;
            logic        slot_clk;
            logic [31:0] offset_q;
            logic        null_q;
            logic        end_q;

            assign write = lane_tready[lane] && (base == 4'(slot) || base == 4'(slot - 1));

            if (slot < SLOTS - 8) begin : g_move
                assign move_down = full_grant;
            end else begin : g_no_move
                assign move_down = 1'b0;
            end

            tok_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (write | move_down),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            if (slot < SLOTS - 8) begin : g_low
                always_ff @(posedge slot_clk) begin
                    if (write) begin
                        offset_q <= (slot % 2 == 0) ? even_offset : odd_offset;
                        null_q <= (slot % 2 == 0) ? even_null : odd_null;
                        end_q <= (slot % 2 == 0) ? even_end : odd_end;
                    end else begin
                        offset_q <= slot_offset[lane][slot + 8];
                        null_q <= slot_null[lane][slot + 8];
                        end_q <= slot_end[lane][slot + 8];
                    end
                end
            end else begin : g_high
                always_ff @(posedge slot_clk) begin
                    offset_q <= (slot % 2 == 0) ? even_offset : odd_offset;
                    null_q <= (slot % 2 == 0) ? even_null : odd_null;
                    end_q <= (slot % 2 == 0) ? even_end : odd_end;
                end
            end

            assign slot_offset[lane][slot] = offset_q;
            assign slot_null[lane][slot] = null_q;
            assign slot_end[lane][slot] = end_q;
        end
    end

    // Round-robin grant
    // Lanes with a full beat or an aged partial one come first; the others
    // only get a slot that none of those wants.
    logic [LANES-1:0] urgent;
    logic [LANES-1:0] requests;
    logic [LANES-1:0] after_last_q;
    logic [LANES-1:0] masked;
    logic [LANES-1:0] candidates;
    logic [LANES-1:0] pick;
    logic             advance;

    assign urgent = full | (partial & aged);
    assign requests = (|urgent) ? urgent : partial;
    assign advance = ~beat_valid | beat_ready;
    assign masked = requests & after_last_q;
    assign candidates = (|masked) ? masked : requests;
    assign pick = candidates & (~candidates + LANES'(1));
    assign grant = advance ? pick : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            after_last_q <= '0;
        end else if (|grant) begin
            for (int i = 0; i < LANES; i++) begin
                after_last_q[i] <= (i > 0) && (|(grant & LANES'((1 << i) - 1)));
            end
        end
    end

    // Beat register
    logic [255:0] next_data;
    logic [31:0]  next_keep;
    logic [15:0]  next_user;
    logic [2:0]   next_id;
    logic         beat_clk;

    always_comb begin
        next_data = '0;
        next_keep = '0;
        next_user = '0;
        next_id = '0;
        for (int i = 0; i < LANES; i++) begin
            for (int slot = 0; slot < 8; slot++) begin
                logic valid;
                valid = pick[i] && (count_q[i] > 4'(slot));
                next_data[32*slot +: 32] |= slot_offset[i][slot] & {32{pick[i]}};
                next_keep[4*slot +: 4] |= {4{valid}};
                next_user[slot] |= slot_null[i][slot] & valid;
                next_user[8+slot] |= slot_end[i][slot] & valid;
            end
            next_id |= 3'(i) & {3{pick[i]}};
        end
    end

    tok_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (|grant),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= next_data;
        beat_keep <= next_keep;
        beat_user <= next_user;
        beat_id <= next_id;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else if (advance) begin
            beat_valid <= |requests;
        end
    end

endmodule
