// ============================================================================
// ipf_id_counters.v : per-tunnel identification counter SRAM
// ============================================================================

module ipf_id_counters (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_enable,
    input  wire        write_apb,
    input  wire [7:0]  addr,
    input  wire [31:0] apb_data,
    input  wire [3:0]  apb_strobe,
    output wire [31:0] read_data
);

    // ------------------------------------------------------------------------
    // Write-back value
    // ------------------------------------------------------------------------

    wire [31:0] strobe_mask;
    wire [31:0] apb_value;
    wire [31:0] next_id;
    wire [31:0] write_data;

    // The write-back cycle follows the read, so read_data still holds the
    // word read for the grant or for the APB write.
    assign strobe_mask = {{8{apb_strobe[3]}}, {8{apb_strobe[2]}}, {8{apb_strobe[1]}}, {8{apb_strobe[0]}}};
    assign apb_value   = (apb_data & strobe_mask) | (read_data & ~strobe_mask);
    assign next_id     = read_data + 32'd1;
    assign write_data  = write_apb ? apb_value : next_id;

    // ------------------------------------------------------------------------
    // Counter SRAM
    // ------------------------------------------------------------------------

    ipf_sram_256x32 u_counters (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .addr         (addr),
        .write_data   (write_data),
        .read_data    (read_data)
    );

endmodule
