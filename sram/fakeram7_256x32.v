// ============================================================================
// fakeram7_256x32.v : simulation model of the 256x32 single-port SRAM
// ============================================================================

module fakeram7_256x32 (
    input  wire           clk,
    input  wire           ce_in,
    input  wire           we_in,
    input  wire [7:0]     addr_in,
    input  wire [31:0]    wd_in,
    output reg  [31:0]    rd_out
);

    reg [31:0] mem [0:255];

    // A write replaces the word and leaves the read data as it was
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

    // Read data holds while the macro is idle
    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
