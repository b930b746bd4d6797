// ============================================================================
// ipf_sync.v : two-stage synchronizer for a level signal
// ============================================================================

module ipf_sync (
    input  wire clk,
    input  wire async_in,
    output wire sync_out
);

    wire stage1_qn;
    wire stage2_qn;

    // Both stages store the inverse, so the second QN carries the input's
    // own polarity.
    DFFHQNx1_ASAP7_75t_R u_stage1 (
        .CLK (clk),
        .D   (async_in),
        .QN  (stage1_qn)
    );

    DFFHQNx1_ASAP7_75t_R u_stage2 (
        .CLK (clk),
        .D   (stage1_qn),
        .QN  (stage2_qn)
    );

    assign sync_out = stage2_qn;

endmodule
