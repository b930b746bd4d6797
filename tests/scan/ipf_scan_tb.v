// ============================================================================
// ipf_scan_tb.v : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/10ps

module ipf_scan_tb;

`ifdef IPF_SCAN_TOP
    localparam CHAINS = 18;
`else
    localparam CHAINS = 4;
`endif
    localparam MAX_EDGES = 4096;
    localparam WINDOW    = 128;

    // ------------------------------------------------------------------------
    // Shift mode, both clocks at 10 ns
    // ------------------------------------------------------------------------
    reg               clk = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    always #5 clk = ~clk;

`ifdef IPF_SCAN_TOP
    ipf_top dut (
        .core_clk   (clk),
        .apb_clk    (clk),
        .core_rst_n (1'b1),
        .apb_rst_n  (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    ipf_slice dut (
        .core_clk   (clk),
        .core_rst_n (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // ------------------------------------------------------------------------
    // Patterns and records
    // ------------------------------------------------------------------------
    integer length [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    reg [MAX_EDGES-1:0] sent [0:CHAINS-1];
    reg [MAX_EDGES-1:0] seen [0:CHAINS-1];
    reg [MAX_EDGES-1:0] known [0:CHAINS-1];

    reg [8*256-1:0] length_file;
    integer longest;
    integer edges;
    integer edge_index;
    integer chain;
    integer other;
    integer delay;
    integer index;
    integer wrong;
    integer failures;
    integer match_chain;
    integer match_delay;
    integer match_invert;
    integer match_inverted;
    reg expected;
    reg invert;
    reg agrees;

    // Galois LFSR, x^32 + x^22 + x^2 + x + 1
    function [31:0] step;
        input [31:0] value;
        begin
            step = {1'b0, value[31:1]} ^ (value[0] ? 32'h8020_0003 : 32'h0);
        end
    endfunction

    // Bit b of chain k's pattern left through a chain of this many stages.
    // SDFH has only QN, so an odd number of stages inverts it.
    function expected_bit;
        input integer from_chain;
        input integer stages;
        input integer at_edge;
        begin
            expected_bit = sent[from_chain][at_edge - stages + 1] ^ stages[0];
        end
    endfunction

    initial begin
        failures = 0;
        if (!$value$plusargs("lengths=%s", length_file)) begin
            $display("SCAN SHIFT FAIL no +lengths file");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
        end
        $readmemh(length_file, length);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 1) begin
                $display("SCAN SHIFT FAIL chain %0d has no length in %0s", chain, length_file);
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            lfsr[chain] = 32'h2545_F491 ^ (chain * 32'h9E37_79B9);
            sent[chain] = {MAX_EDGES{1'b0}};
            seen[chain] = {MAX_EDGES{1'b0}};
            known[chain] = {MAX_EDGES{1'b0}};
        end
        edges = longest + WINDOW;
        if (edges > MAX_EDGES) begin
            $display("SCAN SHIFT FAIL chains of %0d stages exceed the bench's %0d edges", longest, MAX_EDGES);
            $finish;
        end

        // Drive each bit before its rising edge, record the outputs after it
        for (edge_index = 0; edge_index <= edges; edge_index = edge_index + 1) begin
            @(negedge clk);
            if (edge_index > 0) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    seen[chain][edge_index - 1] = scan_out[chain] === 1'b1;
                    known[chain][edge_index - 1] = scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1;
                end
            end
            if (edge_index < edges) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    scan_in[chain] = lfsr[chain][0];
                    sent[chain][edge_index] = lfsr[chain][0];
                    lfsr[chain] = step(lfsr[chain]);
                end
            end
        end

        // ----------------------------------------------------------------
        // Checks
        // ----------------------------------------------------------------
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            wrong = 0;
            for (index = length[chain] - 1; index < edges; index = index + 1) begin
                expected = expected_bit(chain, length[chain], index);
                if (!known[chain][index] || seen[chain][index] !== expected) begin
                    wrong = wrong + 1;
                end
            end
            if (wrong == 0) begin
                $display("PASS chain %2d  %5d stages  %s  %0d bits compared", chain, length[chain],
                         length[chain] % 2 ? "inverted" : "true    ", edges - length[chain] + 1);
            end else begin
                failures = failures + 1;

                // Which pattern arrives there, over the last bits, if any
                match_chain = -1;
                for (other = 0; other < CHAINS && match_chain < 0; other = other + 1) begin
                    for (delay = 1; delay <= edges - WINDOW + 1 && match_chain < 0; delay = delay + 1) begin
                        for (match_invert = 0; match_invert < 2 && match_chain < 0; match_invert = match_invert + 1) begin
                            agrees = 1'b1;
                            for (index = edges - WINDOW; index < edges && agrees; index = index + 1) begin
                                invert = match_invert;
                                if (!known[chain][index] ||
                                    seen[chain][index] !== (sent[other][index - delay + 1] ^ invert)) begin
                                    agrees = 1'b0;
                                end
                            end
                            if (agrees) begin
                                match_chain = other;
                                match_delay = delay;
                                match_inverted = match_invert;
                            end
                        end
                    end
                end
                if (match_chain >= 0) begin
                    $display("FAIL chain %2d  %5d stages expected, %0d of %0d bits wrong: it carries chain %0d after %0d stages, %0s",
                             chain, length[chain], wrong, edges - length[chain] + 1, match_chain, match_delay,
                             match_inverted ? "inverted" : "true");
                end else begin
                    $display("FAIL chain %2d  %5d stages expected, %0d of %0d bits wrong or unknown, and no scan input's pattern arrives",
                             chain, length[chain], wrong, edges - length[chain] + 1);
                end
            end
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL (%0d chains)", failures);
        end
        $finish;
    end

endmodule
