// Array top: input stages, LANES lanes, value and offset merges, ring

// A lane stream is a port only where its lane exists. The build with seven lanes defines TOK_STREAM6, the
// one with eight defines TOK_STREAM7 as well, and LANES defaults to the number of streams so declared.
`ifdef TOK_STREAM7
`define TOK_ARRAY_STREAMS 8
`elsif TOK_STREAM6
`define TOK_ARRAY_STREAMS 7
`else
`define TOK_ARRAY_STREAMS 6
`endif

module tok_array #(
    parameter int LANES = `TOK_ARRAY_STREAMS
) (
    input  logic          clk,
    input  logic          rst_n,

    input  logic [255:0]  in0_tdata,
    input  logic [63:0]   in0_tuser,
    input  logic          in0_tlast,
    input  logic          in0_tvalid,
    output logic          in0_tready,

    input  logic [255:0]  in1_tdata,
    input  logic [63:0]   in1_tuser,
    input  logic          in1_tlast,
    input  logic          in1_tvalid,
    output logic          in1_tready,

    input  logic [255:0]  in2_tdata,
    input  logic [63:0]   in2_tuser,
    input  logic          in2_tlast,
    input  logic          in2_tvalid,
    output logic          in2_tready,

    input  logic [255:0]  in3_tdata,
    input  logic [63:0]   in3_tuser,
    input  logic          in3_tlast,
    input  logic          in3_tvalid,
    output logic          in3_tready,

    input  logic [255:0]  in4_tdata,
    input  logic [63:0]   in4_tuser,
    input  logic          in4_tlast,
    input  logic          in4_tvalid,
    output logic          in4_tready,

    input  logic [255:0]  in5_tdata,
    input  logic [63:0]   in5_tuser,
    input  logic          in5_tlast,
    input  logic          in5_tvalid,
    output logic          in5_tready,

`ifdef TOK_STREAM6
    input  logic [255:0]  in6_tdata,
    input  logic [63:0]   in6_tuser,
    input  logic          in6_tlast,
    input  logic          in6_tvalid,
    output logic          in6_tready,
`endif

`ifdef TOK_STREAM7
    input  logic [255:0]  in7_tdata,
    input  logic [63:0]   in7_tuser,
    input  logic          in7_tlast,
    input  logic          in7_tvalid,
    output logic          in7_tready,
`endif

    output logic [511:0]  val_tdata,
    output logic [63:0]   val_tkeep,
    output logic [2:0]    val_tid,
    output logic          val_tvalid,
    input  logic          val_tready,

    output logic [255:0]  off_tdata,
    output logic [31:0]   off_tkeep,
    output logic [15:0]   off_tuser,
    output logic [2:0]    off_tid,
    output logic          off_tvalid,
    input  logic          off_tready,

    input  logic          ring_clk,
    input  logic          ring_rst_n,
    input  logic          ring_in_valid,
    input  logic          ring_in_head,
    input  logic [15:0]   ring_in_data,
    output logic          ring_out_valid,
    output logic          ring_out_head,
    output logic [15:0]   ring_out_data,

    input  logic          scan_en,
    input  logic [8:0]    scan_in,
    output logic [8:0]    scan_out
);

    // A LANES that differs from the declared streams would leave a stream without a lane or a lane
    // without a stream.
    if (LANES != `TOK_ARRAY_STREAMS) begin : g_lanes_check
        $error("tok_array: LANES is %0d, but %0d lane streams are declared", LANES, `TOK_ARRAY_STREAMS);
    end

    // Resets
    logic [LANES-1:0] lane_rst_n;
    logic [LANES-1:0] lane_ring_rst_n;
    logic [LANES-1:0] in_rst_n;
    logic             merge_rst_n;
    logic [1:0]       out_rst_n;
    logic             node_ring_rst_n;
    logic             ring_run;

    tok_reset_stage #(
        .LANES (LANES)
    ) u_reset_stage (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .lane_rst_n      (lane_rst_n),
        .lane_ring_rst_n (lane_ring_rst_n),
        .in_rst_n        (in_rst_n),
        .merge_rst_n     (merge_rst_n),
        .out_rst_n       (out_rst_n),
        .node_ring_rst_n (node_ring_rst_n),
        .ring_run        (ring_run)
    );

    // Input pins
    logic [LANES-1:0][255:0] pin_tdata;
    logic [LANES-1:0][63:0]  pin_tuser;
    logic [LANES-1:0]        pin_tlast;
    logic [LANES-1:0]        pin_tvalid;
    logic [LANES-1:0]        pin_tready;

    assign pin_tdata[0] = in0_tdata;
    assign pin_tuser[0] = in0_tuser;
    assign pin_tlast[0] = in0_tlast;
    assign pin_tvalid[0] = in0_tvalid;
    assign in0_tready = pin_tready[0];

    assign pin_tdata[1] = in1_tdata;
    assign pin_tuser[1] = in1_tuser;
    assign pin_tlast[1] = in1_tlast;
    assign pin_tvalid[1] = in1_tvalid;
    assign in1_tready = pin_tready[1];

    assign pin_tdata[2] = in2_tdata;
    assign pin_tuser[2] = in2_tuser;
    assign pin_tlast[2] = in2_tlast;
    assign pin_tvalid[2] = in2_tvalid;
    assign in2_tready = pin_tready[2];

    assign pin_tdata[3] = in3_tdata;
    assign pin_tuser[3] = in3_tuser;
    assign pin_tlast[3] = in3_tlast;
    assign pin_tvalid[3] = in3_tvalid;
    assign in3_tready = pin_tready[3];

    assign pin_tdata[4] = in4_tdata;
    assign pin_tuser[4] = in4_tuser;
    assign pin_tlast[4] = in4_tlast;
    assign pin_tvalid[4] = in4_tvalid;
    assign in4_tready = pin_tready[4];

    assign pin_tdata[5] = in5_tdata;
    assign pin_tuser[5] = in5_tuser;
    assign pin_tlast[5] = in5_tlast;
    assign pin_tvalid[5] = in5_tvalid;
    assign in5_tready = pin_tready[5];

