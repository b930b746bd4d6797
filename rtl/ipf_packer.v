// ============================================================================
// ipf_packer.v : byte rotator and residue that join header and payload
// ============================================================================

module ipf_packer (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         advance,

    // Store line read for the beat now leaving the rewriter
    input  wire         line_load,
    input  wire [255:0] line_data,

    // Beat from the rewriter
    input  wire         in_valid,
    input  wire [255:0] in_header,
    input  wire [31:0]  in_header_mask,
    input  wire [31:0]  in_keep_mask,
    input  wire [31:0]  in_high_mask,
    input  wire [2:0]   in_rotate,

    output reg  [255:0] out_data
);

    // ------------------------------------------------------------------------
    // Input line and residue registers
    // ------------------------------------------------------------------------
    wire line_clk;
    wire residue_clk;

    reg  [255:0] line_q;
    reg  [255:0] residue_q;
    wire [255:0] rotated;

    ipf_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (advance & line_load),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    ipf_clock_gate u_residue_gate (
        .clk       (clk),
        .enable    (advance & in_valid),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (residue_clk)
    );

    always @(posedge line_clk) begin
        line_q <= line_data;
    end

    // The residue keeps the current line already rotated, so the next beat
    // takes its low lanes without a second rotator.
    always @(posedge residue_clk) begin
        residue_q <= rotated;
    end

    // ------------------------------------------------------------------------
    // Rotator: output lane i takes line lane (i - R) mod 32
    // ------------------------------------------------------------------------
    // Every header length is 2 mod 4 (E is 14, 18 or 22 and I a multiple of
    // 4) and s a multiple of 8, so R is 2 mod 4. The rotation by 2 lanes is
    // wired, and in_rotate carries R[4:2].
    wire [255:0] rotate_2 = {line_q[239:0], line_q[255:240]};
    wire [255:0] rotate_4;
    wire [255:0] rotate_8;

    assign rotate_4 = in_rotate[0] ? {rotate_2[223:0], rotate_2[255:224]} : rotate_2;
    assign rotate_8 = in_rotate[1] ? {rotate_4[191:0], rotate_4[255:192]} : rotate_4;
    assign rotated  = in_rotate[2] ? {rotate_8[127:0], rotate_8[255:128]} : rotate_8;

    // ------------------------------------------------------------------------
    // Lane merge
    // ------------------------------------------------------------------------
    integer lane;

    always @(*) begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            if (!in_keep_mask[lane]) begin
                out_data[8*lane +: 8] = 8'h00;
            end else if (in_header_mask[lane]) begin
                out_data[8*lane +: 8] = in_header[8*lane +: 8];
            end else if (in_high_mask[lane]) begin
                out_data[8*lane +: 8] = rotated[8*lane +: 8];
            end else begin
                out_data[8*lane +: 8] = residue_q[8*lane +: 8];
            end
        end
    end

endmodule
