// Packs the kept bytes of each beat into 64-byte chunks for the value FIFO.
// Stage 9 counts the dropped bytes in front of every byte, stage 10 squeezes the kept
// bytes down to byte 0 and advances the fill pointer, and stage 11 rotates them to the
// fill pointer and merges them into the accumulator. A chunk always starts at accumulator
// byte 0, and each 32-byte word is written as soon as it is final, so the FIFO sees at
// most one word per cycle.

module tok_pack (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         kept_valid,
    input  logic [255:0] kept_data,
    input  logic [31:0]  kept_mask,
    output logic         kept_ready,
    output logic         kept_ready_next,

    input  logic         val_flush_ok,
    input  logic [7:0]   val_level,

    output logic         word_valid,
    output logic [255:0] word_data,
    output logic [5:0]   word_bytes,
    output logic         word_end
);

    // Ready while the value FIFO has room for everything the packer can still write.
    // The accumulator and three beats in flight make at most six words, so 16 words of
    // headroom is safe without counting them exactly.
    localparam int unsigned FIFO_WORDS = 128;
    localparam int unsigned HEADROOM   = 16;

    assign kept_ready_next = rst_n && (val_level <= 8'(FIFO_WORDS - HEADROOM));

    always_ff @(posedge clk) begin
        kept_ready <= kept_ready_next;
    end

    // Stage 9: prefix count of dropped bytes

    logic        take;
    logic [31:0] dropped;

    assign take    = kept_valid && kept_ready;
    assign dropped = ~kept_mask;

    logic [5:0] drop_sum [6][32];

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            drop_sum[0][i] = {5'd0, dropped[i]};
        end
        for (int level = 0; level < 5; level++) begin
            for (int i = 0; i < 32; i++) begin
                if (i >= (1 << level)) begin
                    drop_sum[level + 1][i] = drop_sum[level][i] + drop_sum[level][i - (1 << level)];
                end else begin
                    drop_sum[level + 1][i] = drop_sum[level][i];
                end
            end
        end
    end

    logic [255:0] s9_data;
    logic [31:0]  s9_keep;
    logic [4:0]   s9_shift [32];
    logic [5:0]   s9_count;

    // A kept byte has no drop of its own, so the inclusive count is its shift
    always_ff @(posedge clk) begin
        s9_data <= kept_data;
        s9_keep <= take ? kept_mask : 32'd0;
        for (int i = 0; i < 32; i++) begin
            s9_shift[i] <= drop_sum[5][i][4:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s9_count <= 6'd0;
        end else begin
            s9_count <= take ? 6'd32 - drop_sum[5][31] : 6'd0;
        end
    end

    // Stage 10: compaction network

    logic [7:0] net_byte  [6][32];
    logic       net_keep  [6][32];
    logic [4:0] net_shift [6][32];

    logic from_above;
    logic stays;

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            net_byte[0][j]  = s9_data[8*j +: 8];
            net_keep[0][j]  = s9_keep[j];
            net_shift[0][j] = s9_shift[j];
        end
        for (int level = 0; level < 5; level++) begin
            for (int j = 0; j < 32; j++) begin
                from_above = 1'b0;
                if (j + (1 << level) < 32) begin
                    from_above = net_keep[level][j + (1 << level)] && net_shift[level][j + (1 << level)][level];
                end
                stays = net_keep[level][j] && !net_shift[level][j][level];
                if (from_above) begin
                    net_byte[level + 1][j]  = net_byte[level][j + (1 << level)];
                    net_shift[level + 1][j] = net_shift[level][j + (1 << level)];
                end else begin
                    net_byte[level + 1][j]  = net_byte[level][j];
                    net_shift[level + 1][j] = net_shift[level][j];
                end
                net_keep[level + 1][j] = from_above || stays;
            end
        end
    end

    // Stage 10: fill pointer and chunk age

    logic       flush_ok_q;
    logic [5:0] fill;
    logic [8:0] age;
    logic       word1_pending;

    logic       close;
    logic [5:0] base;
    logic [6:0] total;
    logic       complete;
    logic       new_oldest;

    assign close      = (fill != 6'd0) && ((age >= 9'd4 && flush_ok_q) || age[8]);
    assign base       = close ? 6'd0 : fill;
    assign total      = {1'b0, base} + {1'b0, s9_count};
    assign complete   = total[6];
    assign new_oldest = fill == 6'd0 || close || complete;

    // The age is 1 in the cycle after the oldest byte passed this stage, so a close at 4
    // adds four cycles to its word. It saturates at 256, where the close no longer waits
    // for val_flush_ok. A beat that takes a chunk from 32 to 64 bytes finishes both words
    // at once, so word 1 goes a cycle later. That slot is always free, because the next
    // chunk then holds at most 32 bytes.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_ok_q    <= 1'b0;
            fill          <= 6'd0;
            age           <= 9'd0;
            word1_pending <= 1'b0;
        end else begin
            flush_ok_q    <= val_flush_ok;
            fill          <= total[5:0];
            word1_pending <= complete && base <= 6'd32;
            if (new_oldest) begin
                age <= 9'd1;
            end else if (!age[8]) begin
                age <= age + 9'd1;
            end
        end
    end

    // Stage 10: word to write next cycle

    logic       cmd_valid;
    logic       cmd_half;
    logic       cmd_settled;
    logic [5:0] cmd_bytes;
    logic       cmd_end;

    // A closing word is taken from the accumulator as it stands, because the beat that
    // lands in the same cycle already belongs to the next chunk.
    always_comb begin
        cmd_valid   = 1'b0;
        cmd_half    = 1'b0;
        cmd_settled = 1'b0;
        cmd_bytes   = 6'd32;
        cmd_end     = 1'b0;
        if (word1_pending) begin
            cmd_valid   = 1'b1;
            cmd_half    = 1'b1;
            cmd_settled = 1'b1;
            cmd_end     = 1'b1;
        end else if (close) begin
            cmd_valid   = 1'b1;
            cmd_settled = 1'b1;
            cmd_end     = 1'b1;
            if (fill <= 6'd32) begin
                cmd_bytes = fill;
            end else begin
                cmd_half  = 1'b1;
                cmd_bytes = fill - 6'd32;
            end
        end else if (complete) begin
            cmd_valid = 1'b1;
            cmd_half  = base > 6'd32;
            cmd_end   = base > 6'd32;
        end else if (base <= 6'd32 && total > 7'd32) begin
            cmd_valid = 1'b1;
        end
    end

    // Bytes [base, total) of the accumulator take this beat, wrapping past 63
    logic [63:0] land;
    logic [31:0] word_land;

    always_comb begin
        for (int d = 0; d < 64; d++) begin
            land[d] = (7'(d) >= {1'b0, base} && 7'(d) < total) || (7'(d + 64) < total);
        end
        for (int j = 0; j < 32; j++) begin
            word_land[j] = !cmd_settled && (cmd_half ? land[32 + j] : land[j]);
        end
    end

    logic [255:0] s10_data;
    logic [4:0]   s10_rotate;
    logic [63:0]  s10_land;
    logic [31:0]  s10_word_land;
    logic         s10_half;
    logic [5:0]   s10_bytes;
    logic         s10_end;
    logic         s10_valid;

    always_ff @(posedge clk) begin
        for (int j = 0; j < 32; j++) begin
            s10_data[8*j +: 8] <= net_byte[5][j];
        end
        s10_rotate    <= base[4:0];
        s10_land      <= land;
        s10_word_land <= word_land;
        s10_half      <= cmd_half;
        s10_bytes     <= cmd_bytes;
        s10_end       <= cmd_end;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s10_valid <= 1'b0;
        end else begin
            s10_valid <= cmd_valid;
        end
    end

    // Stage 11: rotate to the fill pointer

    logic [255:0] rotated [6];

    assign rotated[0] = s10_data;

    for (genvar level = 0; level < 5; level++) begin : g_rotate
        localparam int STEP = 8 << level;
        assign rotated[level + 1] = s10_rotate[level]
            ? {rotated[level][255 - STEP : 0], rotated[level][255 -: STEP]}
            : rotated[level];
    end

    // Stage 11: accumulator and output word

    logic [511:0] acc;

    always_ff @(posedge clk) begin
        for (int d = 0; d < 64; d++) begin
            if (s10_land[d]) begin
                acc[8*d +: 8] <= rotated[5][8*(d % 32) +: 8];
            end
        end
        for (int j = 0; j < 32; j++) begin
            if (s10_word_land[j]) begin
                word_data[8*j +: 8] <= rotated[5][8*j +: 8];
            end else begin
                word_data[8*j +: 8] <= s10_half ? acc[256 + 8*j +: 8] : acc[8*j +: 8];
            end
        end
        word_bytes <= s10_bytes;
        word_end   <= s10_end;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= s10_valid;
        end
    end

endmodule
