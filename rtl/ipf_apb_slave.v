// ============================================================================
// ipf_apb_slave.v : APB4 slave side of the register handshake
// ============================================================================

module ipf_apb_slave (
    input  wire        clk,
    input  wire        reset,
    input  wire        reset_sync_n,
    input  wire        core_reset_sync_n,

    // APB4 port
    input  wire        psel,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    // Handshake into core_clk
    output reg         request,
    output reg  [11:0] request_addr,
    output reg  [31:0] request_wdata,
    output reg  [3:0]  request_strobe,
    output reg         request_write,
    input  wire        acknowledge,
    input  wire        core_ready,
    input  wire [31:0] response_data,
    input  wire        response_error
);

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------

    reg         done;
    reg         error;
    reg  [31:0] read_data;
    wire        core_up;
    wire        start;
    wire        raise;
    wire        finish_ok;
    wire        finish_error;

    // A transfer is taken at the first edge that sees PSEL, in its setup or
    // its access phase. After an APB reset the state machine runs only from
    // the fourth edge, when a transfer begun at the first edge is already in
    // its access phase, so PENABLE is not used.
    assign start = psel & ~done & ~request;

    // A new request waits until the acknowledge of the previous handshake,
    // or of one that a reset cut short, has fallen.
    assign raise = start & core_up & ~acknowledge & ~reset;

    // The core side is in reset or has just left it: end the transfer with
    // an error, whether it has just begun or is waiting for its acknowledge.
    assign core_up      = core_ready & core_reset_sync_n;
    assign finish_error = ~core_up & (start | request);
    assign finish_ok    = request & core_up & acknowledge;

    always @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
            done    <= 1'b0;
            error   <= 1'b0;
        end else begin
            done  <= finish_ok | finish_error;
            error <= finish_error | (finish_ok & response_error);
            if (raise) begin
                request <= 1'b1;
            end else if (finish_ok | finish_error) begin
                request <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Held command and response
    // ------------------------------------------------------------------------

    // The command stays unchanged while the request is up. The core side
    // clears response_data on writes and errors.
    always @(posedge clk) begin
        if (raise) begin
            request_addr   <= paddr;
            request_wdata  <= pwdata;
            request_strobe <= pstrb;
            request_write  <= pwrite;
        end
        read_data <= {32{finish_ok}} & response_data;
    end

    // The APB reset drops PREADY at once. The core reset reaches PSLVERR and
    // PRDATA only through the registers above, so both change at apb_clk
    // edges alone; the synchronized reset ends a transfer without waiting
    // for the ready flag, which falls only cycles after core_rst_n.
    assign pready  = done & reset_sync_n;
    assign pslverr = error;
    assign prdata  = read_data;

endmodule
