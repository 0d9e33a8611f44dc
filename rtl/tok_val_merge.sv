// Value merge: one chunk per lane is staged and sent as one 512-bit beat.
// Each lane has a first-word and a second-word register right behind its
// port; the lane's ready is a register that opens one of them, so a word
// goes from the lane pin into a register with no logic on the way. A lane
// with a whole chunk staged asks for the beat register, which serves the
// asking lanes round-robin. val_flush_ok tells the lanes whether a partial
// chunk may be written now.

module tok_val_merge #(
    parameter int LANES = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic [LANES-1:0][255:0] lane_tdata,
    input  logic [LANES-1:0][5:0]   lane_tbytes,
    input  logic [LANES-1:0]        lane_tend,
    input  logic [LANES-1:0]        lane_tvalid,
    output logic [LANES-1:0]        lane_tready,
    output logic [LANES-1:0]        lane_flush_ok,

    output logic                    beat_valid,
    output logic [511:0]            beat_data,
    output logic [63:0]             beat_keep,
    output logic [2:0]              beat_id,
    input  logic                    beat_ready
);

    // Byte count to keep mask
    function automatic logic [31:0] byte_mask(input logic [5:0] bytes);
        logic [31:0] mask;
        for (int i = 0; i < 32; i++) begin
            mask[i] = (6'(i) < bytes);
        end
        return mask;
    endfunction

    logic [LANES-1:0]        open_q;
    logic [LANES-1:0]        second_q;
    logic [LANES-1:0]        complete_q;
    logic [LANES-1:0]        offered_q;
    logic [LANES-1:0][255:0] first_data;
    logic [LANES-1:0][5:0]   first_bytes;
    logic [LANES-1:0]        first_end;
    logic [LANES-1:0][255:0] second_data;
    logic [LANES-1:0][5:0]   second_bytes;
    logic [LANES-1:0]        grant;

    assign lane_tready = open_q;

    // Per-lane staging
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic         take;
        logic         first_clk;
        logic         second_clk;
        logic [255:0] first_word;
        logic [5:0]   first_count;
        logic         first_last;
        logic [255:0] second_word;
        logic [5:0]   second_count;

        assign take = lane_tvalid[lane] & open_q[lane];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                open_q[lane] <= 1'b1;
                second_q[lane] <= 1'b0;
                complete_q[lane] <= 1'b0;
            end else if (grant[lane]) begin
                open_q[lane] <= 1'b1;
                second_q[lane] <= 1'b0;
                complete_q[lane] <= 1'b0;
            end else if (take) begin
                if (second_q[lane] || lane_tend[lane]) begin
                    open_q[lane] <= 1'b0;
                    second_q[lane] <= 1'b0;
                    complete_q[lane] <= 1'b1;
                end else begin
                    second_q[lane] <= 1'b1;
                end
            end
        end

        // The word registers load whenever they are open, whether or not the
        // lane offers a word, so their enables come straight from registers.
        tok_clock_gate u_first_gate (
            .clk         (clk),
            .enable      (open_q[lane] & ~second_q[lane]),
            .test_enable (scan_en),
            .gated_clk   (first_clk)
        );

        always_ff @(posedge first_clk) begin
            first_word <= lane_tdata[lane];
            first_count <= lane_tbytes[lane];
            first_last <= lane_tend[lane];
        end

        assign first_data[lane] = first_word;
        assign first_bytes[lane] = first_count;
        assign first_end[lane] = first_last;

        tok_clock_gate u_second_gate (
            .clk         (clk),
            .enable      (open_q[lane] & second_q[lane]),
            .test_enable (scan_en),
            .gated_clk   (second_clk)
        );

        always_ff @(posedge second_clk) begin
            second_word <= lane_tdata[lane];
            second_count <= lane_tbytes[lane];
        end

        assign second_data[lane] = second_word;
        assign second_bytes[lane] = second_count;
    end

    // Round-robin grant
    logic [LANES-1:0] after_last_q;
    logic [LANES-1:0] masked;
    logic [LANES-1:0] candidates;
    logic [LANES-1:0] pick;
    logic             advance;

    assign advance = ~beat_valid | beat_ready;
    assign masked = complete_q & after_last_q;
    assign candidates = (|masked) ? masked : complete_q;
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
    // The byte counts are selected first and decoded once, after the mux.
    logic [511:0] next_data;
    logic [5:0]   next_first_bytes;
    logic [5:0]   next_second_bytes;
    logic         next_single;
    logic [63:0]  next_keep;
    logic [2:0]   next_id;
    logic         beat_clk;

    always_comb begin
        next_data = '0;
        next_first_bytes = '0;
        next_second_bytes = '0;
        next_single = 1'b0;
        next_id = '0;
        for (int i = 0; i < LANES; i++) begin
            next_data |= {second_data[i], first_data[i]} & {512{pick[i]}};
            next_first_bytes |= first_bytes[i] & {6{pick[i]}};
            next_second_bytes |= second_bytes[i] & {6{pick[i]}};
            next_single |= first_end[i] & pick[i];
            next_id |= 3'(i) & {3{pick[i]}};
        end
    end

    assign next_keep[31:0] = byte_mask(next_first_bytes);
    assign next_keep[63:32] = next_single ? 32'd0 : byte_mask(next_second_bytes);

    tok_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (|grant),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= next_data;
        beat_keep <= next_keep;
        beat_id <= next_id;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else if (advance) begin
            beat_valid <= |complete_q;
        end
    end

    // Partial chunk permission
    // A lane counts as waiting while it has a word staged here or offered
    // at its port. Partial chunks are allowed only while fewer than two lanes
    // wait, so under load every beat carries a full chunk.
    logic [LANES-1:0] waiting;
    logic             crowded;

    assign waiting = complete_q | second_q | offered_q;

    always_comb begin
        crowded = 1'b0;
        for (int i = 0; i < LANES; i++) begin
            for (int j = i + 1; j < LANES; j++) begin
                crowded |= waiting[i] & waiting[j];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offered_q <= '0;
            lane_flush_ok <= '0;
        end else begin
            offered_q <= lane_tvalid;
            lane_flush_ok <= {LANES{~crowded}};
        end
    end

endmodule
