// ============================================================================
// ipf_template_table.v : tunnel template SRAMs and APB staging buffer
// ============================================================================

module ipf_template_table (
    input  wire         clk,
    input  wire         scan_en,

    // Grant or APB access
    input  wire         enable,
    input  wire         write_enable,
    input  wire [7:0]   addr,
    output wire [511:0] read_data,

    // Staging buffer
    input  wire         stage_write,
    input  wire         stage_load,
    input  wire [3:0]   stage_word,
    input  wire [3:0]   stage_strobe,
    input  wire [31:0]  stage_data,
    output reg  [31:0]  stage_read_data
);

    // ------------------------------------------------------------------------
    // Staging buffer
    // ------------------------------------------------------------------------

    wire [511:0] stage_line;
    wire [15:0]  word_select;

    assign word_select = 16'h0001 << stage_word;

    // Each byte has its own gate, so the APB strobes need no hold mux.
    genvar index;
    generate
        for (index = 0; index < 64; index = index + 1) begin : g_stage
            wire       byte_enable;
            wire       byte_clk;
            reg  [7:0] stage_byte;

            assign byte_enable = stage_load | (stage_write & word_select[index / 4] & stage_strobe[index % 4]);

            ipf_clock_gate u_gate (
                .clk       (clk),
                .enable    (byte_enable),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (byte_clk)
            );

            always @(posedge byte_clk) begin
                stage_byte <= stage_load ? read_data[8*index +: 8] : stage_data[8*(index % 4) +: 8];
            end

            assign stage_line[8*index +: 8] = stage_byte;
        end
    endgenerate

    // Staging read
    reg     [15:0] read_select;
    integer        word;

    // The word select is registered one-hot, so the register read sees a
    // shallow AND-OR instead of a 16:1 multiplexer on four wide nets.
    always @(posedge clk) begin
        read_select <= word_select;
    end

    always @(*) begin
        stage_read_data = 32'd0;
        for (word = 0; word < 16; word = word + 1) begin
            stage_read_data = stage_read_data | ({32{read_select[word]}} & stage_line[32*word +: 32]);
        end
    end

    // ------------------------------------------------------------------------
    // Template SRAMs
    // ------------------------------------------------------------------------

    // Bytes 0 to 31
    ipf_sram_256x256 u_low (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .addr         (addr),
        .write_data   (stage_line[255:0]),
        .read_data    (read_data[255:0])
    );

    // Bytes 32 to 63
    ipf_sram_256x256 u_high (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .addr         (addr),
        .write_data   (stage_line[511:256]),
        .read_data    (read_data[511:256])
    );

endmodule
