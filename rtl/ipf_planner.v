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

    // Next packet of the frame being sent
    output reg                     next_valid,
    output reg                     next_last,
    output reg  [2:0]              next_rotate,
    output reg  [1:0]              next_hold,
    output reg  [15:0]             next_len,
    output reg  [15:0]             next_fo,
    output reg  [31:0]             next_hc,
    output reg  [14:0]             next_out,
    output reg  [14:0]             next_line_left,
    output reg  [9:0]              next_line_index,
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
            next_fo         <= stored_is6 ? {plan_offset, 2'b00, ~plan_last} : {stored_fo_top, ~plan_last, plan_offset};
            next_hc         <= plan_hc;
            next_out        <= {8'd0, stored_hdr_len} + {1'b0, plan_payload} - 15'd32;
            next_line_left  <= {10'd0, base_start[4:0]} + {1'b0, plan_payload};
            next_line_index <= {1'b0, base_start[13:5]};
            next_line_addr  <= stored_base + base_start[12:5];
            next_end        <= base_start + plan_payload;
        end
    end

    // ------------------------------------------------------------------------
    // Packet walk
    // ------------------------------------------------------------------------
    // Each cycle walks one packet of the newest frame and adds its egress
    // beats, ceil((H + P_k) / 32), to the frame's count. A dropped frame
    // ends its walk at once with no beats.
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
            end else if (walk_active & (walk_drop | ~walk_full)) begin
                walk_active <= 1'b0;
            end
            add_valid <= walk_active & ~walk_drop;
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
    // Beats left for each context
    // ------------------------------------------------------------------------
    // The count goes below zero while the sequencer issues beats that the
    // walk has not reached yet. Beats issued but not yet sent are added from
    // the pipeline's valid flags, which may also hold the end of the frame
    // before, so the test errs late.
    wire [NUM_CONTEXTS-1:0] ctx_planned;
    wire [NUM_CONTEXTS-1:0] ctx_near_end;

    genvar index;
    generate
        for (index = 0; index < NUM_CONTEXTS; index = index + 1) begin : gen_count
            reg        planned;
            reg [13:0] beats_left;

            wire [13:0] added       = (add_valid & (add_ctx == index)) ? {4'd0, add_beats} : 14'd0;
            wire [13:0] issued      = (issue & (issue_ctx == index)) ? 14'd1 : 14'd0;
            wire [13:0] egress_left = beats_left + {11'd0, in_flight};

            always @(posedge clk) begin
                if (reset) begin
                    planned    <= 1'b0;
                    beats_left <= 14'd0;
                end else if (alloc_valid & (alloc_ctx == index)) begin
                    planned    <= 1'b0;
                    beats_left <= 14'd0;
                end else begin
                    if (add_final & (add_ctx == index)) begin
                        planned <= 1'b1;
                    end
                    beats_left <= beats_left + added - issued;
                end
            end

            assign ctx_planned[index]  = planned;
            assign ctx_near_end[index] = egress_left[13] | (egress_left <= 14'd16);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------
    // A first beat is taken when a context is free and the frame ahead has
    // planned its last packet with at most 16 egress beats left, or has
    // given its context back as a dropped frame.
    reg                ahead_valid;
    reg [CTX_BITS-1:0] ahead_ctx;

    always @(posedge clk) begin
        if (reset) begin
            ahead_valid <= 1'b0;
            ahead_ctx   <= {CTX_BITS{1'b0}};
        end else if (alloc_valid) begin
            ahead_valid <= 1'b1;
            ahead_ctx   <= alloc_ctx;
        end
    end

    wire ahead_done = ~ahead_valid | ~ctx_alloc[ahead_ctx] | (ctx_planned[ahead_ctx] & ctx_near_end[ahead_ctx]);

    assign admit_ok = ~ctx_alloc[alloc_ctx] & ahead_done;

endmodule
