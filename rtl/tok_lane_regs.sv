// Lane registers behind the ring node. The shadow set lives on ring_clk and a
// COMMIT write carries it into clk with a four-phase handshake, held until the
// lane has adopted it. The counters and high-water marks live on clk and come
// back through a second, free-running handshake into a ring-side copy. A ring
// reset clears the clk-side handshake and presents the all-zero set.

module tok_lane_regs (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        clk,
    input  logic        rst_n,

    // Ring node access
    input  logic        acc_req,
    input  logic        acc_write,
    input  logic [3:0]  acc_addr,
    output logic [1:0]  acc_status,
    input  logic        wr_valid,
    input  logic [3:0]  wr_addr,
    input  logic [15:0] wr_data,
    input  logic [3:0]  rd_addr,
    output logic [15:0] rd_data,

    // Configuration to the parser
    output logic        cfg_pending,
    output logic [31:0] cfg_delim,
    output logic [2:0]  cfg_len,
    output logic [15:0] cfg_part,
    output logic        cfg_enable,
    input  logic        cfg_adopt,
    input  logic        cfg_active,

    // Lane activity
    input  logic        beat_accepted,
    input  logic [1:0]  records_written,
    input  logic [7:0]  in_level,
    input  logic [7:0]  val_level,
    input  logic [6:0]  off_level
);

    localparam logic [1:0] STATUS_DONE  = 2'b01;
    localparam logic [1:0] STATUS_BUSY  = 2'b10;
    localparam logic [1:0] STATUS_ERROR = 2'b11;

    localparam logic [3:0] ADDR_DELIM_LO   = 4'd0;
    localparam logic [3:0] ADDR_DELIM_HI   = 4'd1;
    localparam logic [3:0] ADDR_DELIM_LEN  = 4'd2;
    localparam logic [3:0] ADDR_PART       = 4'd3;
    localparam logic [3:0] ADDR_ENABLE     = 4'd4;
    localparam logic [3:0] ADDR_COMMIT     = 4'd5;
    localparam logic [3:0] ADDR_STATUS     = 4'd6;
    localparam logic [3:0] ADDR_BEATS_LO   = 4'd8;
    localparam logic [3:0] ADDR_BEATS_HI   = 4'd9;
    localparam logic [3:0] ADDR_RECORDS_LO = 4'd10;
    localparam logic [3:0] ADDR_RECORDS_HI = 4'd11;
    localparam logic [3:0] ADDR_IN_MAX     = 4'd12;
    localparam logic [3:0] ADDR_VAL_MAX    = 4'd13;
    localparam logic [3:0] ADDR_OFF_MAX    = 4'd14;

    localparam int STATS_WIDTH = 32 + 32 + 8 + 8 + 7;

    // ------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------

    // Shadow registers
    logic [31:0] shadow_delim;
    logic [2:0]  shadow_len;
    logic [15:0] shadow_part;
    logic        shadow_enable;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            shadow_delim  <= '0;
            shadow_len    <= '0;
            shadow_part   <= '0;
            shadow_enable <= 1'b0;
        end else if (wr_valid) begin
            case (wr_addr)
                ADDR_DELIM_LO:  shadow_delim[15:0]  <= wr_data;
                ADDR_DELIM_HI:  shadow_delim[31:16] <= wr_data;
                ADDR_DELIM_LEN: shadow_len          <= wr_data[2:0];
                ADDR_PART:      shadow_part         <= wr_data;
                ADDR_ENABLE:    shadow_enable       <= wr_data[0];
                default: ;
            endcase
        end
    end

    // Commit handshake, ring side. The commit is pending from the COMMIT
    // write until the acknowledge has fallen again.
    logic commit_req;
    logic commit_pending;
    logic commit_ack_ring;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            commit_req     <= 1'b0;
            commit_pending <= 1'b0;
        end else if (!commit_pending) begin
            commit_req     <= wr_valid && (wr_addr == ADDR_COMMIT);
            commit_pending <= wr_valid && (wr_addr == ADDR_COMMIT);
        end else if (commit_req) begin
            commit_req     <= !commit_ack_ring;
        end else begin
            commit_pending <= commit_ack_ring;
        end
    end

    // Statistics handshake, ring side
    logic                   stats_req;
    logic                   stats_ack_ring;
    logic [STATS_WIDTH-1:0] stats_hold;
    logic [STATS_WIDTH-1:0] stats_copy;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            stats_req <= 1'b0;
        end else if (stats_req && stats_ack_ring) begin
            stats_req <= 1'b0;
        end else if (!stats_req && !stats_ack_ring) begin
            stats_req <= 1'b1;
        end
    end

    // The copy keeps its value through a ring reset because the counters
    // belong to the core reset. Until the first refresh after power-up it is
    // undefined.
    always_ff @(posedge ring_clk) begin
        if (stats_req && stats_ack_ring) begin
            stats_copy <= stats_hold;
        end
    end

    logic [31:0] copy_beats;
    logic [31:0] copy_records;
    logic [7:0]  copy_in_max;
    logic [7:0]  copy_val_max;
    logic [6:0]  copy_off_max;

    assign {copy_beats, copy_records, copy_in_max, copy_val_max, copy_off_max} = stats_copy;

    // Status from the clk side
    logic active_ring;

    // Access decode
    logic read_only_addr;
    logic missing_addr;

    assign missing_addr   = (acc_addr == 4'd7) || (acc_addr == 4'd15);
    assign read_only_addr = (acc_addr == ADDR_STATUS) || (acc_addr >= ADDR_BEATS_LO);

    always_comb begin
        if (missing_addr || (acc_write && read_only_addr)) begin
            acc_status = STATUS_ERROR;
        end else if (acc_write && commit_pending) begin
            acc_status = STATUS_BUSY;
        end else begin
            acc_status = STATUS_DONE;
        end
    end

    // High halves captured by a read of the low half
    logic        read_header;
    logic [15:0] beats_high;
    logic [15:0] records_high;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            read_header <= 1'b0;
        end else begin
            read_header <= acc_req && !acc_write;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            beats_high   <= '0;
            records_high <= '0;
        end else if (read_header) begin
            if (rd_addr == ADDR_BEATS_LO) begin
                beats_high <= copy_beats[31:16];
            end
            if (rd_addr == ADDR_RECORDS_LO) begin
                records_high <= copy_records[31:16];
            end
        end
    end

    // Read data
    always_comb begin
        case (rd_addr)
            ADDR_DELIM_LO:   rd_data = shadow_delim[15:0];
            ADDR_DELIM_HI:   rd_data = shadow_delim[31:16];
            ADDR_DELIM_LEN:  rd_data = {13'd0, shadow_len};
            ADDR_PART:       rd_data = shadow_part;
            ADDR_ENABLE:     rd_data = {15'd0, shadow_enable};
            ADDR_COMMIT:     rd_data = {15'd0, commit_pending};
            ADDR_STATUS:     rd_data = {14'd0, commit_pending, active_ring};
            ADDR_BEATS_LO:   rd_data = copy_beats[15:0];
            ADDR_BEATS_HI:   rd_data = beats_high;
            ADDR_RECORDS_LO: rd_data = copy_records[15:0];
            ADDR_RECORDS_HI: rd_data = records_high;
            ADDR_IN_MAX:     rd_data = {8'd0, copy_in_max};
            ADDR_VAL_MAX:    rd_data = {8'd0, copy_val_max};
            ADDR_OFF_MAX:    rd_data = {9'd0, copy_off_max};
            default:         rd_data = 16'd0;
        endcase
    end

    // ------------------------------------------------------------------
    // Clock domain crossings
    // ------------------------------------------------------------------

    logic ring_rst_clk_n;
    logic commit_req_clk;
    logic commit_ack;
    logic stats_req_clk;
    logic stats_ack;
    logic active_clk;

    tok_sync u_sync_ring_rst (
        .clk (clk),
        .d   (ring_rst_n),
        .q   (ring_rst_clk_n)
    );

    tok_sync u_sync_commit_req (
        .clk (clk),
        .d   (commit_req),
        .q   (commit_req_clk)
    );

    tok_sync u_sync_stats_req (
        .clk (clk),
        .d   (stats_req),
        .q   (stats_req_clk)
    );

    tok_sync u_sync_commit_ack (
        .clk (ring_clk),
        .d   (commit_ack),
        .q   (commit_ack_ring)
    );

    tok_sync u_sync_stats_ack (
        .clk (ring_clk),
        .d   (stats_ack),
        .q   (stats_ack_ring)
    );

    tok_sync u_sync_active (
        .clk (ring_clk),
        .d   (active_clk),
        .q   (active_ring)
    );

    // ------------------------------------------------------------------
    // clk side
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        active_clk <= cfg_active;
    end

    // Commit handshake, clk side. The shadow set is stable while the request
    // is up, because writes are refused while a commit is pending. The zero
    // set from a ring reset is adopted like a commit but never acknowledged,
    // and a commit that arrives meanwhile waits for it.
    logic zero_pending;
    logic capture_set;

    assign capture_set = commit_req_clk && !commit_ack && !cfg_pending;

    always_ff @(posedge clk) begin
        if (!ring_rst_clk_n) begin
            cfg_pending  <= 1'b1;
            zero_pending <= 1'b1;
            commit_ack   <= 1'b0;
        end else if (capture_set) begin
            cfg_pending  <= 1'b1;
        end else if (cfg_pending && cfg_adopt) begin
            cfg_pending  <= 1'b0;
            zero_pending <= 1'b0;
            commit_ack   <= !zero_pending;
        end else if (commit_ack && !commit_req_clk) begin
            commit_ack   <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!ring_rst_clk_n) begin
            cfg_delim  <= '0;
            cfg_len    <= '0;
            cfg_part   <= '0;
            cfg_enable <= 1'b0;
        end else if (capture_set) begin
            cfg_delim  <= shadow_delim;
            cfg_len    <= shadow_len;
            cfg_part   <= shadow_part;
            cfg_enable <= shadow_enable;
        end
    end

    // Counters and high-water marks
    logic       beat_accepted_q;
    logic [1:0] records_written_q;
    logic [7:0] in_level_q;
    logic [7:0] val_level_q;
    logic [6:0] off_level_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_accepted_q   <= 1'b0;
            records_written_q <= '0;
        end else begin
            beat_accepted_q   <= beat_accepted;
            records_written_q <= records_written;
        end
    end

    always_ff @(posedge clk) begin
        in_level_q  <= in_level;
        val_level_q <= val_level;
        off_level_q <= off_level;
    end

    logic [31:0] beats;
    logic [31:0] records;
    logic [7:0]  in_max;
    logic [7:0]  val_max;
    logic [6:0]  off_max;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beats   <= '0;
            records <= '0;
            in_max  <= '0;
            val_max <= '0;
            off_max <= '0;
        end else begin
            beats   <= beats + {31'd0, beat_accepted_q};
            records <= records + {30'd0, records_written_q};
            if (in_level_q > in_max) begin
                in_max <= in_level_q;
            end
            if (val_level_q > val_max) begin
                val_max <= val_level_q;
            end
            if (off_level_q > off_max) begin
                off_max <= off_level_q;
            end
        end
    end

    // Statistics handshake, clk side
    always_ff @(posedge clk) begin
        if (!ring_rst_clk_n) begin
            stats_ack <= 1'b0;
        end else if (stats_req_clk && !stats_ack) begin
            stats_ack <= 1'b1;
        end else if (!stats_req_clk) begin
            stats_ack <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (stats_req_clk && !stats_ack) begin
            stats_hold <= {beats, records, in_max, val_max, off_max};
        end
    end

endmodule
