// Two-entry register slice in front of an output stream.
// The output register drives the pins and reloads in the cycle the sink's
// ready completes a transfer, so the pin ready only has to reach one clock
// gate. The second entry catches the beat that was already on its way when
// the output stalled, which lets the ready back to the merge be a register.

module tok_out_slice #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             pin_rst_n,
    input  logic             scan_en,

    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,

    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             out_free;
    logic             in_fire;

    assign in_ready = ~skid_valid;
    assign in_fire = in_valid & ~skid_valid;
    assign out_free = ~out_valid | out_ready;

    // Output register
    logic out_clk;

    tok_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_free),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge clk) begin
        if (!pin_rst_n || !rst_n) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= skid_valid | in_fire;
        end
    end

    // Skid entry
    // It loads on every cycle that it is empty; only the valid bit decides
    // whether the word counts.
    logic skid_clk;

    tok_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (~skid_valid),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= in_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            skid_valid <= ~out_free;
        end else begin
            skid_valid <= in_fire & ~out_free;
        end
    end

endmodule
