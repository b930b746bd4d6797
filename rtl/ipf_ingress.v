// ============================================================================
// ipf_ingress.v : ingress pin register, beat checks and store writes
// ============================================================================

module ipf_ingress #(
    parameter NUM_CONTEXTS = 2,
    parameter CTX_BITS     = 1
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    reset_async_n,
    input  wire                    scan_en,

    // AXI4-Stream from the packet buffer
    input  wire [255:0]            rx_tdata,
    input  wire [31:0]             rx_tkeep,
    input  wire [21:0]             rx_tuser,
    input  wire                    rx_tlast,
    input  wire                    rx_tvalid,
    output wire                    rx_tready,

    // Admission, ring space and drops
    input  wire                    admit_ok,
    input  wire [7:0]              free_line,
    input  wire [NUM_CONTEXTS-1:0] ctx_drop,
    input  wire                    frame_dropped,

    // Template request
    output reg                     tpl_req_valid,
    output reg  [7:0]              tpl_req_tunnel,

    // Context allocation
    output wire                    alloc_valid,
    output reg  [CTX_BITS-1:0]     alloc_ctx,
    output wire [13:0]             alloc_len,
    output wire [7:0]              alloc_base,

    // Store write and the frame status that goes with it
    output reg                     store_wr_enable,
    output reg  [6:0]              store_wr_addr,
    output reg  [255:0]            store_wr_data,
    output reg  [CTX_BITS-1:0]     status_ctx,
    output reg                     status_close,
    output reg  [13:0]             status_bytes,
    output reg                     status_short,
    output reg                     status_overrun,
    output wire [13:0]             written_bytes
);

    localparam [31:0]         CTX_COUNT = NUM_CONTEXTS - 1;
    localparam [CTX_BITS-1:0] LAST_CTX  = CTX_COUNT[CTX_BITS-1:0];

    // ------------------------------------------------------------------------
    // Pin register
    // ------------------------------------------------------------------------
    reg  [255:0] pin_data;
    reg  [31:0]  pin_keep;
    reg  [21:0]  pin_user;
    reg          pin_last;
    reg          pin_first;
    reg          pin_valid;
    reg          in_frame;
    reg          ready_q;

    wire handshake = rx_tvalid & rx_tready;

    // The raw synchronizer output closes the port at once when the core
    // reset asserts, before the timed reset reaches the register.
    assign rx_tready = ready_q & reset_async_n;

    always @(posedge clk) begin
        pin_data  <= rx_tdata;
        pin_keep  <= rx_tkeep;
        pin_user  <= rx_tuser;
        pin_last  <= rx_tlast;
        pin_first <= ~in_frame;
    end

    always @(posedge clk) begin
        if (reset) begin
            pin_valid <= 1'b0;
            in_frame  <= 1'b0;
        end else begin
            pin_valid <= handshake;
            if (handshake) begin
                in_frame <= ~rx_tlast;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat checks
    // ------------------------------------------------------------------------
    reg [CTX_BITS-1:0] frame_ctx;
    reg [14:0]         frame_left;
    reg [13:0]         frame_count;
    reg                frame_open;
    reg                frame_done;
    reg [7:0]          frame_base;
    reg [7:0]          alloc_line;

    wire        beat_first = pin_valid & pin_first;
    wire        beat_next  = pin_valid & ~pin_first;
    wire [13:0] user_len   = pin_user[21:8];

    // A drop found by the parse closes the frame even between beats.
    wire drop_close = frame_open & ~frame_done & ctx_drop[frame_ctx];

    wire [14:0] bytes_left  = beat_first ? {1'b0, user_len} : frame_left;
    wire [13:0] bytes_count = beat_first ? 14'd0 : frame_count;
    wire        checked     = beat_first ? (user_len != 14'd0) : (beat_next & ~frame_done & ~drop_close);

    wire keep_full = &pin_keep;
    wire keep_run  = pin_keep[0] & ~|(pin_keep[31:1] & ~pin_keep[30:0]);

    // Length of a run of ones from lane 0, from the lane where it ends
    wire [31:0] run_end = pin_keep & ~{1'b0, pin_keep[31:1]};
    reg  [5:0]  run_bytes;
    integer     lane;

    always @(*) begin
        run_bytes = 6'd0;
        for (lane = 0; lane < 32; lane = lane + 1) begin
            run_bytes = run_bytes | ({6{run_end[lane]}} & (lane[5:0] + 6'd1));
        end
    end

    wire       broken     = pin_last ? ~keep_run : ~keep_full;
    wire [5:0] beat_bytes = pin_last ? run_bytes : 6'd32;
    wire       reach      = {9'd0, beat_bytes} >= bytes_left;
    wire       exact      = {9'd0, beat_bytes} == bytes_left;

    wire write        = checked & ~broken;
    wire close_broken = checked & broken;
    wire close_reach  = write & reach;
    wire close_early  = write & ~reach & pin_last;
    wire close_empty  = beat_first & (user_len == 14'd0);
    wire close        = close_broken | close_reach | close_early | close_empty | drop_close;

    wire [CTX_BITS-1:0] beat_ctx = beat_first ? alloc_ctx : frame_ctx;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            frame_open <= 1'b0;
            frame_done <= 1'b0;
            alloc_ctx  <= {CTX_BITS{1'b0}};
            alloc_line <= 8'd0;
        end else begin
            if (beat_first) begin
                frame_open <= ~pin_last;
            end else if (beat_next & pin_last) begin
                frame_open <= 1'b0;
            end

            if (close) begin
                frame_done <= 1'b1;
            end else if (beat_first) begin
                frame_done <= 1'b0;
            end

            // A dropped frame is the newest one when its parse is seen, so
            // its context and its lines go straight back to the ring.
            if (frame_dropped) begin
                alloc_ctx <= frame_ctx;
            end else if (beat_first) begin
                alloc_ctx <= (alloc_ctx == LAST_CTX) ? {CTX_BITS{1'b0}} : alloc_ctx + 1'b1;
            end

            if (frame_dropped) begin
                alloc_line <= frame_base;
            end else if (write) begin
                alloc_line <= alloc_line + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (beat_first) begin
            frame_ctx  <= alloc_ctx;
            frame_base <= alloc_line;
        end

        if (write) begin
            frame_left  <= bytes_left - 15'd32;
            frame_count <= bytes_count + 14'd32;
        end
    end

    assign alloc_valid   = beat_first;
    assign alloc_len     = user_len;
    assign alloc_base    = alloc_line;
    assign written_bytes = frame_count;

    // ------------------------------------------------------------------------
    // Template request
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            tpl_req_valid  <= 1'b0;
            tpl_req_tunnel <= 8'd0;
        end else begin
            tpl_req_valid <= beat_first;
            if (beat_first) begin
                tpl_req_tunnel <= pin_user[7:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Store write register and frame status
    // ------------------------------------------------------------------------
    wire write_clk;

    ipf_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        store_wr_addr <= alloc_line[6:0];
        store_wr_data <= pin_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            store_wr_enable <= 1'b0;
            status_close    <= 1'b0;
        end else begin
            store_wr_enable <= write;
            status_close    <= close;
        end
    end

    always @(posedge clk) begin
        status_ctx     <= beat_ctx;
        status_bytes   <= bytes_count + (write ? {8'd0, beat_bytes} : 14'd0);
        status_short   <= close_broken | close_early;
        status_overrun <= close_reach & ~(pin_last & exact);
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------
    // A beat in the pin register, one at this edge and one at the next can
    // each take a line before the space check sees them.
    wire [7:0] occupancy     = alloc_line - free_line;
    wire       space_ok      = occupancy <= 8'd125;
    wire       first_now     = handshake & ~in_frame;
    wire       in_frame_next = handshake ? ~rx_tlast : in_frame;

    // A first beat just taken is not yet in the admission state, so the
    // next first beat waits two cycles.
    wire       admit_next    = admit_ok & ~first_now & ~beat_first;

    reg  [2:0] wake;

    always @(posedge clk) begin
        if (reset) begin
            wake    <= 3'b000;
            ready_q <= 1'b0;
        end else begin
            wake    <= {wake[1:0], 1'b1};
            ready_q <= wake[2] & space_ok & (in_frame_next | admit_next);
        end
    end

endmodule
