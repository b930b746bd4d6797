// ============================================================================
// ipf_header_ctx.v : template return, parse and header contexts
// ============================================================================

module ipf_header_ctx #(
    parameter NUM_CONTEXTS = 2,
    parameter CTX_BITS     = 1
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    scan_en,
    input  wire [1:0]              cfg_slice_id,

    // Template return
    input  wire                    tpl_rsp_valid,
    input  wire [1:0]              tpl_rsp_tag,
    input  wire [31:0]             tpl_rsp_id,
    input  wire [511:0]            tpl_rsp_data,

    // Allocation and frame status from the ingress
    input  wire                    alloc_valid,
    input  wire [CTX_BITS-1:0]     alloc_ctx,
    input  wire [13:0]             alloc_len,
    input  wire [7:0]              alloc_base,
    input  wire [CTX_BITS-1:0]     status_ctx,
    input  wire                    status_write,
    input  wire                    status_close,
    input  wire [13:0]             status_bytes,
    input  wire                    status_short,
    input  wire                    status_overrun,

    // Release from the sequencer
    input  wire                    release_valid,
    input  wire [CTX_BITS-1:0]     release_ctx,

    // Parse result for the planner
    output wire                    parse_fire,
    output reg  [CTX_BITS-1:0]     parse_ctx,
    output wire                    parse_drop,
    output wire                    parse_frag,
    output wire [13:0]             parse_frame_len,
    output wire [13:0]             parse_payload_len,
    output wire [6:0]              parse_hdr_len,
    output reg                     evt_drop,

    // Context flags
    output wire [NUM_CONTEXTS-1:0] ctx_alloc,
    output wire [NUM_CONTEXTS-1:0] ctx_drop,

    // Read port for the sequencer and the planner
    input  wire [CTX_BITS-1:0]     seq_ctx,
    output wire                    seq_alloc,
    output wire                    seq_parsed,
    output wire                    seq_arriving,
    output wire                    seq_dropped,
    output wire [14:0]             seq_first_out,
    output wire [13:0]             seq_first_payload,
    output wire                    stored_is6,
    output wire                    stored_frag,
    output wire [6:0]              stored_hdr_len,
    output wire [5:0]              stored_ip_len,
    output wire [13:0]             stored_payload_len,
    output wire [13:0]             stored_frame_len,
    output wire [1:0]              stored_fo_top,
    output wire [31:0]             stored_k2,
    output wire [7:0]              seq_base,
    output wire [9:0]              seq_lines,
    output wire                    seq_closed,
    output wire                    seq_short,
    output wire [13:0]             seq_bytes,
    output wire                    seq_overrun,

    // Read port for the rewriter
    input  wire [CTX_BITS-1:0]     rewrite_ctx,
    output wire [511:0]            rewrite_template,
    output wire [31:0]             rewrite_id,
    output wire [2:0]              rewrite_e_sel,
    output wire                    rewrite_is6,
    output wire                    rewrite_frag,
    output wire                    rewrite_drop,
    output wire [1:0]              rewrite_fo_top,
    output wire [15:0]             rewrite_first_len,
    output wire [31:0]             rewrite_first_hc
);

    // ------------------------------------------------------------------------
    // Return register
    // ------------------------------------------------------------------------
    reg         rsp_valid_q;
    reg [1:0]   rsp_tag_q;
    reg [31:0]  rsp_id_q;
    reg [495:0] rsp_data_q;
    reg [1:0]   slice_id_q;
    reg         pending;

    // The slice number is static but arrives late from the top, so it is
    // registered before the tag compare. Template bytes 62 and 63 are never
    // sent and are not kept, because an accepted header ends by byte 62 and
    // a longer IPv6 header has fragment header fields there.
    always @(posedge clk) begin
        rsp_tag_q  <= tpl_rsp_tag;
        rsp_id_q   <= tpl_rsp_id;
        rsp_data_q <= tpl_rsp_data[495:0];
        slice_id_q <= cfg_slice_id;
    end

    always @(posedge clk) begin
        if (reset) begin
            rsp_valid_q <= 1'b0;
            pending     <= 1'b0;
            parse_ctx   <= {CTX_BITS{1'b0}};
        end else begin
            rsp_valid_q <= tpl_rsp_valid;
            if (alloc_valid) begin
                pending   <= 1'b1;
                parse_ctx <= alloc_ctx;
            end else if (parse_fire) begin
                pending <= 1'b0;
            end
        end
    end

    assign parse_fire = rsp_valid_q & (rsp_tag_q == slice_id_q) & pending;

    // ------------------------------------------------------------------------
    // Parse
    // ------------------------------------------------------------------------
    function [15:0] word_at;
        input [495:0] data;
        input integer index;
        begin
            word_at = {data[8*index +: 8], data[8*index + 8 +: 8]};
        end
    endfunction

    function is_vlan;
        input [15:0] ether_type;
        begin
            is_vlan = (ether_type == 16'h8100) | (ether_type == 16'h88A8);
        end
    endfunction

    // Word at offset k from the IP header, for the three Ethernet lengths
    function [15:0] ip_word;
        input [495:0] data;
        input [2:0]   e_sel;
        input integer offset;
        begin
            ip_word = ({16{e_sel[0]}} & word_at(data, 14 + offset))
                    | ({16{e_sel[1]}} & word_at(data, 18 + offset))
                    | ({16{e_sel[2]}} & word_at(data, 22 + offset));
        end
    endfunction

    // Fit test I + L <= MTU for one Ethernet length, as MTU - L >= I for
    // both IP versions, selected by the EtherType
    function fits_at;
        input [495:0] data;
        input [13:0]  len;
        input integer start;
        reg   [16:0]  room_v4;
        reg   [16:0]  room_v6;
        begin
            room_v4 = {1'b0, word_at(data, start + 2)} - {3'd0, len};
            room_v6 = {1'b0, word_at(data, start + 4)} - {3'd0, len};
            if (word_at(data, start - 2) == 16'h86DD) begin
                fits_at = ~room_v6[16] & (room_v6[15:0] >= 16'd40);
            end else begin
                fits_at = ~room_v4[16] & (room_v4[15:0] >= {10'd0, data[8*start +: 4], 2'b00});
            end
        end
    endfunction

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

    // Ethernet part
    wire [15:0] ether0 = word_at(rsp_data_q, 12);
    wire [15:0] ether1 = word_at(rsp_data_q, 16);
    wire [15:0] ether2 = word_at(rsp_data_q, 20);
    wire        vlan0  = is_vlan(ether0);
    wire        vlan1  = is_vlan(ether1);
    wire [2:0]  e_sel  = {vlan0 & vlan1, vlan0 & ~vlan1, ~vlan0};
    wire [4:0]  e_len  = e_sel[0] ? 5'd14 : (e_sel[1] ? 5'd18 : 5'd22);

    wire [15:0] ether_type = ({16{e_sel[0]}} & ether0) | ({16{e_sel[1]}} & ether1) | ({16{e_sel[2]}} & ether2);
    wire        is4        = ether_type == 16'h0800;
    wire        is6        = ether_type == 16'h86DD;

    // IP header fields
    wire [15:0] word2  = ip_word(rsp_data_q, e_sel, 2);
    wire [15:0] word4  = ip_word(rsp_data_q, e_sel, 4);
    wire [15:0] word6  = ip_word(rsp_data_q, e_sel, 6);
    wire [15:0] word10 = ip_word(rsp_data_q, e_sel, 10);

    wire [7:0]  version_ihl = ({8{e_sel[0]}} & rsp_data_q[8*14 +: 8])
                            | ({8{e_sel[1]}} & rsp_data_q[8*18 +: 8])
                            | ({8{e_sel[2]}} & rsp_data_q[8*22 +: 8]);
    wire [3:0]  version     = version_ihl[7:4];
    wire [3:0]  ihl         = version_ihl[3:0];
    wire [5:0]  ip_len      = is6 ? 6'd40 : {ihl, 2'b00};
    wire [3:0]  ihl_max     = e_sel[0] ? 4'd12 : (e_sel[1] ? 4'd11 : 4'd10);
    wire [15:0] mtu         = is6 ? word4 : word2;
    wire        df          = word6[14];

    // Fit test and drop rules
    wire [13:0] frame_len;
    wire        ver_ok  = is6 ? (version == 4'd6) : ((version == 4'd4) & (ihl >= 4'd5));
    wire        size_ok = is6 | (ihl <= ihl_max);
    wire        mtu_ok  = is6 ? (mtu >= 16'd1280) : (mtu >= 16'd68);

    // The fit test decides most of the first packet, so it is made for all
    // three Ethernet lengths beside the VLAN decode and selected last.
    wire        fits    = (e_sel[0] & fits_at(rsp_data_q, frame_len, 14))
                        | (e_sel[1] & fits_at(rsp_data_q, frame_len, 18))
                        | (e_sel[2] & fits_at(rsp_data_q, frame_len, 22));
    wire        frag    = ~fits;
    wire        drop    = ~(is4 | is6) | ~ver_ok | ~size_ok | ~mtu_ok | (is4 & df & frag) | (frame_len == 14'd0);

    // Header length and fragment payload, a multiple of 8
    wire [6:0]  hdr_len     = {2'd0, e_len} + {1'b0, ip_len} + ((is6 & frag) ? 7'd8 : 7'd0);
    wire [15:0] mtu_down    = {mtu[15:3], 3'b000};
    wire [13:0] diff_v4     = mtu[13:0] - {8'd0, ip_len};
    wire [2:0]  tail        = diff_v4[2:0];
    wire [13:0] payload_v6  = mtu_down[13:0] - 14'd48;
    wire [13:0] payload_len = is6 ? payload_v6 : {diff_v4[13:3], 3'b000};

    // ------------------------------------------------------------------------
    // First packet
    // ------------------------------------------------------------------------
    // The IP length of a full IPv4 fragment is MTU - ((MTU - I) mod 8), and
    // the output length counts from the end of beat 0, so 32 is taken off.
    wire [14:0] e_less32    = {10'd0, e_len} - 15'd32;
    wire [14:0] e_tail_less = e_less32 - {12'd0, tail};

    wire [15:0] len_fit_v4  = {10'd0, ip_len} + {2'd0, frame_len};
    wire [15:0] len_frag_v4 = mtu - {13'd0, tail};
    wire [15:0] len_frag_v6 = mtu_down - 16'd40;
    wire [14:0] out_fit     = {9'd0, ip_len} + {1'd0, frame_len} + e_less32;
    wire [14:0] out_frag_v4 = mtu[14:0] + e_tail_less;
    wire [14:0] out_frag_v6 = mtu_down[14:0] + e_less32;

    wire [15:0] first_len     = is6 ? (frag ? len_frag_v6 : {2'd0, frame_len}) : (frag ? len_frag_v4 : len_fit_v4);
    wire [14:0] first_out     = frag ? (is6 ? out_frag_v6 : out_frag_v4) : out_fit;

    // The checksum is kept modulo 0xFFFF as a carry-save pair. The frame
    // constant K2 = HC + TL + ID + FO[13:0] - ID' - I serves every later
    // packet. The first packet takes K2 - L when it fits, and otherwise
    // HC + ID + FO[13:0] - ID' + ((MTU - I) mod 8) - 0x2000.
    wire [15:0] fo_low    = {2'b00, word6[13:0]};
    wire [15:0] id_neg    = ~rsp_id_q[15:0];
    wire [15:0] ip_neg    = ~{10'd0, ip_len};
    wire [15:0] len_neg   = ~{2'd0, frame_len};
    wire [15:0] tail_term = 16'hDFFF + {13'd0, tail};

    wire [31:0] sum_fields = csa_wrap(word10, word4, fo_low);
    wire [31:0] sum_mtu    = csa_wrap(mtu, id_neg, ip_neg);
    wire [31:0] sum_mixed  = csa_wrap(sum_fields[31:16], sum_fields[15:0], sum_mtu[31:16]);
    wire [31:0] k2         = csa_wrap(sum_mixed[31:16], sum_mixed[15:0], sum_mtu[15:0]);
    wire [31:0] hc_fit     = csa_wrap(k2[31:16], k2[15:0], len_neg);
    wire [31:0] sum_id     = csa_wrap(sum_fields[31:16], sum_fields[15:0], id_neg);
    wire [31:0] hc_frag    = csa_wrap(sum_id[31:16], sum_id[15:0], tail_term);
    wire [31:0] first_hc   = frag ? hc_frag : hc_fit;

    assign parse_drop        = drop;
    assign parse_frag        = frag;
    assign parse_frame_len   = frame_len;
    assign parse_payload_len = payload_len;
    assign parse_hdr_len     = hdr_len;

    always @(posedge clk) begin
        if (reset) begin
            evt_drop <= 1'b0;
        end else begin
            evt_drop <= parse_fire & drop;
        end
    end

    // ------------------------------------------------------------------------
    // Contexts
    // ------------------------------------------------------------------------
    wire [NUM_CONTEXTS*512-1:0] all_template;
    wire [NUM_CONTEXTS*32-1:0]  all_id;
    wire [NUM_CONTEXTS*3-1:0]   all_e_sel;
    wire [NUM_CONTEXTS-1:0]     all_is6;
    wire [NUM_CONTEXTS-1:0]     all_frag;
    wire [NUM_CONTEXTS-1:0]     all_drop;
    wire [NUM_CONTEXTS*7-1:0]   all_hdr_len;
    wire [NUM_CONTEXTS*6-1:0]   all_ip_len;
    wire [NUM_CONTEXTS*14-1:0]  all_payload_len;
    wire [NUM_CONTEXTS*2-1:0]   all_fo_top;
    wire [NUM_CONTEXTS*32-1:0]  all_k2;
    wire [NUM_CONTEXTS*16-1:0]  all_first_len;
    wire [NUM_CONTEXTS*32-1:0]  all_first_hc;
    wire [NUM_CONTEXTS*15-1:0]  all_first_out;
    wire [NUM_CONTEXTS*14-1:0]  all_first_payload;
    wire [NUM_CONTEXTS-1:0]     all_parsed;
    wire [NUM_CONTEXTS*14-1:0]  all_frame_len;
    wire [NUM_CONTEXTS*8-1:0]   all_base;
    wire [NUM_CONTEXTS*10-1:0]  all_lines;
    wire [NUM_CONTEXTS-1:0]     all_closed;
    wire [NUM_CONTEXTS-1:0]     all_short;
    wire [NUM_CONTEXTS*14-1:0]  all_bytes;
    wire [NUM_CONTEXTS-1:0]     all_overrun;

    genvar index;
    generate
        for (index = 0; index < NUM_CONTEXTS; index = index + 1) begin : gen_ctx
            wire write       = parse_fire & (parse_ctx == index);
            wire allocate    = alloc_valid & (alloc_ctx == index);
            wire status_here = status_ctx == index;
            wire context_clk;

            reg  [495:0] template;
            reg  [31:0]  id;
            reg  [2:0]   ctx_e_sel;
            reg          ctx_is6;
            reg          ctx_frag;
            reg          ctx_drop_bit;
            reg  [6:0]   ctx_hdr_len;
            reg  [5:0]   ctx_ip_len;
            reg  [13:0]  ctx_payload_len;
            reg  [1:0]   ctx_fo_top;
            reg  [31:0]  ctx_k2;
            reg  [15:0]  ctx_first_len;
            reg  [31:0]  ctx_first_hc;
            reg  [14:0]  ctx_first_out;

            reg          ctx_alloc_bit;
            reg          ctx_parsed;
            reg  [13:0]  ctx_frame_len;
            reg  [7:0]   ctx_base;
            reg  [9:0]   ctx_lines;
            reg          ctx_closed;
            reg          ctx_short;
            reg  [13:0]  ctx_bytes;
            reg          ctx_overrun;

            // Parsed template
            ipf_clock_gate u_gate (
                .clk       (clk),
                .enable    (write),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (context_clk)
            );

            always @(posedge context_clk) begin
                template          <= rsp_data_q;
                id                <= rsp_id_q;
                ctx_e_sel         <= e_sel;
                ctx_is6           <= is6;
                ctx_frag          <= frag;
                ctx_drop_bit      <= drop;
                ctx_hdr_len       <= hdr_len;
                ctx_ip_len        <= ip_len;
                ctx_payload_len   <= payload_len;
                ctx_fo_top        <= word6[15:14];
                ctx_k2            <= k2;
                ctx_first_len     <= first_len;
                ctx_first_hc      <= first_hc;
                ctx_first_out     <= first_out;
            end

            // Frame state
            always @(posedge clk) begin
                if (reset) begin
                    ctx_alloc_bit <= 1'b0;
                    ctx_parsed    <= 1'b0;
                    ctx_lines     <= 10'd0;
                    ctx_closed    <= 1'b0;
                    ctx_short     <= 1'b0;
                    ctx_overrun   <= 1'b0;
                end else if (allocate) begin
                    ctx_alloc_bit <= 1'b1;
                    ctx_parsed    <= 1'b0;
                    ctx_lines     <= 10'd0;
                    ctx_closed    <= 1'b0;
                    ctx_short     <= 1'b0;
                    ctx_overrun   <= 1'b0;
                end else begin
                    // A dropped frame gives its context back as it is parsed,
                    // and the sequencer never visits it.
                    if ((release_valid & (release_ctx == index)) | (write & drop)) begin
                        ctx_alloc_bit <= 1'b0;
                    end
                    if (write) begin
                        ctx_parsed <= 1'b1;
                    end
                    if (status_here & status_write) begin
                        ctx_lines <= ctx_lines + 10'd1;
                    end
                    if (status_here & status_close) begin
                        ctx_closed  <= 1'b1;
                        ctx_short   <= status_short;
                        ctx_overrun <= status_overrun;
                    end
                end
            end

            always @(posedge clk) begin
                if (allocate) begin
                    ctx_frame_len <= alloc_len;
                    ctx_base      <= alloc_base;
                end
                if (status_here & status_close) begin
                    ctx_bytes <= status_bytes;
                end
            end

            assign all_template[512*index +: 512]    = {16'd0, template};
            assign all_id[32*index +: 32]            = id;
            assign all_e_sel[3*index +: 3]           = ctx_e_sel;
            assign all_is6[index]                    = ctx_is6;
            assign all_frag[index]                   = ctx_frag;
            assign all_drop[index]                   = ctx_drop_bit;
            assign all_hdr_len[7*index +: 7]         = ctx_hdr_len;
            assign all_ip_len[6*index +: 6]          = ctx_ip_len;
            assign all_payload_len[14*index +: 14]   = ctx_payload_len;
            assign all_fo_top[2*index +: 2]          = ctx_fo_top;
            assign all_k2[32*index +: 32]            = ctx_k2;
            assign all_first_len[16*index +: 16]     = ctx_first_len;
            assign all_first_hc[32*index +: 32]      = ctx_first_hc;
            assign all_first_out[15*index +: 15]     = ctx_first_out;
            assign all_first_payload[14*index +: 14] = ctx_frag ? ctx_payload_len : ctx_frame_len;
            assign all_parsed[index]                 = ctx_parsed;
            assign ctx_alloc[index]                  = ctx_alloc_bit;
            assign ctx_drop[index]                   = ctx_parsed & ctx_drop_bit;
            assign all_frame_len[14*index +: 14]     = ctx_frame_len;
            assign all_base[8*index +: 8]            = ctx_base;
            assign all_lines[10*index +: 10]         = ctx_lines;
            assign all_closed[index]                 = ctx_closed;
            assign all_short[index]                  = ctx_short;
            assign all_bytes[14*index +: 14]         = ctx_bytes;
            assign all_overrun[index]                = ctx_overrun;
        end
    endgenerate

    assign frame_len = all_frame_len[14*parse_ctx +: 14];

    // ------------------------------------------------------------------------
    // Sequencer read port
    // ------------------------------------------------------------------------
    // A frame whose template is being parsed can already send its first
    // beat, which carries no parsed field.
    assign seq_alloc          = ctx_alloc[seq_ctx];
    assign seq_parsed         = all_parsed[seq_ctx];
    assign seq_arriving       = parse_fire & (parse_ctx == seq_ctx);
    assign seq_dropped        = ctx_drop[seq_ctx];
    assign seq_first_out      = all_first_out[15*seq_ctx +: 15];
    assign seq_first_payload  = all_first_payload[14*seq_ctx +: 14];
    assign stored_is6         = all_is6[seq_ctx];
    assign stored_frag        = all_frag[seq_ctx];
    assign stored_hdr_len     = all_hdr_len[7*seq_ctx +: 7];
    assign stored_ip_len      = all_ip_len[6*seq_ctx +: 6];
    assign stored_payload_len = all_payload_len[14*seq_ctx +: 14];
    assign stored_frame_len   = all_frame_len[14*seq_ctx +: 14];
    assign stored_fo_top      = all_fo_top[2*seq_ctx +: 2];
    assign stored_k2          = all_k2[32*seq_ctx +: 32];
    assign seq_base           = all_base[8*seq_ctx +: 8];
    assign seq_lines          = all_lines[10*seq_ctx +: 10];
    assign seq_closed         = all_closed[seq_ctx];
    assign seq_short          = all_short[seq_ctx];
    assign seq_bytes          = all_bytes[14*seq_ctx +: 14];
    assign seq_overrun        = all_overrun[seq_ctx];

    // ------------------------------------------------------------------------
    // Rewriter read port
    // ------------------------------------------------------------------------
    assign rewrite_template  = all_template[512*rewrite_ctx +: 512];
    assign rewrite_id        = all_id[32*rewrite_ctx +: 32];
    assign rewrite_e_sel     = all_e_sel[3*rewrite_ctx +: 3];
    assign rewrite_is6       = all_is6[rewrite_ctx];
    assign rewrite_frag      = all_frag[rewrite_ctx];
    assign rewrite_drop      = all_drop[rewrite_ctx];
    assign rewrite_fo_top    = all_fo_top[2*rewrite_ctx +: 2];
    assign rewrite_first_len = all_first_len[16*rewrite_ctx +: 16];
    assign rewrite_first_hc  = all_first_hc[32*rewrite_ctx +: 32];

endmodule
