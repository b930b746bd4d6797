// ============================================================================
// ipf_slice.v : one 200G fragmentation slice
// ============================================================================

module ipf_slice #(
    parameter NUM_CONTEXTS = 2
) (
    // Clock, reset and test
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    // Static configuration
    input  wire [1:0]   cfg_slice_id,

    // Ingress from the packet buffer
    input  wire [255:0] rx_tdata,
    input  wire [31:0]  rx_tkeep,
    input  wire [21:0]  rx_tuser,
    input  wire         rx_tlast,
    input  wire         rx_tvalid,
    output wire         rx_tready,

    // Egress to the MAC
    output wire [255:0] tx_tdata,
    output wire [31:0]  tx_tkeep,
    output wire         tx_tuser,
    output wire         tx_tlast,
    output wire         tx_tvalid,
    input  wire         tx_tready,

    // Template request and return
    output wire         tpl_req_valid,
    output wire [7:0]   tpl_req_tunnel,
    input  wire         tpl_rsp_valid,
    input  wire [1:0]   tpl_rsp_tag,
    input  wire [31:0]  tpl_rsp_id,
    input  wire [511:0] tpl_rsp_data,

    // Event pulses for the statistics
    output wire         evt_frame,
    output wire         evt_fragment,
    output wire         evt_drop,
    output wire         evt_abort
);

    localparam CTX_BITS = (NUM_CONTEXTS > 2) ? 2 : 1;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    wire reset_async_n;
    reg  reset;

    ipf_reset_sync u_reset_sync (
        .clk       (core_clk),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (reset_async_n)
    );

    // One more stage, so that every synchronous reset and clock gate sees
    // the reset at the same edge on a timed path.
    always @(posedge core_clk) begin
        reset <= ~reset_async_n;
    end

    // Scan chains are stitched after synthesis.
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------
    // Ingress
    wire                    admit_ok;
    wire [7:0]              free_line;
    wire [NUM_CONTEXTS-1:0] ctx_alloc;
    wire [NUM_CONTEXTS-1:0] ctx_drop;
    wire                    alloc_valid;
    wire [CTX_BITS-1:0]     alloc_ctx;
    wire [13:0]             alloc_len;
    wire [7:0]              alloc_base;
    wire                    store_wr_enable;
    wire [6:0]              store_wr_addr;
    wire [255:0]            store_wr_data;
    wire [CTX_BITS-1:0]     status_ctx;
    wire                    status_close;
    wire [13:0]             status_bytes;
    wire                    status_short;
    wire                    status_overrun;
    wire [13:0]             written_bytes;

    // Parse
    wire                    parse_fire;
    wire [CTX_BITS-1:0]     parse_ctx;
    wire                    parse_drop;
    wire                    parse_frag;
    wire [13:0]             parse_frame_len;
    wire [13:0]             parse_payload_len;
    wire [6:0]              parse_hdr_len;

    // Frame at the head of the context ring
    wire [CTX_BITS-1:0]     seq_ctx;
    wire                    seq_alloc;
    wire                    seq_parsed;
    wire                    seq_arriving;
    wire                    seq_dropped;
    wire [14:0]             seq_first_out;
    wire [13:0]             seq_first_payload;
    wire [7:0]              seq_base;
    wire [9:0]              seq_lines;
    wire                    seq_closed;
    wire                    seq_short;
    wire [13:0]             seq_bytes;
    wire                    seq_overrun;
    wire                    stored_is6;
    wire                    stored_frag;
    wire [6:0]              stored_hdr_len;
    wire [5:0]              stored_ip_len;
    wire [13:0]             stored_payload_len;
    wire [13:0]             stored_frame_len;
    wire [1:0]              stored_fo_top;
    wire [31:0]             stored_k2;

    // Next packet
    wire                    next_valid;
    wire                    next_last;
    wire [2:0]              next_rotate;
    wire [1:0]              next_hold;
    wire [15:0]             next_len;
    wire [15:0]             next_fo;
    wire [31:0]             next_hc;
    wire [14:0]             next_out;
    wire [14:0]             next_line_left;
    wire [9:0]              next_line_index;
    wire [7:0]              next_line_addr;
    wire [13:0]             next_end;
    wire                    frame_start;
    wire                    packet_start;
    wire                    frame_end;

    // Beat register and the fields of its packet
    wire [CTX_BITS-1:0]     packet_ctx;
    wire                    packet_first;
    wire [15:0]             packet_len;
    wire [15:0]             packet_fo;
    wire [31:0]             packet_hc;
    wire                    beat_valid;
    wire [1:0]              beat_number;
    wire [5:0]              beat_header;
    wire [5:0]              beat_keep;
    wire                    beat_last;
    wire                    beat_user;
    wire                    beat_frame_last;
    wire [2:0]              beat_rotate;
    wire                    store_rd_enable;
    wire [6:0]              store_rd_addr;
    wire [255:0]            store_rd_data;
    wire                    issue;
    wire                    release_valid;
    wire [CTX_BITS-1:0]     release_ctx;

    // Header context of the packet
    wire [511:0]            ctx_template;
    wire [31:0]             ctx_id;
    wire [2:0]              ctx_e_sel;
    wire                    ctx_is6;
    wire                    ctx_frag;
    wire                    ctx_drop_bit;
    wire [1:0]              ctx_fo_top;
    wire [15:0]             ctx_first_len;
    wire [31:0]             ctx_first_hc;

    // Rewritten beat
    wire                    packer_valid;
    wire [255:0]            packer_header;
    wire [31:0]             packer_header_mask;
    wire [31:0]             packer_keep_mask;
    wire [31:0]             packer_high_mask;
    wire [2:0]              packer_rotate;
    wire                    packer_last;
    wire                    packer_user;
    wire                    packer_frame_last;
    wire [255:0]            packer_data;
    wire                    advance;

    // Beats between the sequencer and the pins
    wire [2:0] in_flight = {2'd0, beat_valid} + {2'd0, packer_valid} + {2'd0, tx_tvalid} + {2'd0, ~advance};

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------
    ipf_ingress #(
        .NUM_CONTEXTS (NUM_CONTEXTS),
        .CTX_BITS     (CTX_BITS)
    ) u_ingress (
        .clk             (core_clk),
        .reset           (reset),
        .reset_async_n   (reset_async_n),
        .scan_en         (scan_en),
        .rx_tdata        (rx_tdata),
        .rx_tkeep        (rx_tkeep),
        .rx_tuser        (rx_tuser),
        .rx_tlast        (rx_tlast),
        .rx_tvalid       (rx_tvalid),
        .rx_tready       (rx_tready),
        .admit_ok        (admit_ok),
        .free_line       (free_line),
        .ctx_drop        (ctx_drop),
        .frame_dropped   (evt_drop),
        .tpl_req_valid   (tpl_req_valid),
        .tpl_req_tunnel  (tpl_req_tunnel),
        .alloc_valid     (alloc_valid),
        .alloc_ctx       (alloc_ctx),
        .alloc_len       (alloc_len),
        .alloc_base      (alloc_base),
        .store_wr_enable (store_wr_enable),
        .store_wr_addr   (store_wr_addr),
        .store_wr_data   (store_wr_data),
        .status_ctx      (status_ctx),
        .status_close    (status_close),
        .status_bytes    (status_bytes),
        .status_short    (status_short),
        .status_overrun  (status_overrun),
        .written_bytes   (written_bytes)
    );

    // ------------------------------------------------------------------------
    // Header contexts
    // ------------------------------------------------------------------------
    ipf_header_ctx #(
        .NUM_CONTEXTS (NUM_CONTEXTS),
        .CTX_BITS     (CTX_BITS)
    ) u_header_ctx (
        .clk                (core_clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .cfg_slice_id       (cfg_slice_id),
        .tpl_rsp_valid      (tpl_rsp_valid),
        .tpl_rsp_tag        (tpl_rsp_tag),
        .tpl_rsp_id         (tpl_rsp_id),
        .tpl_rsp_data       (tpl_rsp_data),
        .alloc_valid        (alloc_valid),
        .alloc_ctx          (alloc_ctx),
        .alloc_len          (alloc_len),
        .alloc_base         (alloc_base),
        .status_ctx         (status_ctx),
        .status_write       (store_wr_enable),
        .status_close       (status_close),
        .status_bytes       (status_bytes),
        .status_short       (status_short),
        .status_overrun     (status_overrun),
        .release_valid      (release_valid),
        .release_ctx        (release_ctx),
        .parse_fire         (parse_fire),
        .parse_ctx          (parse_ctx),
        .parse_drop         (parse_drop),
        .parse_frag         (parse_frag),
        .parse_frame_len    (parse_frame_len),
        .parse_payload_len  (parse_payload_len),
        .parse_hdr_len      (parse_hdr_len),
        .evt_drop           (evt_drop),
        .ctx_alloc          (ctx_alloc),
        .ctx_drop           (ctx_drop),
        .seq_ctx            (seq_ctx),
        .seq_alloc          (seq_alloc),
        .seq_parsed         (seq_parsed),
        .seq_arriving       (seq_arriving),
        .seq_dropped        (seq_dropped),
        .seq_first_out      (seq_first_out),
        .seq_first_payload  (seq_first_payload),
        .stored_is6         (stored_is6),
        .stored_frag        (stored_frag),
        .stored_hdr_len     (stored_hdr_len),
        .stored_ip_len      (stored_ip_len),
        .stored_payload_len (stored_payload_len),
        .stored_frame_len   (stored_frame_len),
        .stored_fo_top      (stored_fo_top),
        .stored_k2          (stored_k2),
        .seq_base           (seq_base),
        .seq_lines          (seq_lines),
        .seq_closed         (seq_closed),
        .seq_short          (seq_short),
        .seq_bytes          (seq_bytes),
        .seq_overrun        (seq_overrun),
        .rewrite_ctx        (packet_ctx),
        .rewrite_template   (ctx_template),
        .rewrite_id         (ctx_id),
        .rewrite_e_sel      (ctx_e_sel),
        .rewrite_is6        (ctx_is6),
        .rewrite_frag       (ctx_frag),
        .rewrite_drop       (ctx_drop_bit),
        .rewrite_fo_top     (ctx_fo_top),
        .rewrite_first_len  (ctx_first_len),
        .rewrite_first_hc   (ctx_first_hc)
    );

    // ------------------------------------------------------------------------
    // Planner
    // ------------------------------------------------------------------------
    ipf_planner #(
        .NUM_CONTEXTS (NUM_CONTEXTS),
        .CTX_BITS     (CTX_BITS)
    ) u_planner (
        .clk                (core_clk),
        .reset              (reset),
        .parse_fire         (parse_fire),
        .parse_ctx          (parse_ctx),
        .parse_drop         (parse_drop),
        .parse_frag         (parse_frag),
        .parse_frame_len    (parse_frame_len),
        .parse_payload_len  (parse_payload_len),
        .parse_hdr_len      (parse_hdr_len),
        .stored_is6         (stored_is6),
        .stored_frag        (stored_frag),
        .stored_hdr_len     (stored_hdr_len),
        .stored_ip_len      (stored_ip_len),
        .stored_payload_len (stored_payload_len),
        .stored_frame_len   (stored_frame_len),
        .stored_fo_top      (stored_fo_top),
        .stored_k2          (stored_k2),
        .stored_base        (seq_base),
        .frame_start        (frame_start),
        .packet_start       (packet_start),
        .frame_end          (frame_end),
        .issue              (issue),
        .issue_ctx          (seq_ctx),
        .in_flight          (in_flight),
        .written_bytes      (written_bytes),
        .status_close       (status_close),
        .status_short       (status_short),
        .status_bytes       (status_bytes),
        .next_valid         (next_valid),
        .next_last          (next_last),
        .next_rotate        (next_rotate),
        .next_hold          (next_hold),
        .next_len           (next_len),
        .next_fo            (next_fo),
        .next_hc            (next_hc),
        .next_out           (next_out),
        .next_line_left     (next_line_left),
        .next_line_index    (next_line_index),
        .next_line_addr     (next_line_addr),
        .next_end           (next_end),
        .alloc_valid        (alloc_valid),
        .alloc_ctx          (alloc_ctx),
        .ctx_alloc          (ctx_alloc),
        .admit_ok           (admit_ok)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    ipf_sequencer #(
        .NUM_CONTEXTS (NUM_CONTEXTS),
        .CTX_BITS     (CTX_BITS)
    ) u_sequencer (
        .clk               (core_clk),
        .reset             (reset),
        .advance           (advance),
        .seq_ctx           (seq_ctx),
        .seq_alloc         (seq_alloc),
        .seq_parsed        (seq_parsed),
        .seq_arriving      (seq_arriving),
        .seq_dropped       (seq_dropped),
        .seq_first_out     (seq_first_out),
        .seq_first_payload (seq_first_payload),
        .stored_frag       (stored_frag),
        .stored_hdr_len    (stored_hdr_len),
        .seq_base          (seq_base),
        .seq_lines         (seq_lines),
        .seq_closed        (seq_closed),
        .seq_short         (seq_short),
        .seq_bytes         (seq_bytes),
        .seq_overrun       (seq_overrun),
        .next_valid        (next_valid),
        .next_last         (next_last),
        .next_rotate       (next_rotate),
        .next_hold         (next_hold),
        .next_len          (next_len),
        .next_fo           (next_fo),
        .next_hc           (next_hc),
        .next_out          (next_out),
        .next_line_left    (next_line_left),
        .next_line_index   (next_line_index),
        .next_line_addr    (next_line_addr),
        .next_end          (next_end),
        .frame_start       (frame_start),
        .packet_start      (packet_start),
        .frame_end         (frame_end),
        .packet_ctx        (packet_ctx),
        .packet_first      (packet_first),
        .packet_len        (packet_len),
        .packet_fo         (packet_fo),
        .packet_hc         (packet_hc),
        .beat_valid        (beat_valid),
        .beat_number       (beat_number),
        .beat_header       (beat_header),
        .beat_keep         (beat_keep),
        .beat_last         (beat_last),
        .beat_user         (beat_user),
        .beat_frame_last   (beat_frame_last),
        .beat_rotate       (beat_rotate),
        .rd_enable         (store_rd_enable),
        .rd_addr           (store_rd_addr),
        .free_line         (free_line),
        .issue             (issue),
        .release_valid     (release_valid),
        .release_ctx       (release_ctx)
    );

    // ------------------------------------------------------------------------
    // Payload store
    // ------------------------------------------------------------------------
    ipf_payload_store u_store (
        .clk       (core_clk),
        .reset     (reset),
        .wr_enable (store_wr_enable),
        .wr_addr   (store_wr_addr),
        .wr_data   (store_wr_data),
        .rd_enable (store_rd_enable),
        .rd_addr   (store_rd_addr),
        .rd_data   (store_rd_data)
    );

    // ------------------------------------------------------------------------
    // Rewriter
    // ------------------------------------------------------------------------
    ipf_rewriter u_rewriter (
        .clk             (core_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .advance         (advance),
        .beat_valid      (beat_valid),
        .beat_number     (beat_number),
        .beat_header     (beat_header),
        .beat_keep       (beat_keep),
        .beat_last       (beat_last),
        .beat_user       (beat_user),
        .beat_frame_last (beat_frame_last),
        .beat_rotate     (beat_rotate),
        .packet_first    (packet_first),
        .packet_len      (packet_len),
        .packet_fo       (packet_fo),
        .packet_hc       (packet_hc),
        .ctx_template    (ctx_template),
        .ctx_id          (ctx_id),
        .ctx_e_sel       (ctx_e_sel),
        .ctx_is6         (ctx_is6),
        .ctx_frag        (ctx_frag),
        .ctx_drop        (ctx_drop_bit),
        .ctx_fo_top      (ctx_fo_top),
        .ctx_first_len   (ctx_first_len),
        .ctx_first_hc    (ctx_first_hc),
        .out_valid       (packer_valid),
        .out_header      (packer_header),
        .out_header_mask (packer_header_mask),
        .out_keep_mask   (packer_keep_mask),
        .out_high_mask   (packer_high_mask),
        .out_rotate      (packer_rotate),
        .out_last        (packer_last),
        .out_user        (packer_user),
        .out_frame_last  (packer_frame_last)
    );

    // ------------------------------------------------------------------------
    // Packer
    // ------------------------------------------------------------------------
    ipf_packer u_packer (
        .clk            (core_clk),
        .scan_en        (scan_en),
        .advance        (advance),
        .line_load      (beat_valid),
        .line_data      (store_rd_data),
        .in_valid       (packer_valid),
        .in_header      (packer_header),
        .in_header_mask (packer_header_mask),
        .in_keep_mask   (packer_keep_mask),
        .in_high_mask   (packer_high_mask),
        .in_rotate      (packer_rotate),
        .out_data       (packer_data)
    );

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------
    ipf_egress u_egress (
        .clk           (core_clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .in_valid      (packer_valid),
        .in_data       (packer_data),
        .in_keep       (packer_keep_mask),
        .in_last       (packer_last),
        .in_user       (packer_user),
        .in_frame_last (packer_frame_last),
        .advance       (advance),
        .tx_tdata      (tx_tdata),
        .tx_tkeep      (tx_tkeep),
        .tx_tuser      (tx_tuser),
        .tx_tlast      (tx_tlast),
        .tx_tvalid     (tx_tvalid),
        .tx_tready     (tx_tready),
        .evt_frame     (evt_frame),
        .evt_fragment  (evt_fragment),
        .evt_abort     (evt_abort)
    );

endmodule
