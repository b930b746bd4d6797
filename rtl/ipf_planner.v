// ============================================================================
// ipf_planner.v : packet plans, frame beat counts and admission
// ============================================================================

module ipf_planner #(
    parameter NUM_CONTEXTS = 2,
    parameter CTX_BITS     = 1
) (
    input  wire                    clk,
    input  wire                    reset,

    // Parse result of the newest frame
    input  wire                    parse_fire,
    input  wire [CTX_BITS-1:0]     parse_ctx,
    input  wire                    parse_drop,
    input  wire                    parse_frag,
    input  wire [13:0]             parse_frame_len,
    input  wire [13:0]             parse_payload_len,
    input  wire [6:0]              parse_hdr_len,

    // Stored fields of the frame being sent
    input  wire                    stored_is6,
    input  wire                    stored_frag,
    input  wire [6:0]              stored_hdr_len,
    input  wire [5:0]              stored_ip_len,
    input  wire [13:0]             stored_payload_len,
    input  wire [13:0]             stored_frame_len,
    input  wire [1:0]              stored_fo_top,
    input  wire [31:0]             stored_k2,
    input  wire [7:0]              stored_base,

    // Sequencer events
    input  wire                    frame_start,
    input  wire                    packet_start,
    input  wire                    frame_end,
    input  wire                    issue,
    input  wire [CTX_BITS-1:0]     issue_ctx,
    input  wire [2:0]              in_flight,

    // Bytes of the newest frame from the ingress
    input  wire [13:0]             written_bytes,
    input  wire                    status_close,
    input  wire                    status_short,
    input  wire [13:0]             status_bytes,

    // Next packet of the frame being sent
    output reg                     next_valid,
    output reg                     next_last,
    output reg  [2:0]              next_rotate,
    output reg  [1:0]              next_hold,
    output reg  [15:0]             next_len,
    output wire [15:0]             next_fo,
    output reg  [31:0]             next_hc,
    output reg  [14:0]             next_out,
    output reg  [14:0]             next_line_left,
    output wire [9:0]              next_line_index,
    output reg  [7:0]              next_line_addr,
    output reg  [13:0]             next_end,

    // Admission
    input  wire                    alloc_valid,
    input  wire [CTX_BITS-1:0]     alloc_ctx,
    input  wire [NUM_CONTEXTS-1:0] ctx_alloc,
    output wire                    admit_ok
);

    // Carry-save step modulo 0xFFFF: the carry out of bit 15 wraps to bit 0
    function [31:0] csa_wrap;
        input [15:0] a;
        input [15:0] b;
        input [15:0] c;
        reg   [15:0] carry;
        begin
            carry    = (a & b) | (a & c) | (b & c);
            csa_wrap = {a ^ b ^ c, carry[14:0], carry[15]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Next packet
    // ------------------------------------------------------------------------
    // The parse plans packet 0. Packet k >= 1 starts at frame byte kP, which
    // is s = kP mod 32 bytes into its first line, and is planned from the
    // stored fields while the packet ahead of it leaves.
    reg        plan_init;
    reg        base_valid;
    reg [14:0] base_left;
    reg [13:0] base_start;

    wire        plan_last    = base_left <= {1'b0, stored_payload_len};
    wire [13:0] plan_payload = plan_last ? base_left[13:0] : stored_payload_len;
    wire [4:0]  plan_shift   = stored_hdr_len[6:2] - {2'd0, base_start[4:2]};
    wire [12:0] plan_offset  = {2'd0, base_start[13:3]};

    // HC' of packet k is K2 - P_k - (MF << 13 | offset), modulo 0xFFFF
    wire [31:0] plan_hc_payload = csa_wrap(stored_k2[31:16], stored_k2[15:0], ~{2'd0, plan_payload});
    wire [31:0] plan_hc         = csa_wrap(plan_hc_payload[31:16], plan_hc_payload[15:0], ~{2'd0, ~plan_last, plan_offset});

    always @(posedge clk) begin
        if (reset | frame_end) begin
            plan_init  <= 1'b0;
            base_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            plan_init <= frame_start;
            if (plan_init) begin
                base_valid <= stored_frag;
            end else if (packet_start) begin
                base_valid <= ~next_last;
            end

            if (packet_start) begin
                next_valid <= 1'b0;
            end else if (base_valid & ~plan_init) begin
                next_valid <= 1'b1;
            end
        end
    end

    // The frame's stored fields are read a cycle after its first beat, when
    // a template that was passed straight through has been stored.
    always @(posedge clk) begin
        if (plan_init) begin
            base_left  <= {1'b0, stored_frame_len} - {1'b0, stored_payload_len};
            base_start <= stored_payload_len;
        end else if (packet_start) begin
            base_left  <= base_left - {1'b0, stored_payload_len};
            base_start <= base_start + stored_payload_len;
        end
    end

    always @(posedge clk) begin
        if (base_valid & ~next_valid) begin
            next_last       <= plan_last;
            next_rotate     <= plan_shift[2:0];
            next_hold       <= plan_shift[4:3];
            next_len        <= stored_is6 ? 16'd8 + {2'd0, plan_payload} : {10'd0, stored_ip_len} + {2'd0, plan_payload};
            next_hc         <= plan_hc;
            next_out        <= {8'd0, stored_hdr_len} + {1'b0, plan_payload} - 15'd32;
            next_line_left  <= {10'd0, base_start[4:0]} + {1'b0, plan_payload};
            next_line_addr  <= stored_base + base_start[12:5];
            next_end        <= base_start + plan_payload;
        end
    end

    // The offset and line index are read from the base while a plan is
    // held, because the base only moves when the plan is taken.
    assign next_fo         = stored_is6 ? {plan_offset, 2'b00, ~next_last} : {stored_fo_top, ~next_last, plan_offset};
    assign next_line_index = {1'b0, base_start[13:5]};

    // ------------------------------------------------------------------------
    // Packet walk
    // ------------------------------------------------------------------------
    // Each cycle walks one packet of the newest frame and adds its egress
    // beats, ceil((H + P_k) / 32), to the frame's count. A dropped frame
    // ends its walk at once with no beats, and a cut frame once its cut is
    // counted.
    reg                walk_active;
    reg [CTX_BITS-1:0] walk_ctx;
    reg                walk_drop;
    reg                walk_frag;
    reg [14:0]         walk_left;
    reg [13:0]         walk_payload;
    reg [6:0]          walk_hdr;
    reg                add_valid;
    reg                add_final;
    reg [CTX_BITS-1:0] add_ctx;
    reg [9:0]          add_beats;
    wire               cut_fix;

    wire        walk_full  = walk_frag & (walk_left > {1'b0, walk_payload});
    wire [13:0] walk_bytes = walk_full ? walk_payload : walk_left[13:0];
    wire [14:0] walk_sum   = {8'd0, walk_hdr} + {1'd0, walk_bytes};

    always @(posedge clk) begin
        if (reset) begin
            walk_active <= 1'b0;
            add_valid   <= 1'b0;
            add_final   <= 1'b0;
        end else begin
            if (parse_fire) begin
                walk_active <= 1'b1;
            end else if (walk_active & (walk_drop | ~walk_full | cut_fix)) begin
                walk_active <= 1'b0;
            end
            add_valid <= walk_active & ~walk_drop & ~cut_fix;
            add_final <= walk_active & (walk_drop | ~walk_full);
        end
    end

    always @(posedge clk) begin
        if (parse_fire) begin
            walk_ctx     <= parse_ctx;
            walk_drop    <= parse_drop;
            walk_frag    <= parse_frag;
            walk_left    <= {1'b0, parse_frame_len};
            walk_payload <= parse_payload_len;
            walk_hdr     <= parse_hdr_len;
        end else if (walk_full) begin
            walk_left <= walk_left - {1'b0, walk_payload};
        end
        add_ctx   <= walk_ctx;
        add_beats <= walk_sum[14:5] + {9'd0, walk_sum[4:0] != 5'd0};
    end

    // ------------------------------------------------------------------------
    // Cut frames
    // ------------------------------------------------------------------------
    // A frame cut at B sends its whole packets below B and then packet
    // k = floor(B / P) with its B - kP bytes. The packet that holds the end
    // of the bytes written so far is followed at one packet a cycle, with
    // its base 32 x (beats of the packets before it) + H + 31 - (its start).
    // A cut then leaves (base + B) / 32 beats, with the base of that packet
    // or of the next one, which the cut beat can reach. With P below 32, or
    // soon after the parse, the packet can lag, and the cut waits for it.
    reg         track_load;
    reg         track_valid;
    reg  [11:0] track_next;
    reg  [14:0] track_base;
    reg         cut_held;
    reg  [13:0] cut_held_bytes;

    // The base step 32 x ceil((H + P) / 32) - P is a multiple of 8 and H is
    // 2 modulo 4, so bases keep bits 16:2 and packet starts bits 14:3.
    wire [4:0]  base_pad    = 5'd0 - (walk_hdr[4:0] + {walk_payload[4:3], 3'b000});
    wire [7:0]  base_step   = {1'b0, walk_hdr} + {3'd0, base_pad};
    wire [14:0] base_next   = track_base + {9'd0, base_step[7:2]};
    wire [15:0] next_start  = {1'b0, track_next, 3'b000};
    wire [15:0] track_after = next_start + {2'd0, walk_payload};

    // Bytes known to be good, or B once the cut is seen
    wire        cut_now     = status_close & status_short;
    wire        cut_seen    = cut_now | cut_held;
    wire [13:0] track_limit = cut_now ? status_bytes : (cut_held ? cut_held_bytes : written_bytes);
    wire        next_begun  = walk_frag & (next_start <= {2'd0, track_limit});
    wire        track_step  = track_valid & next_begun;
    wire        cut_ready   = ~walk_frag | ({2'd0, track_limit} < track_after);
    wire [14:0] cut_base    = next_begun ? base_next : track_base;
    wire [16:0] cut_sum     = {cut_base, 2'b01} + {3'd0, track_limit};

    assign cut_fix = track_valid & cut_seen & cut_ready;

    always @(posedge clk) begin
        if (reset | alloc_valid) begin
            track_load  <= 1'b0;
            track_valid <= 1'b0;
            cut_held    <= 1'b0;
        end else begin
            track_load <= parse_fire;
            if (track_load) begin
                track_valid <= 1'b1;
            end
            if (cut_fix) begin
                cut_held <= 1'b0;
            end else if (cut_now) begin
                cut_held <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (track_load) begin
            track_next <= {1'b0, walk_payload[13:3]};
            track_base <= {10'd0, walk_hdr[6:2]} + 15'd8;
        end else if (track_step) begin
            track_next <= track_after[14:3];
            track_base <= base_next;
        end
        if (cut_now) begin
            cut_held_bytes <= status_bytes;
        end
    end

    // ------------------------------------------------------------------------
    // Beats left of the newest frame
    // ------------------------------------------------------------------------
    // The count goes below zero while the sequencer issues beats that the
    // walk has not reached yet. Beats issued but not yet sent are added from
    // the pipeline's valid flags, which may also hold the end of the frame
    // before, so the test errs late.
    reg                ahead_valid;
    reg [CTX_BITS-1:0] ahead_ctx;
    reg                ahead_planned;
    reg [13:0]         ahead_total;
    reg [13:0]         ahead_issued;

    wire        ahead_add   = add_valid & (add_ctx == ahead_ctx);
    wire        ahead_issue = issue & (issue_ctx == ahead_ctx);
    wire [13:0] egress_left = ahead_total - ahead_issued + {11'd0, in_flight};
    wire        near_end    = egress_left[13] | (egress_left <= 14'd16);

    always @(posedge clk) begin
        if (reset) begin
            ahead_valid   <= 1'b0;
            ahead_ctx     <= {CTX_BITS{1'b0}};
            ahead_planned <= 1'b0;
            ahead_total   <= 14'd0;
            ahead_issued  <= 14'd0;
        end else if (alloc_valid) begin
            ahead_valid   <= 1'b1;
            ahead_ctx     <= alloc_ctx;
            ahead_planned <= 1'b0;
            ahead_total   <= 14'd0;
            ahead_issued  <= 14'd0;
        end else begin
            if (cut_fix) begin
                ahead_planned <= 1'b1;
                ahead_total   <= {2'd0, cut_sum[16:5]};
            end else begin
                if (add_final & (add_ctx == ahead_ctx)) begin
                    ahead_planned <= 1'b1;
                end
                if (ahead_add) begin
                    ahead_total <= ahead_total + {4'd0, add_beats};
                end
            end
            if (ahead_issue) begin
                ahead_issued <= ahead_issued + 14'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------
    // A first beat is taken when a context is free and the frame ahead has
    // planned its last packet with at most 16 egress beats left, or has
    // given its context back as a dropped frame.
    wire ahead_done = ~ahead_valid | ~ctx_alloc[ahead_ctx] | (ahead_planned & near_end);

    assign admit_ok = ~ctx_alloc[alloc_ctx] & ahead_done;

endmodule
