// ============================================================================
// ipf_arbiter.v : template grant arbiter and return-bus launch
// ============================================================================

module ipf_arbiter (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // Slice requests
    input  wire [3:0]   req_valid,
    input  wire [31:0]  req_tunnel,

    // APB memory operation
    input  wire         op_pending,
    input  wire         op_template,
    input  wire         op_write,
    input  wire [7:0]   op_tunnel,
    output wire         op_taken,

    // Template table
    output wire         template_enable,
    output wire         template_write,
    output wire [7:0]   template_addr,
    input  wire [511:0] template_data,

    // Identification counters
    output wire         counter_enable,
    output wire         counter_write,
    output reg          counter_write_apb,
    output wire [7:0]   counter_addr,
    input  wire [31:0]  counter_data,

    // Return bus
    output reg          rsp_valid,
    output reg  [1:0]   rsp_tag,
    output reg  [31:0]  rsp_id,
    output reg  [511:0] rsp_data
);

    // ------------------------------------------------------------------------
    // Pending requests
    // ------------------------------------------------------------------------

    reg  [3:0]  pending;
    reg  [31:0] pending_tunnel;
    wire [3:0]  waiting;
    wire [31:0] candidate_tunnel;

    // A request is served in the cycle its pulse arrives when it wins, so the
    // live request register is a candidate beside the pending entry.
    assign waiting = pending | req_valid;

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_candidate
            assign candidate_tunnel[8*slice +: 8] = pending[slice] ? pending_tunnel[8*slice +: 8] : req_tunnel[8*slice +: 8];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Round robin
    // ------------------------------------------------------------------------

    reg  [1:0] first_slice;
    reg  [3:0] choice;
    reg        ahead;
    reg  [1:0] position;
    wire [1:0] pick;
    integer    step;

    // One-hot choice: the first waiting slice from first_slice on wins.
    always @(*) begin
        choice = 4'b0000;
        ahead  = 1'b0;
        for (step = 0; step < 4; step = step + 1) begin
            position = first_slice + step[1:0];
            if (waiting[position] && !ahead) begin
                choice[position] = 1'b1;
            end
            ahead = ahead | waiting[position];
        end
    end

    assign pick = {choice[3] | choice[2], choice[3] | choice[1]};

    // ------------------------------------------------------------------------
    // Grant slot
    // ------------------------------------------------------------------------

    reg         writeback;
    reg  [7:0]  writeback_addr;
    wire        grant;
    wire [3:0]  granted;
    wire [7:0]  slot_addr;

    // The cycle after a counter read for a grant or an APB write is the
    // counter write-back, so no slot is offered then. An APB operation takes
    // the first free slot ahead of the slices.
    assign op_taken = op_pending & ~writeback;
    assign grant    = ~writeback & ~op_pending & (|waiting);
    assign granted  = {4{~writeback & ~op_pending}} & choice;

    // The address is an AND-OR of one-hot selects, to keep the path from the
    // slice request registers to the SRAM pins shallow.
    assign slot_addr = ({8{op_taken}}   & op_tunnel)
                     | ({8{granted[0]}} & candidate_tunnel[7:0])
                     | ({8{granted[1]}} & candidate_tunnel[15:8])
                     | ({8{granted[2]}} & candidate_tunnel[23:16])
                     | ({8{granted[3]}} & candidate_tunnel[31:24]);

    // SRAM controls
    assign template_enable = grant | (op_taken & op_template);
    assign template_write  = op_taken & op_template & op_write;
    assign template_addr   = slot_addr;

    // slot_addr is zero in a write-back cycle.
    assign counter_enable  = writeback | grant | (op_taken & ~op_template);
    assign counter_write   = writeback;
    assign counter_addr    = slot_addr | ({8{writeback}} & writeback_addr);

    // ------------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------------

    reg        grant_valid;
    reg  [1:0] grant_slice;

    always @(posedge clk) begin
        if (reset) begin
            pending     <= 4'b0000;
            first_slice <= 2'd0;
            writeback   <= 1'b0;
            grant_valid <= 1'b0;
            rsp_valid   <= 1'b0;
        end else begin
            pending     <= waiting & ~granted;
            writeback   <= grant | (op_taken & ~op_template & op_write);
            grant_valid <= grant;
            rsp_valid   <= grant_valid;
            if (grant) begin
                first_slice <= pick + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        pending_tunnel    <= candidate_tunnel;
        writeback_addr    <= slot_addr;
        counter_write_apb <= op_pending;
        grant_slice       <= pick;
    end

    // ------------------------------------------------------------------------
    // Return-bus launch register
    // ------------------------------------------------------------------------

    wire launch_clk;

    ipf_clock_gate u_launch_gate (
        .clk       (clk),
        .enable    (grant_valid),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (launch_clk)
    );

    always @(posedge launch_clk) begin
        rsp_tag  <= grant_slice;
        rsp_id   <= counter_data;
        rsp_data <= template_data;
    end

endmodule
