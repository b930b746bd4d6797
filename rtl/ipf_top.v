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

endmodule
