// ============================================================================
// ipf_apb_regs.v : APB4 registers in core_clk behind a handshake
// ============================================================================

module ipf_apb_regs (
    // APB4 port
    input  wire        apb_clk,
    input  wire        apb_reset,
    input  wire        apb_reset_sync_n,
    input  wire        core_reset_apb_sync_n,
    input  wire        apb_psel,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,

    // Core clock and timed reset
    input  wire        core_clk,
    input  wire        core_reset,

    // Memory operation for the arbiter
    output reg         op_pending,
    output reg         op_template,
    output wire        op_write,
    output wire [7:0]  op_tunnel,
    input  wire        op_taken,

    // Staging buffer
    output wire        stage_write,
    output reg         stage_load,
    output wire [3:0]  stage_word,
    input  wire [31:0] stage_read_data,

    // Command data for the staging buffer and the counters
    output reg  [31:0] command_wdata,
    output reg  [3:0]  command_strobe,
    input  wire [31:0] counter_read_data,

    // Statistics
    output wire [3:0]  stats_index,
    input  wire [31:0] stats_read_data,
    input  wire [3:0]  drop_event,
    input  wire [3:0]  abort_event
);

    localparam [31:0] BLOCK_ID = 32'h49504601;

    // ------------------------------------------------------------------------
    // APB side
    // ------------------------------------------------------------------------

    wire        request;
    wire [11:0] request_addr;
    wire [31:0] request_wdata;
    wire [3:0]  request_strobe;
    wire        request_write;
    wire        acknowledge_sync;
    wire        ready_sync;
    reg         acknowledge;
    reg         ready;
    reg  [31:0] response_data;
    reg         response_error;

    ipf_apb_slave u_slave (
        .clk               (apb_clk),
        .reset             (apb_reset),
        .reset_sync_n      (apb_reset_sync_n),
        .core_reset_sync_n (core_reset_apb_sync_n),
        .psel              (apb_psel),
        .pwrite            (apb_pwrite),
        .paddr             (apb_paddr),
        .pwdata            (apb_pwdata),
        .pstrb             (apb_pstrb),
        .prdata            (apb_prdata),
        .pready            (apb_pready),
        .pslverr           (apb_pslverr),
        .request           (request),
        .request_addr      (request_addr),
        .request_wdata     (request_wdata),
        .request_strobe    (request_strobe),
        .request_write     (request_write),
        .acknowledge       (acknowledge_sync),
        .core_ready        (ready_sync),
        .response_data     (response_data),
        .response_error    (response_error)
    );

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    wire request_sync;
    reg  irq_core;

    ipf_sync u_request_sync (
        .clk      (core_clk),
        .async_in (request),
        .sync_out (request_sync)
    );

    ipf_sync u_acknowledge_sync (
        .clk      (apb_clk),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    ipf_sync u_ready_sync (
        .clk      (apb_clk),
        .async_in (ready),
        .sync_out (ready_sync)
    );

    ipf_sync u_irq_sync (
        .clk      (apb_clk),
        .async_in (irq_core),
        .sync_out (irq)
    );

    // ------------------------------------------------------------------------
    // Ready after core reset
    // ------------------------------------------------------------------------

    reg [2:0] ready_count;

    // Ready rises six cycles after the timed reset releases, 7.5 to 8.5 ns
    // after core_rst_n rises, so it is in the synchronizer by the second
    // apb_clk edge at every phase of the two clocks. Accesses from the fourth
    // edge on then succeed, and those at the first two fail.
    always @(posedge core_clk) begin
        if (core_reset) begin
            ready_count <= 3'd0;
            ready       <= 1'b0;
        end else if (!ready) begin
            ready_count <= ready_count + 3'd1;
            ready       <= (ready_count == 3'd5);
        end
    end

    // ------------------------------------------------------------------------
    // Command capture
    // ------------------------------------------------------------------------

    reg        command_valid;
    reg        read_valid;
    reg        op_capture;
    reg [11:0] command_addr;
    reg        command_write;
    wire       busy;
    wire       accept;

    assign busy   = command_valid | read_valid | op_pending | op_capture | acknowledge;
    assign accept = request_sync & ~busy;

    // The APB side holds these while its request is up.
    always @(posedge core_clk) begin
        if (accept) begin
            command_addr   <= request_addr;
            command_wdata  <= request_wdata;
            command_strobe <= request_strobe;
            command_write  <= request_write;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire       aligned;
    wire [9:0] word;
    wire       hit_id;
    wire       hit_irq_status;
    wire       hit_irq_enable;
    wire       hit_tpl_cmd;
    wire       hit_cnt_sel;
    wire       hit_cnt_value;
    wire       hit_stage;
    wire       hit_stats;
    wire       writable;
    wire       readable;
    wire       command_error;
    wire       memory_op;
    wire       register_write;
    wire       register_read;

    assign aligned        = (command_addr[1:0] == 2'b00);
    assign word           = command_addr[11:2];
    assign hit_id         = aligned & (word == 10'h000);
    assign hit_irq_status = aligned & (word == 10'h002);
    assign hit_irq_enable = aligned & (word == 10'h003);
    assign hit_tpl_cmd    = aligned & (word == 10'h004);
    assign hit_cnt_sel    = aligned & (word == 10'h005);
    assign hit_cnt_value  = aligned & (word == 10'h006);
    assign hit_stage      = aligned & (command_addr[11:6] == 6'h01);
    assign hit_stats      = aligned & (command_addr[11:6] == 6'h04);

    assign writable      = hit_irq_status | hit_irq_enable | hit_tpl_cmd | hit_cnt_sel | hit_cnt_value | hit_stage;
    assign readable      = writable | hit_id | hit_stats;
    assign command_error = command_write ? ~writable : ~readable;

    // TPL_CMD acts on a write with any strobe set, CNT_VALUE on every access.
    assign memory_op      = hit_cnt_value | (hit_tpl_cmd & command_write & (|command_strobe));
    assign register_write = command_valid & ~memory_op & command_write;
    assign register_read  = command_valid & ~memory_op & ~command_write;

    assign stage_word  = command_addr[5:2];
    assign stats_index = command_addr[5:2];

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg  [7:0] irq_status;
    reg  [7:0] irq_enable;
    reg  [8:0] tpl_cmd;
    reg  [7:0] cnt_sel;
    wire       write_strobe0;
    wire       write_strobe1;
    wire [7:0] irq_clear;

    assign write_strobe0 = command_valid & command_write & command_strobe[0];
    assign write_strobe1 = command_valid & command_write & command_strobe[1];
    assign irq_clear     = {8{write_strobe0 & hit_irq_status}} & command_wdata[7:0];

    // An event wins over a write-1-to-clear in the same cycle.
    always @(posedge core_clk) begin
        if (core_reset) begin
            irq_status <= 8'h00;
            irq_enable <= 8'h00;
            tpl_cmd    <= 9'h000;
            cnt_sel    <= 8'h00;
            irq_core   <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | {abort_event, drop_event};
            irq_core   <= |(irq_status & irq_enable);
            if (write_strobe0 & hit_irq_enable) begin
                irq_enable <= command_wdata[7:0];
            end
            if (write_strobe0 & hit_tpl_cmd) begin
                tpl_cmd[7:0] <= command_wdata[7:0];
            end
            if (write_strobe1 & hit_tpl_cmd) begin
                tpl_cmd[8] <= command_wdata[8];
            end
            if (write_strobe0 & hit_cnt_sel) begin
                cnt_sel <= command_wdata[7:0];
            end
        end
    end

    assign stage_write = command_valid & command_write & hit_stage;

    // ------------------------------------------------------------------------
    // Memory operations
    // ------------------------------------------------------------------------

    // TPL_CMD already holds the value just written when the slot comes.
    assign op_tunnel  = op_template ? tpl_cmd[7:0] : cnt_sel;
    assign op_write   = op_template ? ~tpl_cmd[8] : command_write;

    always @(posedge core_clk) begin
        if (core_reset) begin
            command_valid <= 1'b0;
            read_valid    <= 1'b0;
            op_pending    <= 1'b0;
            op_capture    <= 1'b0;
            acknowledge   <= 1'b0;
        end else begin
            command_valid <= accept;
            read_valid    <= register_read;
            op_capture    <= op_taken;
            acknowledge   <= (acknowledge & request_sync) | register_write | read_valid | op_capture;
            if (command_valid & memory_op) begin
                op_pending <= 1'b1;
            end else if (op_taken) begin
                op_pending <= 1'b0;
            end
        end
    end

    // The load strobe drives every staging byte, so it comes straight from
    // a register.
    always @(posedge core_clk) begin
        if (command_valid & memory_op) begin
            op_template <= hit_tpl_cmd;
        end
        stage_load <= op_taken & op_template & tpl_cmd[8];
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    wire [31:0] read_value;

    assign read_value = ({32{hit_id}}         & BLOCK_ID)
                      | ({32{hit_irq_status}} & {24'h000000, irq_status})
                      | ({32{hit_irq_enable}} & {24'h000000, irq_enable})
                      | ({32{hit_tpl_cmd}}    & {23'h000000, tpl_cmd})
                      | ({32{hit_cnt_sel}}    & {24'h000000, cnt_sel})
                      | ({32{hit_stage}}      & stage_read_data)
                      | ({32{hit_stats}}      & stats_read_data);

    // A register read answers one cycle after the decode, once the staging
    // and statistics word selects are registered. The response is held
    // unchanged while the acknowledge is up, which is all the APB side needs
    // to take it.
    always @(posedge core_clk) begin
        if (register_write | read_valid) begin
            response_data  <= {32{read_valid}} & read_value;
            response_error <= command_error;
        end else if (op_capture) begin
            response_data  <= {32{~op_template & ~command_write}} & counter_read_data;
            response_error <= 1'b0;
        end
    end

endmodule
