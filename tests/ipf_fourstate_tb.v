// ============================================================================
// ipf_fourstate_tb.v : control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module ipf_fourstate_tb;

    reg          core_clk;
    reg          apb_clk;
    reg          core_rst_n;
    reg          apb_rst_n;
    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg  [11:0]  apb_paddr;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;
    wire [17:0]  scan_out;
    wire [3:0]   rx_tready;
    wire [3:0]   tx_tvalid;
    wire [3:0]   tx_tlast;
    wire [3:0]   tx_tuser;
    wire [127:0] tx_tkeep;
    integer      errors;
    integer      cycle;
    integer      wait_cycles;

    // Clocks
    initial core_clk = 1'b0;
    always #0.4715 core_clk = ~core_clk;

    initial apb_clk = 1'b0;
    always #5 apb_clk = ~apb_clk;

    // Design with ingress idle, slices 1 and 3 with egress stalled
    ipf_top dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .apb_clk     (apb_clk),
        .apb_rst_n   (apb_rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (18'd0),
        .scan_out    (scan_out),
        .rx0_tdata   (256'd0),
        .rx0_tkeep   (32'd0),
        .rx0_tuser   (22'd0),
        .rx0_tlast   (1'b0),
        .rx0_tvalid  (1'b0),
        .rx0_tready  (rx_tready[0]),
        .tx0_tdata   (),
        .tx0_tkeep   (tx_tkeep[31:0]),
        .tx0_tuser   (tx_tuser[0]),
        .tx0_tlast   (tx_tlast[0]),
        .tx0_tvalid  (tx_tvalid[0]),
        .tx0_tready  (1'b1),
        .rx1_tdata   (256'd0),
        .rx1_tkeep   (32'd0),
        .rx1_tuser   (22'd0),
        .rx1_tlast   (1'b0),
        .rx1_tvalid  (1'b0),
        .rx1_tready  (rx_tready[1]),
        .tx1_tdata   (),
        .tx1_tkeep   (tx_tkeep[63:32]),
        .tx1_tuser   (tx_tuser[1]),
        .tx1_tlast   (tx_tlast[1]),
        .tx1_tvalid  (tx_tvalid[1]),
        .tx1_tready  (1'b0),
        .rx2_tdata   (256'd0),
        .rx2_tkeep   (32'd0),
        .rx2_tuser   (22'd0),
        .rx2_tlast   (1'b0),
        .rx2_tvalid  (1'b0),
        .rx2_tready  (rx_tready[2]),
        .tx2_tdata   (),
        .tx2_tkeep   (tx_tkeep[95:64]),
        .tx2_tuser   (tx_tuser[2]),
        .tx2_tlast   (tx_tlast[2]),
        .tx2_tvalid  (tx_tvalid[2]),
        .tx2_tready  (1'b1),
        .rx3_tdata   (256'd0),
        .rx3_tkeep   (32'd0),
        .rx3_tuser   (22'd0),
        .rx3_tlast   (1'b0),
        .rx3_tvalid  (1'b0),
        .rx3_tready  (rx_tready[3]),
        .tx3_tdata   (),
        .tx3_tkeep   (tx_tkeep[127:96]),
        .tx3_tuser   (tx_tuser[3]),
        .tx3_tlast   (tx_tlast[3]),
        .tx3_tvalid  (tx_tvalid[3]),
        .tx3_tready  (1'b0),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (32'd0),
        .apb_pstrb   (4'hF),
        .apb_pprot   (3'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq)
    );

    // Check of every control output
    task check_known;
        input [255:0] label;
        begin
            if (^{rx_tready, tx_tvalid} === 1'bx) begin
                $display("FOURSTATE X %0s: rx_tready %b tx_tvalid %b", label, rx_tready, tx_tvalid);
                errors = errors + 1;
            end
            if (^{tx_tlast, tx_tuser, tx_tkeep} === 1'bx) begin
                $display("FOURSTATE X %0s: tx_tlast %b tx_tuser %b", label, tx_tlast, tx_tuser);
                errors = errors + 1;
            end
            if (^{apb_pready, irq} === 1'bx) begin
                $display("FOURSTATE X %0s: apb_pready %b irq %b", label, apb_pready, irq);
                errors = errors + 1;
            end
            if (^{dut.u_slice0.tpl_req_valid, dut.u_slice1.tpl_req_valid,
                  dut.u_slice2.tpl_req_valid, dut.u_slice3.tpl_req_valid} === 1'bx) begin
                $display("FOURSTATE X %0s: tpl_req_valid", label);
                errors = errors + 1;
            end
            if (^{dut.u_slice0.evt_frame, dut.u_slice0.evt_fragment, dut.u_slice0.evt_drop, dut.u_slice0.evt_abort,
                  dut.u_slice1.evt_frame, dut.u_slice1.evt_fragment, dut.u_slice1.evt_drop, dut.u_slice1.evt_abort,
                  dut.u_slice2.evt_frame, dut.u_slice2.evt_fragment, dut.u_slice2.evt_drop, dut.u_slice2.evt_abort,
                  dut.u_slice3.evt_frame, dut.u_slice3.evt_fragment, dut.u_slice3.evt_drop, dut.u_slice3.evt_abort} === 1'bx) begin
                $display("FOURSTATE X %0s: evt_ pulses", label);
                errors = errors + 1;
            end
        end
    endtask

    // Reset, idle, then one register read
    initial begin
        errors      = 0;
        core_rst_n  = 1'b0;
        apb_rst_n   = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = 12'd0;

        #100;
        @(negedge apb_clk);
        core_rst_n = 1'b1;
        apb_rst_n  = 1'b1;

        for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (cycle >= 8) begin
                check_known("idle");
            end
        end

        @(negedge apb_clk);
        apb_psel   = 1'b1;
        apb_paddr  = 12'h000;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        wait_cycles = 0;
        @(posedge apb_clk);
        while (apb_pready !== 1'b1 && wait_cycles < 64) begin
            if (apb_pready === 1'bx) begin
                $display("FOURSTATE X apb_pready during the access");
                errors = errors + 1;
            end
            @(posedge apb_clk);
            wait_cycles = wait_cycles + 1;
        end
        if (apb_pready !== 1'b1) begin
            $display("FOURSTATE no PREADY within 64 apb_clk cycles");
            errors = errors + 1;
        end
        if (^{apb_pslverr, apb_prdata} === 1'bx) begin
            $display("FOURSTATE X read of ID: pslverr %b prdata %h", apb_pslverr, apb_prdata);
            errors = errors + 1;
        end
        @(negedge apb_clk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;

        for (cycle = 0; cycle < 16; cycle = cycle + 1) begin
            @(negedge core_clk);
            check_known("after the access");
        end

        if (errors == 0) begin
            $display("FOURSTATE PASS");
        end else begin
            $display("FOURSTATE FAIL %0d", errors);
        end
        $finish;
    end

endmodule
