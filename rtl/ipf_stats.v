// ============================================================================
// ipf_stats.v : per-slice frame, packet, drop and abort counters
// ============================================================================

module ipf_stats (
    input  wire        clk,
    input  wire        reset,

    // Slice event pulses
    input  wire [3:0]  evt_frame,
    input  wire [3:0]  evt_fragment,
    input  wire [3:0]  evt_drop,
    input  wire [3:0]  evt_abort,

    // Register read
    input  wire [3:0]  read_index,
    output reg  [31:0] read_data,

    // Registered drop and abort events
    output wire [3:0]  drop_event,
    output wire [3:0]  abort_event
);

    // ------------------------------------------------------------------------
    // Event registers
    // ------------------------------------------------------------------------

    reg  [15:0] event_q;

    // Counter 4N+k of slice N: k = 0 frames, 1 packets, 2 drops, 3 aborts
    always @(posedge clk) begin
        if (reset) begin
            event_q <= 16'h0000;
        end else begin
            event_q <= {evt_abort[3], evt_drop[3], evt_fragment[3], evt_frame[3],
                        evt_abort[2], evt_drop[2], evt_fragment[2], evt_frame[2],
                        evt_abort[1], evt_drop[1], evt_fragment[1], evt_frame[1],
                        evt_abort[0], evt_drop[0], evt_fragment[0], evt_frame[0]};
        end
    end

    assign drop_event  = {event_q[14], event_q[10], event_q[6], event_q[2]};
    assign abort_event = {event_q[15], event_q[11], event_q[7], event_q[3]};

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire [511:0] counts;

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_count
            reg [31:0] count;

            always @(posedge clk) begin
                if (reset) begin
                    count <= 32'd0;
                end else if (event_q[index]) begin
                    count <= count + 32'd1;
                end
            end

            assign counts[32*index +: 32] = count;
        end
    endgenerate

    // Counter read
    reg     [15:0] read_select;
    integer        counter;

    always @(posedge clk) begin
        read_select <= 16'h0001 << read_index;
    end

    always @(*) begin
        read_data = 32'd0;
        for (counter = 0; counter < 16; counter = counter + 1) begin
            read_data = read_data | ({32{read_select[counter]}} & counts[32*counter +: 32]);
        end
    end

endmodule
