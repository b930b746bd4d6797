// ============================================================================
// ipf_sequencer.v : egress beat issue and payload store reads
// ============================================================================

module ipf_sequencer #(
    parameter NUM_CONTEXTS = 2,
    parameter CTX_BITS     = 1
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                advance,

    // Frame at the head of the context ring and its first packet
    output reg  [CTX_BITS-1:0] seq_ctx,
    input  wire                seq_alloc,
    input  wire                seq_parsed,
    input  wire                seq_arriving,
    input  wire                seq_dropped,
    input  wire [14:0]         seq_first_out,
    input  wire [13:0]         seq_first_payload,

    input  wire                stored_frag,
    input  wire [6:0]          stored_hdr_len,

    // Frame status from the ingress
    input  wire [7:0]          seq_base,
    input  wire [9:0]          seq_lines,
    input  wire                seq_closed,
    input  wire                seq_short,
    input  wire [13:0]         seq_bytes,
    input  wire                seq_overrun,

    // Next packet from the planner
    input  wire                next_valid,
    input  wire                next_last,
    input  wire [2:0]          next_rotate,
    input  wire [1:0]          next_hold,
    input  wire [15:0]         next_len,
    input  wire [15:0]         next_fo,
    input  wire [31:0]         next_hc,
    input  wire [14:0]         next_out,
    input  wire [14:0]         next_line_left,
    input  wire [9:0]          next_line_index,
    input  wire [7:0]          next_line_addr,
    input  wire [13:0]         next_end,
    output wire                frame_start,
    output wire                packet_start,
    output wire                frame_end,

    // Fields of the packet whose beat is in the beat register
    output reg  [CTX_BITS-1:0] packet_ctx,
    output reg                 packet_first,
    output reg  [15:0]         packet_len,
    output reg  [15:0]         packet_fo,
    output reg  [31:0]         packet_hc,

    // Beat register
    output reg                 beat_valid,
    output reg  [1:0]          beat_number,
    output reg  [5:0]          beat_header,
    output reg  [5:0]          beat_keep,
    output reg                 beat_last,
    output reg                 beat_user,
    output reg                 beat_frame_last,
    output reg  [2:0]          beat_rotate,

    // Store read, ring release and context release
    output wire                rd_enable,
    output wire [6:0]          rd_addr,
    output reg  [7:0]          free_line,
    output wire                issue,
    output wire                release_valid,
    output reg  [CTX_BITS-1:0] release_ctx
);

    localparam [31:0]         CTX_COUNT = NUM_CONTEXTS - 1;
    localparam [CTX_BITS-1:0] LAST_CTX  = CTX_COUNT[CTX_BITS-1:0];

    localparam FRAME_START  = 2'd0;
    localparam PACKET_START = 2'd1;
    localparam BODY         = 2'd2;
    localparam FRAME_LOAD   = 2'd3;

    reg [1:0] mode;
    reg       release_pending;

    // ------------------------------------------------------------------------
    // Current packet
    // ------------------------------------------------------------------------
    reg        packet_last;
    reg [2:0]  packet_rotate;
    reg [13:0] packet_end;

    // Next beat to issue: its number, the packet bytes from its start, the
    // header bytes left, the beats before the line starts to advance, the
    // packet bytes from the start of its line, and that line.
    reg [1:0]  issue_number;
    reg [14:0] issue_out_left;
    reg [6:0]  issue_header_left;
    reg [1:0]  issue_hold;
    reg [14:0] issue_line_left;
    reg [9:0]  issue_line_index;
    reg [7:0]  issue_line_addr;
    reg        cut_known;
    reg        cut_packet;

    // ------------------------------------------------------------------------
    // First beat of a packet
    // ------------------------------------------------------------------------
    // The first beat of a frame is all header and needs nothing parsed, so
    // it can leave in the cycle that parses the template. The frame's state
    // is then loaded from the context in the next cycle (FRAME_LOAD). A
    // context whose release is still pending holds the frame just ended,
    // and a dropped frame has left its context by the time it is parsed.
    wire from_frame  = mode == FRAME_START;
    wire in_load     = mode == FRAME_LOAD;
    wire in_body     = mode == BODY;
    wire ctx_leaving = release_pending & (release_ctx == seq_ctx);
    wire frame_here  = seq_alloc & ~ctx_leaving;
    wire frame_ready = frame_here & (seq_parsed | seq_arriving);

    wire       start_valid   = from_frame ? frame_ready : ((mode == PACKET_START) & next_valid);
    wire       start_written = from_frame ? ((seq_lines != 10'd0) | seq_closed) : ((next_line_index < seq_lines) | seq_closed);
    wire [7:0] start_addr    = from_frame ? seq_base : next_line_addr;
    wire [2:0] start_rotate  = from_frame ? stored_hdr_len[4:2] : next_rotate;
    wire       start_issue   = (from_frame | (mode == PACKET_START)) & advance & start_valid & start_written;

    // A parsed frame loads its state with its first beat, an arriving one a
    // cycle later. A later packet may move to its next line after beat 0,
    // but a first packet holds its line for at least one beat (H >= 34).
    wire load_first = (start_issue & from_frame & seq_parsed) | (in_load & ~seq_dropped);
    wire load_next  = start_issue & ~from_frame;
    wire start_step = (next_hold == 2'd0) & (next_line_left > 15'd32);

    // ------------------------------------------------------------------------
    // Later beats
    // ------------------------------------------------------------------------
    // R is never 0, so lane 0 of the next beat comes from the current line.
    // Once that line is written, the byte after this beat is known to exist
    // or the frame is closed, and a cut lands on the same beat whatever the
    // ingress timing.
    wire last_in_packet = issue_out_left <= 15'd32;
    wire line_written   = issue_line_index < seq_lines;
    wire cut_setup      = in_body & seq_closed & seq_short & ~cut_known;
    wire cut_inside     = seq_bytes < packet_end;
    wire body_issue     = in_body & advance & ~cut_setup & (seq_closed | line_written);
    wire issue_step     = (issue_hold == 2'd0) & (issue_line_left > 15'd32);
    wire frame_last     = last_in_packet & (packet_last | cut_packet);
    wire frame_issued   = body_issue & frame_last;

    // A first beat issued as its frame is dropped is taken back, and the
    // sequencer stays on the context for the frame that will take it.
    wire drop_load      = in_load & seq_dropped;

    assign frame_start  = start_issue & from_frame;
    assign packet_start = load_next;
    assign frame_end    = frame_issued | drop_load;

    // The read address follows the mode alone, so that only the enable
    // waits for the issue decision.
    wire [7:0] read_line = in_body ? issue_line_addr : start_addr;

    assign issue     = start_issue | body_issue;
    assign rd_enable = issue;
    assign rd_addr   = read_line[6:0];

    // ------------------------------------------------------------------------
    // Mode and ring
    // ------------------------------------------------------------------------
    // Lines below the last one read are free, and at the end of a frame
    // every line it wrote. The free pointer moves a cycle later from
    // registered copies, which only delays the space the ingress sees.
    reg [7:0] read_line_q;
    reg [7:0] end_line_q;
    reg       read_seen;
    reg       end_seen;

    always @(posedge clk) begin
        read_line_q <= read_line;
        end_line_q  <= seq_base + seq_lines[7:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            mode            <= FRAME_START;
            seq_ctx         <= {CTX_BITS{1'b0}};
            free_line       <= 8'd0;
            read_seen       <= 1'b0;
            end_seen        <= 1'b0;
            release_pending <= 1'b0;
            release_ctx     <= {CTX_BITS{1'b0}};
        end else begin
            if (frame_end) begin
                mode <= FRAME_START;
            end else if (start_issue & from_frame & ~seq_parsed) begin
                mode <= FRAME_LOAD;
            end else if (start_issue | load_first) begin
                mode <= BODY;
            end else if (body_issue & last_in_packet) begin
                mode <= PACKET_START;
            end

            if (frame_issued) begin
                seq_ctx <= (seq_ctx == LAST_CTX) ? {CTX_BITS{1'b0}} : seq_ctx + 1'b1;
            end

            read_seen <= issue;
            end_seen  <= frame_issued;
            if (end_seen) begin
                free_line <= end_line_q;
            end else if (read_seen) begin
                free_line <= read_line_q;
            end

            // The context is released once its last beat has left the beat
            // register, because the rewriter still reads its template.
            if (frame_issued) begin
                release_pending <= 1'b1;
                release_ctx     <= seq_ctx;
            end else if (advance) begin
                release_pending <= 1'b0;
            end
        end
    end

    assign release_valid = release_pending & advance;

    // ------------------------------------------------------------------------
    // Packet and beat state
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset) begin
            cut_known  <= 1'b0;
            cut_packet <= 1'b0;
        end else if (load_first | load_next) begin
            cut_known  <= 1'b0;
            cut_packet <= 1'b0;
        end else if (cut_setup) begin
            cut_known  <= 1'b1;
            cut_packet <= cut_inside;
        end
    end

    always @(posedge clk) begin
        if (start_issue) begin
            packet_ctx   <= seq_ctx;
            packet_first <= from_frame;
        end

        if (load_first) begin
            packet_last   <= ~stored_frag;
            packet_rotate <= stored_hdr_len[4:2];
            packet_end    <= seq_first_payload;
        end else if (load_next) begin
            packet_last   <= next_last;
            packet_rotate <= next_rotate;
            packet_len    <= next_len;
            packet_fo     <= next_fo;
            packet_hc     <= next_hc;
            packet_end    <= next_end;
        end
    end

    always @(posedge clk) begin
        if (load_first) begin
            issue_number      <= 2'd1;
            issue_out_left    <= seq_first_out;
            issue_header_left <= stored_hdr_len - 7'd32;
            issue_hold        <= stored_hdr_len[6:5] - 2'd1;
            issue_line_left   <= {1'b0, seq_first_payload};
            issue_line_index  <= 10'd0;
            issue_line_addr   <= seq_base;
        end else if (load_next) begin
            issue_number      <= 2'd1;
            issue_out_left    <= next_out;
            issue_header_left <= stored_hdr_len - 7'd32;
            issue_hold        <= (next_hold == 2'd0) ? 2'd0 : next_hold - 2'd1;
            issue_line_left   <= start_step ? next_line_left - 15'd32 : next_line_left;
            issue_line_index  <= next_line_index + {9'd0, start_step};
            issue_line_addr   <= next_line_addr + {7'd0, start_step};
        end else if (cut_setup) begin
            // Packet bytes are counted from B, so the beat that reaches B
            // becomes the last.
            if (cut_inside) begin
                issue_out_left <= issue_out_left + {1'b0, seq_bytes} - {1'b0, packet_end};
            end
        end else if (body_issue) begin
            issue_number      <= (issue_number == 2'd3) ? 2'd3 : issue_number + 2'd1;
            issue_out_left    <= issue_out_left - 15'd32;
            issue_header_left <= (issue_header_left > 7'd32) ? issue_header_left - 7'd32 : 7'd0;
            issue_hold        <= (issue_hold == 2'd0) ? 2'd0 : issue_hold - 2'd1;
            if (issue_step) begin
                issue_line_left  <= issue_line_left - 15'd32;
                issue_line_index <= issue_line_index + 10'd1;
                issue_line_addr  <= issue_line_addr + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------
    // The first beat of a dropped frame is cleared even in a stall, because
    // its context can pass to the frame behind before the beat would leave.
    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else if (advance | drop_load) begin
            beat_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            beat_number     <= start_issue ? 2'd0 : issue_number;
            beat_header     <= start_issue ? 6'd32 : ((issue_header_left >= 7'd32) ? 6'd32 : issue_header_left[5:0]);
            beat_keep       <= (start_issue | ~last_in_packet) ? 6'd32 : issue_out_left[5:0];
            beat_last       <= body_issue & last_in_packet;
            beat_frame_last <= body_issue & frame_last;
            beat_user       <= body_issue & last_in_packet & (cut_packet | (packet_last & seq_overrun));
            beat_rotate     <= start_issue ? start_rotate : packet_rotate;
        end
    end

endmodule
