// One tokenizer lane. Beats enter at the west edge through the skid and the
// input FIFO, the parser finds the part of each record, and the packer and the
// two output FIFOs send the value words and end offsets out at the east edge.
// The ring node and the lane registers load the configuration on ring_clk.

module tok_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         scan_en,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out,

    input  logic [255:0] in_tdata,
    input  logic [63:0]  in_tuser,
    input  logic         in_tlast,
    input  logic         in_tvalid,
    output logic         in_tready,

    output logic [255:0] val_tdata,
    output logic [5:0]   val_tbytes,
    output logic         val_tend,
    output logic         val_tvalid,
    input  logic         val_tready,
    input  logic         val_flush_ok,

    output logic [63:0]  off_tdata,
    output logic [1:0]   off_tkeep,
    output logic [3:0]   off_tuser,
    output logic         off_tvalid,
    input  logic         off_tready,

    input  logic         ring_in_valid,
    input  logic         ring_in_head,
    input  logic [15:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic         ring_out_head,
    output logic [15:0]  ring_out_data
);

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // ------------------------------------------------------------------
    // Core reset copies
    // ------------------------------------------------------------------

    // Each unit gets its own registered copy of rst_n to keep the reset
    // fan-out of one register small. The copies lag the port by a cycle, so
    // in_tready waits for them and the output valids are masked with them,
    // which keeps the port rules tied to the edge that samples rst_n.
    logic rst_in_n;
    logic rst_parse_n;
    logic rst_pack_n;
    logic rst_val_n;
    logic rst_off_n;
    logic rst_regs_n;

    always_ff @(posedge clk) begin
        rst_in_n    <= rst_n;
        rst_parse_n <= rst_n;
        rst_pack_n  <= rst_n;
        rst_val_n   <= rst_n;
        rst_off_n   <= rst_n;
        rst_regs_n  <= rst_n;
    end

    // ------------------------------------------------------------------
    // Input side, stages 1 to 4
    // ------------------------------------------------------------------

    logic         skid_valid;
    logic [255:0] skid_data;
    logic [63:0]  skid_user;
    logic         skid_last;
    logic         fifo_room;
    logic [7:0]   in_level;

    tok_in_skid u_in_skid (
        .clk         (clk),
        .rst_n       (rst_n),
        .ready_allow (rst_in_n),
        .in_tdata    (in_tdata),
        .in_tuser    (in_tuser),
        .in_tlast    (in_tlast),
        .in_tvalid   (in_tvalid),
        .in_tready   (in_tready),
        .fifo_room   (fifo_room),
        .skid_valid  (skid_valid),
        .skid_data   (skid_data),
        .skid_user   (skid_user),
        .skid_last   (skid_last)
    );

    logic         beat_valid;
    logic [255:0] beat_data;
    logic [31:0]  beat_term;
    logic         beat_last;
    logic         beat_ready;

    tok_in_fifo u_in_fifo (
        .clk        (clk),
        .rst_n      (rst_in_n),
        .scan_en    (scan_en),
        .wr_valid   (skid_valid),
        .wr_data    (skid_data),
        .wr_user    (skid_user),
        .wr_last    (skid_last),
        .room       (fifo_room),
        .level      (in_level),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_term  (beat_term),
        .beat_last  (beat_last),
        .beat_ready (beat_ready)
    );

    // ------------------------------------------------------------------
    // Parser, stages 5 to 8
    // ------------------------------------------------------------------

    logic         kept_valid;
    logic [255:0] kept_data;
    logic [31:0]  kept_mask;
    logic         kept_ready;
    logic         kept_ready_next;

    logic         ends_valid;
    logic [63:0]  ends_data;
    logic [1:0]   ends_keep;
    logic [3:0]   ends_user;
    logic         ends_ready;

    logic         cfg_pending;
    logic [31:0]  cfg_delim;
    logic [2:0]   cfg_len;
    logic [15:0]  cfg_part;
    logic         cfg_enable;
    logic         cfg_adopt;
    logic         cfg_active;
    logic         in_batch;

    tok_lane_parse u_parse (
        .clk             (clk),
        .rst_n           (rst_parse_n),
        .scan_en         (scan_en),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_term       (beat_term),
        .beat_last       (beat_last),
        .beat_ready      (beat_ready),
        .kept_valid      (kept_valid),
        .kept_data       (kept_data),
        .kept_mask       (kept_mask),
        .kept_ready      (kept_ready),
        .kept_ready_next (kept_ready_next),
        .ends_valid      (ends_valid),
        .ends_data       (ends_data),
        .ends_keep       (ends_keep),
        .ends_user       (ends_user),
        .ends_ready      (ends_ready),
        .cfg_pending     (cfg_pending),
        .cfg_delim       (cfg_delim),
        .cfg_len         (cfg_len),
        .cfg_part        (cfg_part),
        .cfg_enable      (cfg_enable),
        .cfg_adopt       (cfg_adopt),
        .cfg_active      (cfg_active),
        .in_batch        (in_batch)
    );

    // ------------------------------------------------------------------
    // Packer and value FIFO, stages 9 to 15
    // ------------------------------------------------------------------

    logic         word_valid;
    logic [255:0] word_data;
    logic [5:0]   word_bytes;
    logic         word_end;
    logic [7:0]   val_level;
    logic         fifo_val_tvalid;

    tok_pack u_pack (
        .clk             (clk),
        .rst_n           (rst_pack_n),
        .kept_valid      (kept_valid),
        .kept_data       (kept_data),
        .kept_mask       (kept_mask),
        .kept_ready      (kept_ready),
        .kept_ready_next (kept_ready_next),
        .val_flush_ok    (val_flush_ok),
        .val_level       (val_level),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_bytes      (word_bytes),
        .word_end        (word_end)
    );

    tok_val_fifo u_val_fifo (
        .clk        (clk),
        .rst_n      (rst_val_n),
        .scan_en    (scan_en),
        .word_valid (word_valid),
        .word_data  (word_data),
        .word_bytes (word_bytes),
        .word_end   (word_end),
        .val_level  (val_level),
        .val_tvalid (fifo_val_tvalid),
        .val_tdata  (val_tdata),
        .val_tbytes (val_tbytes),
        .val_tend   (val_tend),
        .val_tready (val_tready)
    );

    assign val_tvalid = fifo_val_tvalid && rst_val_n;

    // ------------------------------------------------------------------
    // Offsets FIFO
    // ------------------------------------------------------------------

    logic [6:0] off_level;
    logic       fifo_off_tvalid;

    tok_off_fifo u_off_fifo (
        .clk        (clk),
        .rst_n      (rst_off_n),
        .scan_en    (scan_en),
        .ends_valid (ends_valid),
        .ends_data  (ends_data),
        .ends_keep  (ends_keep),
        .ends_user  (ends_user),
        .ends_ready (ends_ready),
        .off_level  (off_level),
        .off_tvalid (fifo_off_tvalid),
        .off_tdata  (off_tdata),
        .off_tkeep  (off_tkeep),
        .off_tuser  (off_tuser),
        .off_tready (off_tready)
    );

    assign off_tvalid = fifo_off_tvalid && rst_off_n;

    // ------------------------------------------------------------------
    // Ring node and lane registers
    // ------------------------------------------------------------------

    logic        acc_req;
    logic        acc_write;
    logic [3:0]  acc_addr;
    logic [1:0]  acc_status;
    logic        wr_valid;
    logic [3:0]  wr_addr;
    logic [15:0] wr_data;
    logic [3:0]  rd_addr;
    logic [15:0] rd_data;

    tok_ring_node u_ring_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .in_valid   (ring_in_valid),
        .in_head    (ring_in_head),
        .in_data    (ring_in_data),
        .out_valid  (ring_out_valid),
        .out_head   (ring_out_head),
        .out_data   (ring_out_data),
        .acc_req    (acc_req),
        .acc_write  (acc_write),
        .acc_addr   (acc_addr),
        .acc_status (acc_status),
        .wr_valid   (wr_valid),
        .wr_addr    (wr_addr),
        .wr_data    (wr_data),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data)
    );

    // End offsets written: one or two per entry
    logic [1:0] records_written;

    assign records_written = (ends_valid && ends_ready) ? (ends_keep[1] ? 2'd2 : 2'd1) : 2'd0;

    tok_lane_regs u_regs (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .clk             (clk),
        .rst_n           (rst_regs_n),
        .acc_req         (acc_req),
        .acc_write       (acc_write),
        .acc_addr        (acc_addr),
        .acc_status      (acc_status),
        .wr_valid        (wr_valid),
        .wr_addr         (wr_addr),
        .wr_data         (wr_data),
        .rd_addr         (rd_addr),
        .rd_data         (rd_data),
        .cfg_pending     (cfg_pending),
        .cfg_delim       (cfg_delim),
        .cfg_len         (cfg_len),
        .cfg_part        (cfg_part),
        .cfg_enable      (cfg_enable),
        .cfg_adopt       (cfg_adopt),
        .cfg_active      (cfg_active),
        .beat_accepted   (skid_valid),
        .records_written (records_written),
        .in_level        (in_level),
        .val_level       (val_level),
        .off_level       (off_level)
    );

endmodule
