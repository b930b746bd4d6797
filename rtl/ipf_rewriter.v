// ============================================================================
// ipf_rewriter.v : per-packet header fields and IPv6 fragment header
// ============================================================================

module ipf_rewriter (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         advance,

    // Beat from the sequencer
    input  wire         beat_valid,
    input  wire [1:0]   beat_number,
    input  wire [5:0]   beat_header,
    input  wire [5:0]   beat_keep,
    input  wire         beat_last,
    input  wire         beat_user,
    input  wire         beat_frame_last,
    input  wire [2:0]   beat_rotate,

    // Packet fields, from the planner for packets after the first
    input  wire         packet_first,
    input  wire [15:0]  packet_len,
    input  wire [15:0]  packet_fo,
    input  wire [31:0]  packet_hc,

    // Header context of the packet
    input  wire [511:0] ctx_template,
    input  wire [31:0]  ctx_id,
    input  wire [2:0]   ctx_e_sel,
    input  wire         ctx_is6,
    input  wire         ctx_frag,
    input  wire         ctx_drop,
    input  wire [1:0]   ctx_fo_top,
    input  wire [15:0]  ctx_first_len,
    input  wire [31:0]  ctx_first_hc,

    // Beat to the packer
    output reg          out_valid,
    output reg  [255:0] out_header,
    output reg  [31:0]  out_header_mask,
    output reg  [31:0]  out_keep_mask,
    output reg  [31:0]  out_high_mask,
    output reg  [2:0]   out_rotate,
    output reg          out_last,
    output reg          out_user,
    output reg          out_frame_last
);

    // ------------------------------------------------------------------------
    // Packet fields
    // ------------------------------------------------------------------------
    // The first packet's fields are read from the context, which the parse
    // writes just before the first beat reaches this stage.
    wire [15:0] first_fo  = ctx_is6 ? {15'd0, ctx_frag} : {ctx_fo_top, ctx_frag, 13'd0};
    wire [15:0] len_value = packet_first ? ctx_first_len : packet_len;
    wire [15:0] fo_value  = packet_first ? first_fo : packet_fo;
    wire [31:0] hc_pair   = packet_first ? ctx_first_hc : packet_hc;

    // ------------------------------------------------------------------------
    // Header checksum
    // ------------------------------------------------------------------------
    // The packet's checksum arrives as a carry-save pair modulo 0xFFFF. The
    // sum with and without the end-around carry is selected, and 0xFFFF,
    // reached only when both halves are 0xFFFF, is written as 0.
    wire [15:0] hc_sum       = hc_pair[31:16] + hc_pair[15:0];
    wire [16:0] hc_sum_carry = {1'b0, hc_pair[31:16]} + {1'b0, hc_pair[15:0]} + 17'd1;
    wire        hc_all_ones  = (&hc_pair[31:16]) & (&hc_pair[15:0]);
    wire [15:0] hc_value     = hc_all_ones ? 16'h0000 : (hc_sum_carry[16] ? hc_sum_carry[15:0] : hc_sum[15:0]);

    // ------------------------------------------------------------------------
    // Output header bytes 0 to 69
    // ------------------------------------------------------------------------
    // Field byte at offset k from the IP header, as {hit, value}.
    function [8:0] field_byte;
        input integer offset;
        input         is6;
        input         frag;
        input [15:0]  len;
        input [15:0]  fo;
        input [15:0]  hc;
        input [31:0]  id;
        input [7:0]   next_header;
        begin
            field_byte = 9'h000;
            if (!is6) begin
                case (offset)
                    2:       field_byte = {1'b1, len[15:8]};
                    3:       field_byte = {1'b1, len[7:0]};
                    4:       field_byte = {1'b1, id[15:8]};
                    5:       field_byte = {1'b1, id[7:0]};
                    6:       field_byte = {1'b1, fo[15:8]};
                    7:       field_byte = {1'b1, fo[7:0]};
                    10:      field_byte = {1'b1, hc[15:8]};
                    11:      field_byte = {1'b1, hc[7:0]};
                    default: field_byte = 9'h000;
                endcase
            end else begin
                case (offset)
                    4:       field_byte = {1'b1, len[15:8]};
                    5:       field_byte = {1'b1, len[7:0]};
                    6:       field_byte = {frag, 8'd44};
                    40:      field_byte = {frag, next_header};
                    41:      field_byte = {frag, 8'h00};
                    42:      field_byte = {frag, fo[15:8]};
                    43:      field_byte = {frag, fo[7:0]};
                    44:      field_byte = {frag, id[31:24]};
                    45:      field_byte = {frag, id[23:16]};
                    46:      field_byte = {frag, id[15:8]};
                    47:      field_byte = {frag, id[7:0]};
                    default: field_byte = 9'h000;
                endcase
            end
        end
    endfunction

    // The template keeps the inner protocol in the IPv6 Next Header.
    wire [7:0] next_header = ({8{ctx_e_sel[0]}} & ctx_template[8*20 +: 8])
                           | ({8{ctx_e_sel[1]}} & ctx_template[8*24 +: 8])
                           | ({8{ctx_e_sel[2]}} & ctx_template[8*28 +: 8]);

    wire [559:0] header_bytes;

    genvar position;
    generate
        for (position = 0; position < 70; position = position + 1) begin : gen_header
            wire [7:0] template_byte;
            wire [8:0] field_e14;
            wire [8:0] field_e18;
            wire [8:0] field_e22;

            // The contexts keep template bytes 0 to 61
            if (position < 62) begin : gen_template
                assign template_byte = ctx_template[8*position +: 8];
            end else begin : gen_beyond
                assign template_byte = 8'h00;
            end

            assign field_e14 = ctx_e_sel[0] ? field_byte(position - 14, ctx_is6, ctx_frag, len_value, fo_value, hc_value, ctx_id, next_header) : 9'h000;
            assign field_e18 = ctx_e_sel[1] ? field_byte(position - 18, ctx_is6, ctx_frag, len_value, fo_value, hc_value, ctx_id, next_header) : 9'h000;
            assign field_e22 = ctx_e_sel[2] ? field_byte(position - 22, ctx_is6, ctx_frag, len_value, fo_value, hc_value, ctx_id, next_header) : 9'h000;

            assign header_bytes[8*position +: 8] = (field_e14[8] | field_e18[8] | field_e22[8])
                                                 ? (field_e14[7:0] | field_e18[7:0] | field_e22[7:0])
                                                 : template_byte;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Beat select and lane masks
    // ------------------------------------------------------------------------
    reg [255:0] header_beat;

    always @(*) begin
        case (beat_number)
            2'd0:    header_beat = header_bytes[255:0];
            2'd1:    header_beat = header_bytes[511:256];
            default: header_beat = {208'd0, header_bytes[559:512]};
        endcase
    end

    function [31:0] lanes_below;
        input [5:0] count;
        integer lane;
        begin
            for (lane = 0; lane < 32; lane = lane + 1) begin
                lanes_below[lane] = (lane < count);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    wire header_clk;
    wire load       = advance & beat_valid;
    wire has_header = beat_header != 6'd0;

    ipf_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (load & has_header),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always @(posedge header_clk) begin
        out_header <= header_beat;
    end

    // The first beat of a frame can be issued before its drop is known, so
    // it is discarded here.
    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= beat_valid & ~ctx_drop;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            out_header_mask <= lanes_below(beat_header);
            out_keep_mask   <= lanes_below(beat_keep);
            out_high_mask   <= ~lanes_below({1'b0, beat_rotate, 2'b10});
            out_rotate      <= beat_rotate;
            out_last        <= beat_last;
            out_user        <= beat_user;
            out_frame_last  <= beat_frame_last;
        end
    end

endmodule
