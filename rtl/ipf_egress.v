// ============================================================================
// ipf_egress.v : egress output register and skid buffer
// ============================================================================

module ipf_egress (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // Beat from the packer
    input  wire         in_valid,
    input  wire [255:0] in_data,
    input  wire [31:0]  in_keep,
    input  wire         in_last,
    input  wire         in_user,
    input  wire         in_frame_last,
    output wire         advance,

    // AXI4-Stream to the MAC
    output wire [255:0] tx_tdata,
    output wire [31:0]  tx_tkeep,
    output wire         tx_tuser,
    output wire         tx_tlast,
    output wire         tx_tvalid,
    input  wire         tx_tready,

    // Event pulses
    output reg          evt_frame,
    output reg          evt_fragment,
    output reg          evt_abort
);

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    // The pipeline moves on the registered skid state, so tx_tready reaches
    // only the two clock gates and the valid flags.
    reg  main_valid;
    reg  skid_valid;

    wire beat_in    = in_valid & ~skid_valid;
    wire main_ready = ~main_valid | tx_tready;
    wire load_main  = main_ready & (skid_valid | beat_in);
    wire load_skid  = ~main_ready & beat_in;

    assign advance = ~skid_valid;

    always @(posedge clk) begin
        if (reset) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (main_ready) begin
                main_valid <= skid_valid | beat_in;
                skid_valid <= 1'b0;
            end else if (beat_in) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Skid register
    // ------------------------------------------------------------------------
    wire skid_clk;

    reg [255:0] skid_data;
    reg [31:0]  skid_keep;
    reg         skid_last;
    reg         skid_user;
    reg         skid_frame_last;

    ipf_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (load_skid),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data       <= in_data;
        skid_keep       <= in_keep;
        skid_last       <= in_last;
        skid_user       <= in_user;
        skid_frame_last <= in_frame_last;
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    wire main_clk;

    reg [255:0] main_data;
    reg [31:0]  main_keep;
    reg         main_last;
    reg         main_user;
    reg         main_frame_last;

    ipf_clock_gate u_main_gate (
        .clk       (clk),
        .enable    (load_main),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (main_clk)
    );

    always @(posedge main_clk) begin
        if (reset) begin
            main_keep       <= 32'd0;
            main_last       <= 1'b0;
            main_user       <= 1'b0;
            main_frame_last <= 1'b0;
        end else begin
            main_keep       <= skid_valid ? skid_keep : in_keep;
            main_last       <= skid_valid ? skid_last : in_last;
            main_user       <= skid_valid ? skid_user : in_user;
            main_frame_last <= skid_valid ? skid_frame_last : in_frame_last;
        end
        main_data <= skid_valid ? skid_data : in_data;
    end

    assign tx_tdata  = main_data;
    assign tx_tkeep  = main_keep;
    assign tx_tuser  = main_user;
    assign tx_tlast  = main_last;
    assign tx_tvalid = main_valid;

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    wire sent_last = main_valid & tx_tready & main_last;

    always @(posedge clk) begin
        if (reset) begin
            evt_frame    <= 1'b0;
            evt_fragment <= 1'b0;
            evt_abort    <= 1'b0;
        end else begin
            evt_frame    <= sent_last & main_frame_last;
            evt_fragment <= sent_last;
            evt_abort    <= sent_last & main_user;
        end
    end

endmodule
