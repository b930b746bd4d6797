// ============================================================================
// ipf_sram_64x64.v : wrapper for the 64x64 1R1W register file
// ============================================================================

module ipf_sram_64x64 (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [5:0]  read_addr,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_addr,
    input  wire [63:0] write_data
);

    // Whole words are written, so the bit mask is tied high.
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
