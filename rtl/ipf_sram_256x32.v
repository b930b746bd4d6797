// ============================================================================
// ipf_sram_256x32.v : wrapper for the 256x32 single-port SRAM
// ============================================================================

module ipf_sram_256x32 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [7:0]  addr,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);

    fakeram7_256x32 u_macro (
        .clk    (clk),
        .ce_in  (enable),
        .we_in  (write_enable),
        .addr_in(addr),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