`ifdef TOK_STREAM6
    assign pin_tdata[6] = in6_tdata;
    assign pin_tuser[6] = in6_tuser;
    assign pin_tlast[6] = in6_tlast;
    assign pin_tvalid[6] = in6_tvalid;
    assign in6_tready = pin_tready[6];
`endif

`ifdef TOK_STREAM7
    assign pin_tdata[7] = in7_tdata;
    assign pin_tuser[7] = in7_tuser;
    assign pin_tlast[7] = in7_tlast;
    assign pin_tvalid[7] = in7_tvalid;
    assign in7_tready = pin_tready[7];
`endif

    // Lane-side nets
    logic [LANES-1:0][255:0] lane_in_tdata;
    logic [LANES-1:0][63:0]  lane_in_tuser;
    logic [LANES-1:0]        lane_in_tlast;
    logic [LANES-1:0]        lane_in_tvalid;
    logic [LANES-1:0]        lane_in_tready;

    logic [LANES-1:0][255:0] lane_val_tdata;
    logic [LANES-1:0][5:0]   lane_val_tbytes;
    logic [LANES-1:0]        lane_val_tend;
    logic [LANES-1:0]        lane_val_tvalid;
    logic [LANES-1:0]        lane_val_tready;
    logic [LANES-1:0]        lane_val_flush_ok;

    logic [LANES-1:0][63:0]  lane_off_tdata;
    logic [LANES-1:0][1:0]   lane_off_tkeep;
    logic [LANES-1:0][3:0]   lane_off_tuser;
    logic [LANES-1:0]        lane_off_tvalid;
    logic [LANES-1:0]        lane_off_tready;

    logic [LANES:0]          ring_valid;
    logic [LANES:0]          ring_head;
    logic [LANES:0][15:0]    ring_data;

    logic [LANES:0][8:0]     scan_chain;

    // Input stages
    for (genvar k = 0; k < LANES; k++) begin : g_stream
        tok_in_stage u_in_stage (
            .clk         (clk),
            .rst_n       (in_rst_n[k]),
            .pin_rst_n   (rst_n),
            .scan_en     (scan_en),
            .in_tdata    (pin_tdata[k]),
            .in_tuser    (pin_tuser[k]),
            .in_tlast    (pin_tlast[k]),
            .in_tvalid   (pin_tvalid[k]),
            .in_tready   (pin_tready[k]),
            .lane_tdata  (lane_in_tdata[k]),
            .lane_tuser  (lane_in_tuser[k]),
            .lane_tlast  (lane_in_tlast[k]),
            .lane_tvalid (lane_in_tvalid[k]),
            .lane_tready (lane_in_tready[k])
        );
    end

    // Lanes
    for (genvar k = 0; k < LANES; k++) begin : g_lane
        tok_lane u_lane (
            .clk            (clk),
            .rst_n          (lane_rst_n[k]),
            .ring_clk       (ring_clk),
            .ring_rst_n     (lane_ring_rst_n[k]),
            .scan_en        (scan_en),
            .scan_in        (scan_chain[k]),
            .scan_out       (scan_chain[k+1]),
            .in_tdata       (lane_in_tdata[k]),
            .in_tuser       (lane_in_tuser[k]),
            .in_tlast       (lane_in_tlast[k]),
            .in_tvalid      (lane_in_tvalid[k]),
            .in_tready      (lane_in_tready[k]),
            .val_tdata      (lane_val_tdata[k]),
            .val_tbytes     (lane_val_tbytes[k]),
            .val_tend       (lane_val_tend[k]),
            .val_tvalid     (lane_val_tvalid[k]),
            .val_tready     (lane_val_tready[k]),
            .val_flush_ok   (lane_val_flush_ok[k]),
            .off_tdata      (lane_off_tdata[k]),
            .off_tkeep      (lane_off_tkeep[k]),
            .off_tuser      (lane_off_tuser[k]),
            .off_tvalid     (lane_off_tvalid[k]),
            .off_tready     (lane_off_tready[k]),
            .ring_in_valid  (ring_valid[k]),
            .ring_in_head   (ring_head[k]),
            .ring_in_data   (ring_data[k]),
            .ring_out_valid (ring_valid[k+1]),
            .ring_out_head  (ring_head[k+1]),
            .ring_out_data  (ring_data[k+1])
        );
    end

    // Scan chains through the lanes
    assign scan_chain[0] = scan_in;
    assign scan_out = scan_chain[LANES];

    // Value stream
    logic         val_beat_valid;
    logic [511:0] val_beat_data;
    logic [63:0]  val_beat_keep;
    logic [2:0]   val_beat_id;
    logic         val_beat_ready;

    tok_val_merge #(
        .LANES (LANES)
    ) u_val_merge (
        .clk           (clk),
        .rst_n         (merge_rst_n),
        .scan_en       (scan_en),
        .lane_tdata    (lane_val_tdata),
        .lane_tbytes   (lane_val_tbytes),
        .lane_tend     (lane_val_tend),
        .lane_tvalid   (lane_val_tvalid),
        .lane_tready   (lane_val_tready),
        .lane_flush_ok (lane_val_flush_ok),
        .beat_valid    (val_beat_valid),
        .beat_data     (val_beat_data),
        .beat_keep     (val_beat_keep),
        .beat_id       (val_beat_id),
        .beat_ready    (val_beat_ready)
    );

    tok_out_slice #(
        .WIDTH (579)
    ) u_val_slice (
        .clk       (clk),
        .rst_n     (out_rst_n[0]),
        .pin_rst_n (rst_n),
        .scan_en   (scan_en),
        .in_valid  (val_beat_valid),
        .in_data   ({val_beat_id, val_beat_keep, val_beat_data}),
        .in_ready  (val_beat_ready),
        .out_valid (val_tvalid),
        .out_data  ({val_tid, val_tkeep, val_tdata}),
        .out_ready (val_tready)
    );

    // Offset stream
    logic         off_beat_valid;
    logic [255:0] off_beat_data;
    logic [31:0]  off_beat_keep;
    logic [15:0]  off_beat_user;
    logic [2:0]   off_beat_id;
    logic         off_beat_ready;

    tok_off_merge #(
        .LANES (LANES)
    ) u_off_merge (
        .clk         (clk),
        .rst_n       (merge_rst_n),
        .scan_en     (scan_en),
        .lane_tdata  (lane_off_tdata),
        .lane_tkeep  (lane_off_tkeep),
        .lane_tuser  (lane_off_tuser),
        .lane_tvalid (lane_off_tvalid),
        .lane_tready (lane_off_tready),
        .beat_valid  (off_beat_valid),
        .beat_data   (off_beat_data),
        .beat_keep   (off_beat_keep),
        .beat_user   (off_beat_user),
        .beat_id     (off_beat_id),
        .beat_ready  (off_beat_ready)
    );

    tok_out_slice #(
        .WIDTH (307)
    ) u_off_slice (
        .clk       (clk),
        .rst_n     (out_rst_n[1]),
        .pin_rst_n (rst_n),
        .scan_en   (scan_en),
        .in_valid  (off_beat_valid),
        .in_data   ({off_beat_id, off_beat_user, off_beat_keep, off_beat_data}),
        .in_ready  (off_beat_ready),
        .out_valid (off_tvalid),
        .out_data  ({off_tid, off_tuser, off_tkeep, off_tdata}),
        .out_ready (off_tready)
    );

    // Ring: top node, then lane 0 to lane LANES-1
    tok_top_regs #(
        .LANES (LANES)
    ) u_top_regs (
        .ring_clk   (ring_clk),
        .ring_rst_n (node_ring_rst_n),
        .in_valid   (ring_in_valid),
        .in_head    (ring_in_head),
        .in_data    (ring_in_data),
        .out_valid  (ring_valid[0]),
        .out_head   (ring_head[0]),
        .out_data   (ring_data[0])
    );

    assign ring_out_valid = ring_valid[LANES] & ring_run;
    assign ring_out_head = ring_head[LANES];
    assign ring_out_data = ring_data[LANES];

endmodule

`undef TOK_ARRAY_STREAMS
