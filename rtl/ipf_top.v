// ============================================================================
// ipf_top.v : four fragmentation slices with the shared template table
// ============================================================================

module ipf_top (
    // Clocks, resets and test
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         apb_clk,
    input  wire         apb_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [17:0]  scan_in,
    output wire [17:0]  scan_out,

    // Slice 0 ingress and egress
    input  wire [255:0] rx0_tdata,
    input  wire [31:0]  rx0_tkeep,
    input  wire [21:0]  rx0_tuser,
    input  wire         rx0_tlast,
    input  wire         rx0_tvalid,
    output wire         rx0_tready,
    output wire [255:0] tx0_tdata,
    output wire [31:0]  tx0_tkeep,
    output wire         tx0_tuser,
    output wire         tx0_tlast,
    output wire         tx0_tvalid,
    input  wire         tx0_tready,

    // Slice 1 ingress and egress
    input  wire [255:0] rx1_tdata,
    input  wire [31:0]  rx1_tkeep,
    input  wire [21:0]  rx1_tuser,
    input  wire         rx1_tlast,
    input  wire         rx1_tvalid,
    output wire         rx1_tready,
    output wire [255:0] tx1_tdata,
    output wire [31:0]  tx1_tkeep,
    output wire         tx1_tuser,
    output wire         tx1_tlast,
    output wire         tx1_tvalid,
    input  wire         tx1_tready,

    // Slice 2 ingress and egress
    input  wire [255:0] rx2_tdata,
    input  wire [31:0]  rx2_tkeep,
    input  wire [21:0]  rx2_tuser,
    input  wire         rx2_tlast,
    input  wire         rx2_tvalid,
    output wire         rx2_tready,
    output wire [255:0] tx2_tdata,
    output wire [31:0]  tx2_tkeep,
    output wire         tx2_tuser,
    output wire         tx2_tlast,
    output wire         tx2_tvalid,
    input  wire         tx2_tready,

    // Slice 3 ingress and egress
    input  wire [255:0] rx3_tdata,
    input  wire [31:0]  rx3_tkeep,
    input  wire [21:0]  rx3_tuser,
    input  wire         rx3_tlast,
    input  wire         rx3_tvalid,
    output wire         rx3_tready,
    output wire [255:0] tx3_tdata,
    output wire [31:0]  tx3_tkeep,
    output wire         tx3_tuser,
    output wire         tx3_tlast,
    output wire         tx3_tvalid,
    input  wire         tx3_tready,

    // APB4 register port
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    input  wire [2:0]   apb_pprot,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_sync_n;
    wire apb_rst_sync_n;
    wire core_rst_apb_sync_n;
    reg  core_reset;
    reg  apb_reset;

    ipf_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_sync_n)
    );

    ipf_reset_sync u_apb_reset_sync (
        .clk       (apb_clk),
        .arst_n    (apb_rst_n),
        .test_mode (test_mode),
        .rst_n     (apb_rst_sync_n)
    );

    // The core reset seen in apb_clk, for the APB error response alone. Both
    // of its edges are synchronized, so it acts on PSLVERR and PRDATA only
    // through apb_clk registers.
    ipf_sync u_core_reset_apb_sync (
        .clk      (apb_clk),
        .async_in (core_rst_n),
        .sync_out (core_rst_apb_sync_n)
    );

    // Timed resets: every synchronous reset in the top is driven from these
    // registers, so the assertion reaches it on a timed path.
    always @(posedge core_clk) begin
        core_reset <= ~core_rst_sync_n;
    end

    always @(posedge apb_clk) begin
        apb_reset <= ~apb_rst_sync_n;
    end

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    wire [3:0]   req_valid;
    wire [31:0]  req_tunnel;
    wire         rsp_valid;
    wire [1:0]   rsp_tag;
    wire [31:0]  rsp_id;
    wire [511:0] rsp_data;
    wire [3:0]   evt_frame;
    wire [3:0]   evt_fragment;
    wire [3:0]   evt_drop;
    wire [3:0]   evt_abort;

    ipf_slice u_slice0 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .cfg_slice_id   (2'd0),
        .rx_tdata       (rx0_tdata),
        .rx_tkeep       (rx0_tkeep),
        .rx_tuser       (rx0_tuser),
        .rx_tlast       (rx0_tlast),
        .rx_tvalid      (rx0_tvalid),
        .rx_tready      (rx0_tready),
        .tx_tdata       (tx0_tdata),
        .tx_tkeep       (tx0_tkeep),
        .tx_tuser       (tx0_tuser),
        .tx_tlast       (tx0_tlast),
        .tx_tvalid      (tx0_tvalid),
        .tx_tready      (tx0_tready),
        .tpl_req_valid  (req_valid[0]),
        .tpl_req_tunnel (req_tunnel[7:0]),
        .tpl_rsp_valid  (rsp_valid),
        .tpl_rsp_tag    (rsp_tag),
        .tpl_rsp_id     (rsp_id),
        .tpl_rsp_data   (rsp_data),
        .evt_frame      (evt_frame[0]),
        .evt_fragment   (evt_fragment[0]),
        .evt_drop       (evt_drop[0]),
        .evt_abort      (evt_abort[0])
    );

    ipf_slice u_slice1 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .cfg_slice_id   (2'd1),
        .rx_tdata       (rx1_tdata),
        .rx_tkeep       (rx1_tkeep),
        .rx_tuser       (rx1_tuser),
        .rx_tlast       (rx1_tlast),
        .rx_tvalid      (rx1_tvalid),
        .rx_tready      (rx1_tready),
        .tx_tdata       (tx1_tdata),
        .tx_tkeep       (tx1_tkeep),
        .tx_tuser       (tx1_tuser),
        .tx_tlast       (tx1_tlast),
        .tx_tvalid      (tx1_tvalid),
        .tx_tready      (tx1_tready),
        .tpl_req_valid  (req_valid[1]),
        .tpl_req_tunnel (req_tunnel[15:8]),
        .tpl_rsp_valid  (rsp_valid),
        .tpl_rsp_tag    (rsp_tag),
        .tpl_rsp_id     (rsp_id),
        .tpl_rsp_data   (rsp_data),
        .evt_frame      (evt_frame[1]),
        .evt_fragment   (evt_fragment[1]),
        .evt_drop       (evt_drop[1]),
        .evt_abort      (evt_abort[1])
    );

    ipf_slice u_slice2 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .cfg_slice_id   (2'd2),
        .rx_tdata       (rx2_tdata),
        .rx_tkeep       (rx2_tkeep),
        .rx_tuser       (rx2_tuser),
        .rx_tlast       (rx2_tlast),
        .rx_tvalid      (rx2_tvalid),
        .rx_tready      (rx2_tready),
        .tx_tdata       (tx2_tdata),
        .tx_tkeep       (tx2_tkeep),
        .tx_tuser       (tx2_tuser),
        .tx_tlast       (tx2_tlast),
        .tx_tvalid      (tx2_tvalid),
        .tx_tready      (tx2_tready),
        .tpl_req_valid  (req_valid[2]),
        .tpl_req_tunnel (req_tunnel[23:16]),
        .tpl_rsp_valid  (rsp_valid),
        .tpl_rsp_tag    (rsp_tag),
        .tpl_rsp_id     (rsp_id),
        .tpl_rsp_data   (rsp_data),
        .evt_frame      (evt_frame[2]),
        .evt_fragment   (evt_fragment[2]),
        .evt_drop       (evt_drop[2]),
        .evt_abort      (evt_abort[2])
    );

    ipf_slice u_slice3 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .cfg_slice_id   (2'd3),
        .rx_tdata       (rx3_tdata),
        .rx_tkeep       (rx3_tkeep),
        .rx_tuser       (rx3_tuser),
        .rx_tlast       (rx3_tlast),
        .rx_tvalid      (rx3_tvalid),
        .rx_tready      (rx3_tready),
        .tx_tdata       (tx3_tdata),
        .tx_tkeep       (tx3_tkeep),
        .tx_tuser       (tx3_tuser),
        .tx_tlast       (tx3_tlast),
        .tx_tvalid      (tx3_tvalid),
        .tx_tready      (tx3_tready),
        .tpl_req_valid  (req_valid[3]),
        .tpl_req_tunnel (req_tunnel[31:24]),
        .tpl_rsp_valid  (rsp_valid),
        .tpl_rsp_tag    (rsp_tag),
        .tpl_rsp_id     (rsp_id),
        .tpl_rsp_data   (rsp_data),
        .evt_frame      (evt_frame[3]),
        .evt_fragment   (evt_fragment[3]),
        .evt_drop       (evt_drop[3]),
        .evt_abort      (evt_abort[3])
    );

    // The top's own chains are stitched after synthesis.
    assign scan_out[17:16] = 2'b00;

    // ------------------------------------------------------------------------
    // Arbiter and return bus
    // ------------------------------------------------------------------------

    wire         op_pending;
    wire         op_template;
    wire         op_write;
    wire [7:0]   op_tunnel;
    wire         op_taken;
    wire         template_enable;
    wire         template_write;
    wire [7:0]   template_addr;
    wire [511:0] template_data;
    wire         counter_enable;
    wire         counter_write;
    wire         counter_write_apb;
    wire [7:0]   counter_addr;
    wire [31:0]  counter_data;

    ipf_arbiter u_arbiter (
        .clk               (core_clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .req_valid         (req_valid),
        .req_tunnel        (req_tunnel),
        .op_pending        (op_pending),
        .op_template       (op_template),
        .op_write          (op_write),
        .op_tunnel         (op_tunnel),
        .op_taken          (op_taken),
        .template_enable   (template_enable),
        .template_write    (template_write),
        .template_addr     (template_addr),
        .template_data     (template_data),
        .counter_enable    (counter_enable),
        .counter_write     (counter_write),
        .counter_write_apb (counter_write_apb),
        .counter_addr      (counter_addr),
        .counter_data      (counter_data),
        .rsp_valid         (rsp_valid),
        .rsp_tag           (rsp_tag),
        .rsp_id            (rsp_id),
        .rsp_data          (rsp_data)
    );

    // ------------------------------------------------------------------------
    // Template table and identification counters
    // ------------------------------------------------------------------------

    wire         stage_write;
    wire         stage_load;
    wire [3:0]   stage_word;
    wire [31:0]  stage_read_data;
    wire [31:0]  command_wdata;
    wire [3:0]   command_strobe;

    ipf_template_table u_template_table (
        .clk             (core_clk),
        .scan_en         (scan_en),
        .enable          (template_enable),
        .write_enable    (template_write),
        .addr            (template_addr),
        .read_data       (template_data),
        .stage_write     (stage_write),
        .stage_load      (stage_load),
        .stage_word      (stage_word),
        .stage_strobe    (command_strobe),
        .stage_data      (command_wdata),
        .stage_read_data (stage_read_data)
    );

    ipf_id_counters u_id_counters (
        .clk          (core_clk),
        .enable       (counter_enable),
        .write_enable (counter_write),
        .write_apb    (counter_write_apb),
        .addr         (counter_addr),
        .apb_data     (command_wdata),
        .apb_strobe   (command_strobe),
        .read_data    (counter_data)
    );

    // ------------------------------------------------------------------------
    // Statistics
    // ------------------------------------------------------------------------

    wire [3:0]   stats_index;
    wire [31:0]  stats_read_data;
    wire [3:0]   drop_event;
    wire [3:0]   abort_event;

    ipf_stats u_stats (
        .clk          (core_clk),
        .reset        (core_reset),
        .evt_frame    (evt_frame),
        .evt_fragment (evt_fragment),
        .evt_drop     (evt_drop),
        .evt_abort    (evt_abort),
        .read_index   (stats_index),
        .read_data    (stats_read_data),
        .drop_event   (drop_event),
        .abort_event  (abort_event)
    );

    // ------------------------------------------------------------------------
    // APB registers
    // ------------------------------------------------------------------------

    ipf_apb_regs u_apb_regs (
        .apb_clk               (apb_clk),
        .apb_reset             (apb_reset),
        .apb_reset_sync_n      (apb_rst_sync_n),
        .core_reset_apb_sync_n (core_rst_apb_sync_n),
        .apb_psel              (apb_psel),
        .apb_pwrite            (apb_pwrite),
        .apb_paddr             (apb_paddr),
        .apb_pwdata            (apb_pwdata),
        .apb_pstrb             (apb_pstrb),
        .apb_prdata            (apb_prdata),
        .apb_pready            (apb_pready),
        .apb_pslverr           (apb_pslverr),
        .irq                   (irq),
        .core_clk              (core_clk),
        .core_reset            (core_reset),
        .op_pending            (op_pending),
        .op_template           (op_template),
        .op_write              (op_write),
        .op_tunnel             (op_tunnel),
        .op_taken              (op_taken),
        .stage_write           (stage_write),
        .stage_load            (stage_load),
        .stage_word            (stage_word),
        .stage_read_data       (stage_read_data),
        .command_wdata         (command_wdata),
        .command_strobe        (command_strobe),
        .counter_read_data     (counter_data),
        .stats_index           (stats_index),
        .stats_read_data       (stats_read_data),
        .drop_event            (drop_event),
        .abort_event           (abort_event)
    );

endmodule
