// ============================================================================
// ipf_payload_store.v : two-bank payload ring on eight 64x64 macros
// ============================================================================

module ipf_payload_store (
    input  wire         clk,
    input  wire         reset,

    // Line write
    input  wire         wr_enable,
    input  wire [6:0]   wr_addr,
    input  wire [255:0] wr_data,

    // Line read, data one cycle after the address
    input  wire         rd_enable,
    input  wire [6:0]   rd_addr,
    output wire [255:0] rd_data
);

    // ------------------------------------------------------------------------
    // Bank enables
    // ------------------------------------------------------------------------
    wire wr_bank0 = wr_enable & ~wr_addr[6];
    wire wr_bank1 = wr_enable & wr_addr[6];
    wire rd_bank0 = rd_enable & ~rd_addr[6];
    wire rd_bank1 = rd_enable & rd_addr[6];

    reg  rd_bank_q;

    always @(posedge clk) begin
        if (reset) begin
            rd_bank_q <= 1'b0;
        end else if (rd_enable) begin
            rd_bank_q <= rd_addr[6];
        end
    end

    // ------------------------------------------------------------------------
    // Bank 0, lines 0 to 63
    // ------------------------------------------------------------------------
    wire [255:0] bank0_data;

    ipf_sram_64x64 u_bank0_mem0 (
        .clk          (clk),
        .read_enable  (rd_bank0),
        .read_addr    (rd_addr[5:0]),
        .read_data    (bank0_data[63:0]),
        .write_enable (wr_bank0),
        .write_addr   (wr_addr[5:0]),
        .write_data   (wr_data[63:0])
    );

    ipf_sram_64x64 u_bank0_mem1 (
        .clk          (clk),
        .read_enable  (rd_bank0),
        .read_addr    (rd_addr[5:0]),
        .read_data    (bank0_data[127:64]),
        .write_enable (wr_bank0),
        .write_addr   (wr_addr[5:0]),
        .write_data   (wr_data[127:64])
    );

    ipf_sram_64x64 u_bank0_mem2 (
        .clk          (clk),
        .read_enable  (rd_bank0),
        .read_addr    (rd_addr[5:0]),
        .read_data    (bank0_data[191:128]),
        .write_enable (wr_bank0),
        .write_addr   (wr_addr[5:0]),
        .write_data   (wr_data[191:128])
    );

    ipf_sram_64x64 u_bank0_mem3 (
        .clk          (clk),
        .read_enable  (rd_bank0),
        .read_addr    (rd_addr[5:0]),
        .read_data    (bank0_data[255:192]),
        .write_enable (wr_bank0),
        .write_addr   (wr_addr[5:0]),
        .write_data   (wr_data[255:192])
    );

    // ------------------------------------------------------------------------
    // Bank 1, lines 64 to 127
    // ------------------------------------------------------------------------
    wire [255:0] bank1_data;

    ipf_sram_64x64 u_bank1_mem0 (
        .clk          (clk),
        .read_enable  (rd_bank1),
        .read_addr    (rd_addr[5:0]),
        .read_data    (bank1_data[63:0]),
        .write_enable (wr_bank1),
        .write_addr   (wr_addr[5:0]),
        .write_data   (wr_data[63:0])
    );

    ipf_sram_64x64 u_bank1_mem1 (
        .clk          (clk),
        .read_enable  (rd_bank1),
        .read_addr    (rd_addr[5:0]),
        .read_data    (bank1_data[127:64]),
        .write_enable (wr_bank1),
        .write_addr   (wr_addr[5:0]),
        .write_data   (wr_data[127:64])
    );

    ipf_sram_64x64 u_bank1_mem2 (
        .clk          (clk),
        .read_enable  (rd_bank1),
        .read_addr    (rd_addr[5:0]),
        .read_data    (bank1_data[191:128]),
        .write_enable (wr_bank1),
        .write_addr   (wr_addr[5:0]),
        .write_data   (wr_data[191:128])
    );

    ipf_sram_64x64 u_bank1_mem3 (
        .clk          (clk),
        .read_enable  (rd_bank1),
        .read_addr    (rd_addr[5:0]),
        .read_data    (bank1_data[255:192]),
        .write_enable (wr_bank1),
        .write_addr   (wr_addr[5:0]),
        .write_data   (wr_data[255:192])
    );

    // ------------------------------------------------------------------------
    // Bank select
    // ------------------------------------------------------------------------
    assign rd_data = rd_bank_q ? bank1_data : bank0_data;

endmodule
