// ============================================================================
// ipf_clock_gate.v : integrated clock gate with reset in the enable
// ============================================================================

module ipf_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset,
    input  wire scan_en,
    output wire gated_clk
);

    // The reset opens the gate, so gated registers with a reset still clear
    // while their own enable is low.
    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable | reset),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
