// ============================================================================
// ipf_reset_sync.v : reset synchronizer, asynchronous assert
// ============================================================================

module ipf_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n
);

    wire stage1_qn;
    wire stage2_qn;

    // SETN drives Q high, so QN is low while the raw reset is asserted.
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK    (clk),
        .D      (1'b0),
        .SETN   (arst_n),
        .RESETN (1'b1),
        .QN     (stage1_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .CLK    (clk),
        .D      (~stage1_qn),
        .SETN   (arst_n),
        .RESETN (1'b1),
        .QN     (stage2_qn)
    );

    // The tester drives the reset directly in test mode.
    assign rst_n = test_mode ? arst_n : stage2_qn;

endmodule
