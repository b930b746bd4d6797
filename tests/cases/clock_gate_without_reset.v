// ============================================================================
// clock_gate_without_reset.v : faulty gate that leaves out the reset
// ============================================================================

// Deliberate test bug: the reset is left out of the enable, as in the design
// review's gated-register case, so check_fourstate must fail with it.
module ipf_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset,
    input  wire scan_en,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
