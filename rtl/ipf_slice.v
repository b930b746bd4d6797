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

endmodule
