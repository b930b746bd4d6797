// ============================================================================
// ipf_tb.sv : self-checking testbench of ipf_top
// ============================================================================

module ipf_tb;

    // ------------------------------------------------------------------------
    // Case file layout
    // ------------------------------------------------------------------------

    localparam int CASE_WORDS     = 1 << 16;
    localparam int CASE_MAGIC     = 32'h49504643;
    localparam int CASE_FORMAT    = 1;
    localparam int TEMPLATE_WORDS = 17;
    localparam int COUNTER_WORDS  = 4;
    localparam int GROUP_WORDS    = 4;
    localparam int PHASE_WORDS    = 17;
    localparam int FRAME_WORDS    = 13;
    localparam int PACKET_WORDS   = 3;

    localparam int MAX_FRAMES     = 4096;
    localparam int MAX_GROUPS     = 16;
    localparam int MAX_GROUP_IDS  = 256;

    localparam int KIND_DROPPED   = 1;
    localparam int KIND_ABORTED   = 2;

    localparam int COUNTER_WRITE  = 1;
    localparam int COUNTER_CHECK  = 2;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [11:0] REG_ID         = 12'h000;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
    localparam logic [11:0] REG_TPL_CMD    = 12'h010;
    localparam logic [11:0] REG_CNT_SEL    = 12'h014;
    localparam logic [11:0] REG_CNT_VALUE  = 12'h018;
    localparam logic [11:0] REG_TPL_STAGE  = 12'h040;
    localparam logic [11:0] REG_FRAMES     = 12'h100;
    localparam logic [11:0] REG_FRAGMENTS  = 12'h104;
    localparam logic [11:0] REG_DROPS      = 12'h108;
    localparam logic [11:0] REG_ABORTS     = 12'h10C;

    localparam logic [31:0] ID_VALUE       = 32'h49504601;
    localparam logic [31:0] TPL_CMD_LOAD   = 32'h100;

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam int    ERROR_LIMIT      = 20;
    localparam int    APB_WAIT_LIMIT   = 64;
    localparam real   RESET_NS         = 100.0;
    localparam real   APB_PERIOD_NS    = 10.0;
    localparam int    QUIET_AFTER      = 8;
    localparam int    IRQ_CYCLES       = 5;
    localparam int    DRAIN_CYCLES     = 64;
    localparam int    ADMIT_BEATS      = 16;
    localparam int    LATENCY_CYCLES   = 8;
    localparam int    JUMBO_CYCLES     = 316;
    localparam int    HOLD_CYCLES      = 10;
    localparam int    DROP_WAIT_CYCLES = 26;
    localparam int    CUT_EDGES        = 2;
    localparam int    SETTLE_CYCLES    = 8;
    localparam int    READ_RESET_EDGES = 5;

    // ------------------------------------------------------------------------
    // Clocks, resets and ports
    // ------------------------------------------------------------------------

    real         period_ns;
    real         apb_phase_ns;
    longint      core_total_ps;
    longint      core_low_ps;
    logic        core_clk;
    logic        apb_clk;
    logic        core_rst_n;
    logic        apb_rst_n;

    logic [255:0] rx_tdata  [4];
    logic [31:0]  rx_tkeep  [4];
    logic [21:0]  rx_tuser  [4];
    logic         rx_tlast  [4];
    logic         rx_tvalid [4];
    wire          rx_tready [4];
    wire  [255:0] tx_tdata  [4];
    wire  [31:0]  tx_tkeep  [4];
    wire          tx_tuser  [4];
    wire          tx_tlast  [4];
    wire          tx_tvalid [4];
    logic         tx_tready [4];

    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [3:0]   apb_pstrb;
    logic [2:0]   apb_pprot;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire          irq;

    logic         test_mode;
    logic         scan_en;
    logic [17:0]  scan_in;
    wire  [17:0]  scan_out;

    ipf_top dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .apb_clk     (apb_clk),
        .apb_rst_n   (apb_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),

        .rx0_tdata   (rx_tdata[0]),
        .rx0_tkeep   (rx_tkeep[0]),
        .rx0_tuser   (rx_tuser[0]),
        .rx0_tlast   (rx_tlast[0]),
        .rx0_tvalid  (rx_tvalid[0]),
        .rx0_tready  (rx_tready[0]),
        .tx0_tdata   (tx_tdata[0]),
        .tx0_tkeep   (tx_tkeep[0]),
        .tx0_tuser   (tx_tuser[0]),
        .tx0_tlast   (tx_tlast[0]),
        .tx0_tvalid  (tx_tvalid[0]),
        .tx0_tready  (tx_tready[0]),

        .rx1_tdata   (rx_tdata[1]),
        .rx1_tkeep   (rx_tkeep[1]),
        .rx1_tuser   (rx_tuser[1]),
        .rx1_tlast   (rx_tlast[1]),
        .rx1_tvalid  (rx_tvalid[1]),
        .rx1_tready  (rx_tready[1]),
        .tx1_tdata   (tx_tdata[1]),
        .tx1_tkeep   (tx_tkeep[1]),
        .tx1_tuser   (tx_tuser[1]),
        .tx1_tlast   (tx_tlast[1]),
        .tx1_tvalid  (tx_tvalid[1]),
        .tx1_tready  (tx_tready[1]),

        .rx2_tdata   (rx_tdata[2]),
        .rx2_tkeep   (rx_tkeep[2]),
        .rx2_tuser   (rx_tuser[2]),
        .rx2_tlast   (rx_tlast[2]),
        .rx2_tvalid  (rx_tvalid[2]),
        .rx2_tready  (rx_tready[2]),
        .tx2_tdata   (tx_tdata[2]),
        .tx2_tkeep   (tx_tkeep[2]),
        .tx2_tuser   (tx_tuser[2]),
        .tx2_tlast   (tx_tlast[2]),
        .tx2_tvalid  (tx_tvalid[2]),
        .tx2_tready  (tx_tready[2]),

        .rx3_tdata   (rx_tdata[3]),
        .rx3_tkeep   (rx_tkeep[3]),
        .rx3_tuser   (rx_tuser[3]),
        .rx3_tlast   (rx_tlast[3]),
        .rx3_tvalid  (rx_tvalid[3]),
        .rx3_tready  (rx_tready[3]),
        .tx3_tdata   (tx_tdata[3]),
        .tx3_tkeep   (tx_tkeep[3]),
        .tx3_tuser   (tx_tuser[3]),
        .tx3_tlast   (tx_tlast[3]),
        .tx3_tvalid  (tx_tvalid[3]),
        .tx3_tready  (tx_tready[3]),

        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (apb_pprot),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq)
    );

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    string       test_name;
    int          errors;
    bit          checks_on;
    longint      cycle;

    logic [31:0] cases [CASE_WORDS];
    int          template_base;
    int          counter_base;
    int          group_base;
    int          phase_base;
    int          frame_base;
    int          packet_base;
    int          frame_total;
    int          phase_total;
    bit          tunnel_used [256];

    // Traffic settings of the current phase
    int          gap_percent;
    int          stall_percent;
    bit          stall_hold [4];
    bit          quiet [4];

    // Egress held at the admission point
    bit          hold_probe;
    int          hold_cycles [4];
    int          hold_frame  [4];
    bit          hold_taken  [4];
    int          hold_count  [4];

    // Egress held behind a dropped frame that ends early
    bit          drop_probe;
    bit          drop_held   [4];
    int          drop_frame  [4];
    longint      drop_start  [4];
    int          drop_count  [4];
    longint      drop_worst;

    // Egress held near a frame's end
    int          held_frame  [4];
    bit          held_on     [4];
    longint      held_since  [4];

    // Packet-buffer drivers
    int          drive_next  [4];
    int          drive_stop  [4];
    bit          drive_busy  [4];
    int          drive_frame [4];
    int          drive_beat  [4];
    int          drive_hold  [4];
    int          drive_ahead [4];

    // Scoreboards
    int          board_frame  [4];
    int          board_end    [4];
    int          board_packet [4];
    int          board_beat   [4];
    logic [7:0]  board_header [4][72];

    // Per-frame times and identifications
    longint      in_first  [MAX_FRAMES];
    longint      in_cut    [MAX_FRAMES];
    longint      in_last   [MAX_FRAMES];
    longint      out_first [MAX_FRAMES];
    longint      out_last  [MAX_FRAMES];
    longint      out_admit [MAX_FRAMES];
    logic [31:0] frame_seen_id [MAX_FRAMES];
    int          frame_sent_beats [MAX_FRAMES];
    int          frame_seen_switch [MAX_FRAMES];
    bit [MAX_GROUP_IDS-1:0] group_seen [MAX_GROUPS];

    // Egress activity of the current phase
    longint      egress_first [4];
    longint      egress_second [4];
    longint      egress_last  [4];
    longint      egress_beats [4];
    longint      egress_bytes [4];

    // Expected statistics since the last core reset
    longint      expect_frames    [4];
    longint      expect_fragments [4];
    longint      expect_drops     [4];
    longint      expect_aborts    [4];
    logic [7:0]  expect_irq;

    // APB results
    realtime     apb_reset_fall;
    realtime     apb_rise_time;
    realtime     apb_change_seen;
    longint      apb_edges;
    int          apb_wait_last;
    longint      apb_start_cycle;
    longint      apb_done_cycle;
    bit          traffic_done;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d error(s) in test=%s", errors, test_name);
        end
        $finish(0);
    endtask

    function automatic void fail(string message);
        errors++;
        if (errors <= ERROR_LIMIT) begin
            $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
        end
        if (errors == ERROR_LIMIT) begin
            $display("BENCH FAIL: stopped after %0d errors in test=%s", errors, test_name);
            $finish(0);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Case records
    // ------------------------------------------------------------------------

    function automatic logic [31:0] frame_word(int f, int i);
        return cases[frame_base + FRAME_WORDS * f + i];
    endfunction

    function automatic logic [31:0] packet_word(int k, int i);
        return cases[packet_base + PACKET_WORDS * k + i];
    endfunction

    function automatic logic [31:0] phase_word(int p, int i);
        return cases[phase_base + PHASE_WORDS * p + i];
    endfunction

    function automatic logic [31:0] counter_word(int c, int i);
        return cases[counter_base + COUNTER_WORDS * c + i];
    endfunction

    function automatic logic [31:0] group_word(int g, int i);
        return cases[group_base + GROUP_WORDS * g + i];
    endfunction

    function automatic int bits(logic [31:0] word, int low, int width);
        return int'((word >> low) & ((32'h1 << width) - 1));
    endfunction

    function automatic int frame_length(int f);       return bits(frame_word(f, 0), 8, 14);  endfunction
    function automatic int frame_tunnel(int f);       return bits(frame_word(f, 0), 0, 8);   endfunction
    function automatic logic [15:0] frame_key(int f); return 16'(frame_word(f, 1));          endfunction
    function automatic int frame_kind(int f);         return bits(frame_word(f, 1), 16, 2);  endfunction
    function automatic bit frame_free(int f);         return bits(frame_word(f, 1), 20, 1) != 0; endfunction
    function automatic bit frame_ipv4(int f);         return bits(frame_word(f, 1), 21, 1) != 0; endfunction
    function automatic int frame_hold(int f);         return bits(frame_word(f, 1), 24, 5);  endfunction
    function automatic int frame_beats(int f);        return bits(frame_word(f, 2), 0, 16);  endfunction
    function automatic int frame_error_beat(int f);   return bits(frame_word(f, 2), 16, 16); endfunction
    function automatic int frame_first_packet(int f); return int'(frame_word(f, 5));         endfunction
    function automatic int frame_packets(int f);      return int'(frame_word(f, 6));         endfunction
    function automatic int frame_header(int f);       return int'(frame_word(f, 7));         endfunction
    function automatic int frame_header_bytes(int f); return bits(frame_word(f, 8), 0, 8);   endfunction
    function automatic int frame_ip(int f);           return bits(frame_word(f, 8), 8, 8);   endfunction
    function automatic int frame_ip_bytes(int f);     return bits(frame_word(f, 8), 16, 8);  endfunction
    function automatic int frame_id_position(int f);  return bits(frame_word(f, 8), 24, 8);  endfunction
    function automatic int frame_id_bytes(int f);     return bits(frame_word(f, 9), 0, 8);   endfunction
    function automatic int frame_field(int f, int n); return bits(frame_word(f, 9), 8 * n + 8, 8); endfunction
    function automatic int frame_group(int f);        return int'(frame_word(f, 10));        endfunction
    function automatic logic [21:0] frame_tuser(int f); return 22'(frame_word(f, 0));        endfunction
    function automatic bit frame_switch(int f);       return bits(frame_word(f, 12), 24, 1) != 0; endfunction
    function automatic int switch_position(int f);    return bits(frame_word(f, 12), 0, 8);  endfunction
    function automatic logic [7:0] switch_old(int f); return 8'(bits(frame_word(f, 12), 8, 8));  endfunction
    function automatic logic [7:0] switch_new(int f); return 8'(bits(frame_word(f, 12), 16, 8)); endfunction
    function automatic bit group_ordered(int g);      return bits(group_word(g, 2), 8, 1) != 0; endfunction

    function automatic int packet_start(int k);       return bits(packet_word(k, 0), 0, 16);  endfunction
    function automatic int packet_length(int k);      return bits(packet_word(k, 0), 16, 16); endfunction
    function automatic bit packet_abort(int k);       return bits(packet_word(k, 2), 16, 1) != 0; endfunction

    function automatic int phase_first(int p, int s); return int'(phase_word(p, 5 + 2 * s)); endfunction
    function automatic int phase_count(int p, int s); return int'(phase_word(p, 6 + 2 * s)); endfunction
    function automatic bit phase_serial(int p);      return bits(phase_word(p, 0), 16, 1) != 0; endfunction
    function automatic int phase_gap(int p);         return bits(phase_word(p, 0), 0, 8);   endfunction
    function automatic int phase_stall(int p);       return bits(phase_word(p, 0), 8, 8);   endfunction
    function automatic int background_first(int p);  return bits(phase_word(p, 15), 0, 16); endfunction
    function automatic int background_count(int p);  return bits(phase_word(p, 15), 16, 16); endfunction
    function automatic int live_first(int p);        return bits(phase_word(p, 16), 0, 16); endfunction

    function automatic logic [15:0] packet_field(int k, int n);
        if (n == 0) return 16'(bits(packet_word(k, 1), 0, 16));
        if (n == 1) return 16'(bits(packet_word(k, 1), 16, 16));
        return 16'(bits(packet_word(k, 2), 0, 16));
    endfunction

    function automatic int packet_beats(int f, int k);
        return (frame_header_bytes(f) + packet_length(k) + 31) / 32;
    endfunction

    function automatic int frame_egress_beats(int f);
        int beats;
        beats = 0;
        for (int k = frame_first_packet(f); k < frame_first_packet(f) + frame_packets(f); k++) beats += packet_beats(f, k);
        return beats;
    endfunction

    // ------------------------------------------------------------------------
    // Frame contents
    // ------------------------------------------------------------------------

    // Inner frame byte, the same function as in the case generator
    function automatic logic [7:0] payload_byte(logic [15:0] key, int unsigned index);
        logic [31:0] x;
        x = 32'(key) * 32'h9E3779B1;
        x = x ^ (32'(index) * 32'h01000193);
        x = x ^ (x >> 13);
        x = x ^ (x >> 8) ^ (x >> 21);
        return x[7:0];
    endfunction

    // A dropped frame whose tlast comes before L bytes
    function automatic bit early_drop(int f);
        return frame_kind(f) == KIND_DROPPED && frame_beats(f) < (frame_length(f) + 31) / 32;
    endfunction

    // Beat where a frame's good bytes end
    function automatic int cut_beat(int f);
        return (frame_error_beat(f) < frame_beats(f)) ? frame_error_beat(f) : frame_beats(f) - 1;
    endfunction

    function automatic int frame_behind(int f);
        int behind;
        behind = f + 1;
        while (behind < frame_total - 1 && frame_packets(behind) == 0) behind++;
        return behind;
    endfunction

    function automatic bit between_senders(int f);
        return frame_egress_beats(f - 1) > 2 && frame_packets(f + 1) != 0;
    endfunction

    function automatic logic [31:0] beat_keep(int f, int beat);
        if (beat == frame_beats(f) - 1) return frame_word(f, 3);
        if (beat == frame_error_beat(f)) return frame_word(f, 4);
        return 32'hFFFF_FFFF;
    endfunction

    // Expected header byte of packet k; unchecked is set where the byte depends on the grant order
    function automatic logic [7:0] header_byte(int f, int k, int position, output bit unchecked);
        logic [31:0] word;
        logic [7:0]  value;
        logic [15:0] field;
        logic [31:0] ident;
        int          at;
        int          id_at;
        int          id_bytes;

        unchecked = 0;
        word = cases[frame_header(f) + position / 4];
        value = word[8 * (position % 4) +: 8];

        for (int n = 0; n < 3; n++) begin
            at = frame_field(f, n);
            if (at != 0 && (position == at || position == at + 1)) begin
                field = packet_field(k, n);
                value = (position == at) ? field[15:8] : field[7:0];
                if (n == 2 && frame_free(f)) unchecked = 1;
            end
        end

        id_at = frame_id_position(f);
        id_bytes = frame_id_bytes(f);
        if (id_bytes != 0 && position >= id_at && position < id_at + id_bytes) begin
            ident = frame_word(f, 11);
            value = ident[8 * (id_at + id_bytes - 1 - position) +: 8];
            if (frame_free(f)) unchecked = 1;
        end
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Case file load
    // ------------------------------------------------------------------------

    task automatic load_cases();
        string path;
        path = {"tests/cases/", test_name, ".hex"};
        for (int i = 0; i < 16; i++) cases[i] = 0;
        $readmemh(path, cases);
        if (cases[0] != CASE_MAGIC || cases[1] != CASE_FORMAT) begin
            fail($sformatf("case file %s is missing or has the wrong format", path));
            finish_run();
        end
        template_base = int'(cases[3]);
        counter_base  = int'(cases[5]);
        group_base    = int'(cases[7]);
        phase_total   = int'(cases[8]);
        phase_base    = int'(cases[9]);
        frame_total   = int'(cases[10]);
        frame_base    = int'(cases[11]);
        packet_base   = int'(cases[13]);
        if (frame_total > MAX_FRAMES || int'(cases[6]) > MAX_GROUPS) begin
            fail("case file is larger than the bench tables");
            finish_run();
        end
        for (int t = 0; t < 256; t++) tunnel_used[t] = 0;
        for (int f = 0; f < frame_total; f++) tunnel_used[frame_tunnel(f)] = 1;
        $display("ipf_tb: test=%s, %0d phases, %0d frames, %0d packets, case seed %0d",
                 test_name, phase_total, frame_total, cases[12], cases[15]);
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin : core_clock
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
        core_total_ps = longint'(period_ns * 1000.0 + 0.5);
        core_low_ps = core_total_ps - core_total_ps / 2;
        core_clk = 0;
        forever begin
            #(core_low_ps * 1ps);
            core_clk = 1;
            #((core_total_ps - core_low_ps) * 1ps);
            core_clk = 0;
        end
    end

    initial begin : apb_clock
        apb_clk = 0;
        apb_edges = 0;
        apb_rise_time = 0;
        apb_phase_ns = 1.0 + $urandom_range(0, 8000) / 1000.0;
        #(apb_phase_ns * 1ns);
        forever begin
            apb_rise_time = $realtime;
            apb_edges++;
            apb_clk = 1;
            #(APB_PERIOD_NS / 2.0 * 1ns);
            apb_clk = 0;
            #(APB_PERIOD_NS / 2.0 * 1ns);
        end
    end

    // ------------------------------------------------------------------------
    // Packet-buffer driver, MAC model and scoreboard, one a slice
    // ------------------------------------------------------------------------

    task automatic present_beat(int s);
        int          f;
        int          beat;
        logic [31:0] keep;
        logic [255:0] data;
        f = drive_frame[s];
        beat = drive_beat[s];
        keep = beat_keep(f, beat);
        for (int lane = 0; lane < 32; lane++) begin
            if (keep[lane]) begin
                data[8 * lane +: 8] = payload_byte(frame_key(f), 32 * beat + lane);
            end else begin
                data[8 * lane +: 8] = 8'($urandom);
            end
        end
        rx_tdata[s]  <= data;
        rx_tkeep[s]  <= keep;
        rx_tlast[s]  <= (beat == frame_beats(f) - 1);
        rx_tuser[s]  <= (beat == 0) ? frame_tuser(f) : 22'($urandom);
        rx_tvalid[s] <= 1;
    endtask

    // A first beat is taken only while the frame ahead has at most 16 egress beats left
    function automatic void check_admission(int s);
        int ahead;
        int left;
        ahead = drive_ahead[s];
        if (!checks_on || ahead < 0) return;
        left = frame_egress_beats(ahead) - frame_sent_beats[ahead];
        if (left > ADMIT_BEATS) begin
            fail($sformatf("slice %0d: frame %0d admitted while frame %0d has %0d egress beats left",
                           s, drive_frame[s], ahead, left));
        end
    endfunction

    // An early-ended drop between two senders, the one ahead already admitted
    function automatic bit held_drop(int s, int f);
        return drop_probe && f + 1 < drive_stop[s] && drive_ahead[s] == f - 1 && early_drop(f) && between_senders(f);
    endfunction

    task automatic drive_slice(int s);
        bit taken;
        taken = rx_tvalid[s] && rx_tready[s];

        if (taken) begin
            if (drive_beat[s] == 0) begin
                in_first[drive_frame[s]] = cycle;
                check_admission(s);
                if (drive_frame[s] == hold_frame[s]) hold_taken[s] = 1;
                drive_ahead[s] = drive_frame[s];
            end
            if (drive_beat[s] == cut_beat(drive_frame[s])) in_cut[drive_frame[s]] = cycle;
            if (rx_tlast[s]) begin
                in_last[drive_frame[s]] = cycle;
                drive_busy[s] = 0;
            end else begin
                drive_beat[s]++;
            end
        end

        // The packet buffer's read side leaves reset a few cycles late
        if (!core_rst_n) begin
            if (rx_tvalid[s] && !taken && drive_hold[s] > 0) begin
                drive_hold[s]--;
                return;
            end
            rx_tvalid[s] <= 0;
            drive_busy[s] = 0;
            drive_next[s] = drive_stop[s];
            drive_ahead[s] = -1;
            return;
        end

        if (rx_tvalid[s] && !taken) return;

        if (!drive_busy[s]) begin
            if (drive_next[s] >= drive_stop[s] || $urandom_range(0, 99) < gap_percent) begin
                rx_tvalid[s] <= 0;
                return;
            end
            if (held_drop(s, drive_next[s]) && !(drop_held[s] && drop_frame[s] == drive_next[s])) begin
                rx_tvalid[s] <= 0;
                return;
            end
            drive_frame[s] = drive_next[s];
            drive_next[s]++;
            drive_busy[s] = 1;
            drive_beat[s] = 0;
        end else if ($urandom_range(0, 99) < gap_percent) begin
            rx_tvalid[s] <= 0;
            return;
        end
        present_beat(s);
    endtask

    task automatic board_skip(int s);
        while (board_frame[s] < board_end[s] && frame_packets(board_frame[s]) == 0) begin
            board_frame[s]++;
        end
    endtask

    function automatic bit ipv4_sum_valid(int s, int ip, int length);
        int unsigned sum;
        sum = 0;
        for (int i = 0; i < length; i += 2) begin
            sum += {16'h0, board_header[s][ip + i], board_header[s][ip + i + 1]};
        end
        while (sum >> 16 != 0) sum = (sum & 32'hFFFF) + (sum >> 16);
        return sum == 32'hFFFF;
    endfunction

    task automatic packet_done(int s, int f, int index);
        int          at;
        int          width;
        int          g;
        logic [31:0] ident;
        logic [31:0] offset;
        logic [31:0] span;

        if (frame_ipv4(f) && !ipv4_sum_valid(s, frame_ip(f), frame_ip_bytes(f))) begin
            fail($sformatf("slice %0d frame %0d packet %0d: IPv4 header checksum does not verify", s, f, index));
        end
        if (!frame_free(f)) return;

        at = frame_id_position(f);
        width = frame_id_bytes(f);
        ident = 0;
        for (int i = 0; i < width; i++) ident = {ident[23:0], board_header[s][at + i]};
        if (index != 0) begin
            if (ident != frame_seen_id[f]) begin
                fail($sformatf("slice %0d frame %0d packet %0d: identification %08h differs from the frame's first packet %08h",
                               s, f, index, ident, frame_seen_id[f]));
            end
            return;
        end

        frame_seen_id[f] = ident;
        g = frame_group(f);
        if (group_ordered(g)) return;
        span = (width == 2) ? 32'hFFFF : 32'hFFFF_FFFF;
        offset = (ident - group_word(g, 0)) & span;
        if (offset >= group_word(g, 1)) begin
            fail($sformatf("slice %0d frame %0d: identification %08h outside the %0d values from %08h",
                           s, f, ident, group_word(g, 1), group_word(g, 0) & span));
        end else if (group_seen[g][offset]) begin
            fail($sformatf("slice %0d frame %0d: identification %08h given twice", s, f, ident));
        end else begin
            group_seen[g][offset] = 1;
        end
    endtask

    task automatic check_beat(int s);
        int          f;
        int          index;
        int          k;
        int          beat;
        int          header_bytes;
        int          total;
        int          last_beat;
        int          position;
        int          wrong;
        int          first_wrong;
        bit          unchecked;
        logic [7:0]  expected;
        logic [7:0]  actual;
        logic [7:0]  first_expected;
        logic [7:0]  first_actual;
        logic [31:0] keep;
        logic [255:0] data;
        bit          last;
        bit          user;

        f = board_frame[s];
        index = board_packet[s];
        k = frame_first_packet(f) + index;
        beat = board_beat[s];
        header_bytes = frame_header_bytes(f);
        total = header_bytes + packet_length(k);
        last_beat = (total + 31) / 32 - 1;
        last = (beat == last_beat);
        user = last && packet_abort(k);

        keep = 0;
        data = 0;
        wrong = 0;
        first_wrong = -1;
        first_expected = 0;
        first_actual = 0;
        for (int lane = 0; lane < 32; lane++) begin
            position = 32 * beat + lane;
            if (position < total) begin
                keep[lane] = 1;
                actual = tx_tdata[s][8 * lane +: 8];
                if (position < header_bytes) begin
                    expected = header_byte(f, k, position, unchecked);
                    board_header[s][position] = actual;
                    if (frame_switch(f) && position == switch_position(f)) begin
                        if (index == 0 && frame_seen_switch[f] == 0) begin
                            frame_seen_switch[f] = (actual === switch_new(f)) ? 2 : 1;
                        end
                        expected = (frame_seen_switch[f] == 2) ? switch_new(f) : switch_old(f);
                    end
                end else begin
                    expected = payload_byte(frame_key(f), packet_start(k) + position - header_bytes);
                    unchecked = 0;
                end
                data[8 * lane +: 8] = expected;
                if (!unchecked && actual !== expected) begin
                    if (first_wrong < 0) begin
                        first_wrong = position;
                        first_expected = expected;
                        first_actual = actual;
                    end
                    wrong++;
                end
            end
        end

        if (wrong != 0 || tx_tkeep[s] !== keep || tx_tlast[s] !== last || tx_tuser[s] !== user) begin
            fail($sformatf("slice %0d frame %0d (tunnel %0d, L %0d) packet %0d of %0d beat %0d of %0d: %0d byte(s) differ%s",
                           s, f, frame_tunnel(f), frame_length(f), index, frame_packets(f), beat, last_beat + 1, wrong,
                           (first_wrong >= 0) ? $sformatf(", first at packet byte %0d: expected %02h, got %02h",
                                                          first_wrong, first_expected, first_actual) : ""));
            if (errors <= ERROR_LIMIT) begin
                $display("    expected data %064h keep %08h last %0d user %0d", data, keep, last, user);
                $display("    actual   data %064h keep %08h last %0d user %0d", tx_tdata[s], tx_tkeep[s], tx_tlast[s], tx_tuser[s]);
            end
        end

        frame_sent_beats[f]++;
        if (frame_egress_beats(f) - frame_sent_beats[f] == ADMIT_BEATS) out_admit[f] = cycle;
        if (beat == 0 && index == 0) out_first[f] = cycle;
        if (!last) begin
            board_beat[s]++;
            return;
        end

        packet_done(s, f, index);
        board_beat[s] = 0;
        board_packet[s]++;
        if (board_packet[s] == frame_packets(f)) begin
            out_last[f] = cycle;
            board_packet[s] = 0;
            board_frame[s]++;
            board_skip(s);
        end
    endtask

    // Egress held while a long frame has exactly 16 beats left: the waiting
    // first beat of the frame behind it must still be taken
    task automatic hold_at_admission(int s);
        int f;
        f = board_frame[s];
        if (!hold_probe || hold_cycles[s] != 0 || f >= board_end[s]) return;
        if (frame_kind(f) != 0 || frame_egress_beats(f) < 24) return;
        if (frame_egress_beats(f) - frame_sent_beats[f] != ADMIT_BEATS) return;
        if (!rx_tvalid[s] || !drive_busy[s] || drive_beat[s] != 0 || drive_frame[s] != f + 1) return;
        hold_frame[s] = f + 1;
        hold_taken[s] = 0;
        hold_count[s]++;
        hold_cycles[s] = HOLD_CYCLES;
        tx_tready[s] <= 0;
    endtask

    task automatic release_hold(int s);
        tx_tready[s] <= 0;
        hold_cycles[s]--;
        if (hold_cycles[s] == 0 && !hold_taken[s]) begin
            fail($sformatf("slice %0d: frame %0d not admitted in %0d cycles while frame %0d held %0d egress beats",
                           s, hold_frame[s], HOLD_CYCLES, hold_frame[s] - 1, ADMIT_BEATS));
        end
    endtask

    // Egress held once the frame ahead of that drop has two beats left,
    // which then fill the output register and the skid buffer and stop the
    // slice's beat pipeline. The drop is offered only then, and the frame
    // behind it must be taken before the egress moves again.
    task automatic hold_behind_drop(int s, int f);
        if (drop_held[s] || frame_egress_beats(f) - frame_sent_beats[f] != 2 || !held_drop(s, f + 1)) return;
        if (drive_busy[s] || drive_next[s] != f + 1) begin
            fail($sformatf("slice %0d: frame %0d still arriving with two egress beats left", s, f));
            return;
        end
        drop_held[s] = 1;
        drop_frame[s] = f + 1;
        drop_start[s] = cycle;
        tx_tready[s] <= 0;
    endtask

    task automatic keep_drop_hold(int s);
        int     dropped;
        longint waited;
        dropped = drop_frame[s];
        if (drive_ahead[s] == dropped + 1) begin
            waited = in_first[dropped + 1] - in_first[dropped];
            if (waited > drop_worst) drop_worst = waited;
            drop_count[s]++;
            drop_held[s] = 0;
            return;
        end

        tx_tready[s] <= 0;
        if (drive_ahead[s] != dropped && cycle - drop_start[s] > HOLD_CYCLES) begin
            fail($sformatf("slice %0d: dropped frame %0d not admitted in %0d cycles while frame %0d held two egress beats",
                           s, dropped, HOLD_CYCLES, dropped - 1));
            drop_held[s] = 0;
        end else if (drive_ahead[s] == dropped && cycle - in_first[dropped] >= DROP_WAIT_CYCLES) begin
            fail($sformatf("slice %0d: frame %0d not admitted in %0d cycles after the first beat of dropped frame %0d, egress held",
                           s, dropped + 1, DROP_WAIT_CYCLES, dropped));
            drop_held[s] = 0;
        end
    endtask

    // Latest edge that may take the frame behind a held frame, or -1 while
    // that depends on beats not yet taken. Behind a dropped frame it is the
    // template fetch and the admission after the drop's first beat. Behind a
    // cut it is the admission from the second edge after the cutting beat,
    // or from the frame's 16th beat from the end if that leaves later.
    function automatic longint held_bound(int ahead, output string basis);
        int     behind;
        int     dropped;
        longint first;
        longint offered;
        longint near;
        behind = frame_behind(ahead);
        dropped = behind - 1;
        if (dropped > ahead) begin
            if (in_first[dropped] == 0 || in_last[dropped] == 0) return -1;
            first = in_first[dropped] + DROP_WAIT_CYCLES;
            offered = in_last[dropped] + 1 + HOLD_CYCLES;
            basis = (first >= offered)
                ? $sformatf("%0d cycles after the first beat of dropped frame %0d at cycle %0d", DROP_WAIT_CYCLES, dropped, in_first[dropped])
                : $sformatf("%0d cycles after the tlast of dropped frame %0d at cycle %0d", HOLD_CYCLES + 1, dropped, in_last[dropped]);
            return (first >= offered) ? first : offered;
        end

        if (in_last[ahead] == 0 || (frame_egress_beats(ahead) > ADMIT_BEATS && out_admit[ahead] == 0)) return -1;
        first = in_cut[ahead] + CUT_EDGES + HOLD_CYCLES;
        offered = in_last[ahead] + 1 + HOLD_CYCLES;
        near = out_admit[ahead] + 1 + HOLD_CYCLES;
        if (first >= offered && first >= near) begin
            basis = $sformatf("%0d cycles after the edge that took beat %0d of frame %0d, where its good bytes end, at cycle %0d",
                              CUT_EDGES + HOLD_CYCLES, cut_beat(ahead), ahead, in_cut[ahead]);
            return first;
        end
        if (offered >= near) begin
            basis = $sformatf("%0d cycles after the tlast of frame %0d at cycle %0d", HOLD_CYCLES + 1, ahead, in_last[ahead]);
            return offered;
        end
        basis = $sformatf("%0d cycles after frame %0d was left with %0d egress beats at cycle %0d",
                          HOLD_CYCLES + 1, ahead, ADMIT_BEATS, out_admit[ahead]);
        return near;
    endfunction

    // Egress held once the frame ahead has its hold count of beats left,
    // until the frame behind it is taken
    task automatic hold_ahead(int s, int f);
        if (held_frame[s] != f || held_on[s] || drive_ahead[s] == frame_behind(f)) return;
        if (frame_egress_beats(f) - frame_sent_beats[f] != frame_hold(f)) return;
        held_on[s] = 1;
        held_since[s] = cycle;
        tx_tready[s] <= 0;
    endtask

    task automatic keep_held(int s);
        int     ahead;
        int     behind;
        longint bound;
        string  basis;
        ahead = held_frame[s];
        behind = frame_behind(ahead);
        if (drive_ahead[s] == behind) begin
            held_on[s] = 0;
            return;
        end

        tx_tready[s] <= 0;
        bound = held_bound(ahead, basis);
        if (bound >= 0 && cycle >= bound) begin
            fail($sformatf("slice %0d: frame %0d not taken by cycle %0d (%0d from the first beat of frame %0d), %s, egress held since cycle %0d with %0d beats of frame %0d left",
                           s, behind, bound, bound - in_first[ahead], ahead, basis, held_since[s], frame_hold(ahead), ahead));
            held_on[s] = 0;
        end
    endtask

    task automatic receive_slice(int s);
        bit taken;
        int f;
        taken = tx_tvalid[s] && tx_tready[s];
        tx_tready[s] <= core_rst_n && !stall_hold[s] && ($urandom_range(0, 99) >= stall_percent);
        if (hold_cycles[s] > 0) release_hold(s);
        if (drop_held[s]) keep_drop_hold(s);
        if (held_on[s]) keep_held(s);

        // The MAC's transmit side is reset with the core and drops a partial packet
        if (!core_rst_n) begin
            hold_cycles[s] = 0;
            drop_held[s] = 0;
            held_on[s] = 0;
            board_beat[s] = 0;
            board_packet[s] = 0;
            board_frame[s] = board_end[s];
            return;
        end

        if (checks_on && quiet[s] && tx_tvalid[s]) begin
            fail($sformatf("slice %0d: tx_tvalid high after a core reset with no frame sent", s));
        end
        if (!taken) return;

        if (egress_beats[s] == 0) egress_first[s] = cycle;
        if (egress_beats[s] == 1) egress_second[s] = cycle;
        egress_last[s] = cycle;
        egress_beats[s]++;
        egress_bytes[s] += $countones(tx_tkeep[s]);

        if (board_frame[s] >= board_end[s]) begin
            fail($sformatf("slice %0d: unexpected egress beat, data %064h keep %08h last %0d",
                           s, tx_tdata[s], tx_tkeep[s], tx_tlast[s]));
            return;
        end
        f = board_frame[s];
        check_beat(s);
        hold_at_admission(s);
        hold_behind_drop(s, f);
        hold_ahead(s, f);
    endtask

    task automatic check_slice_ports(int s);
        if (!checks_on) return;
        if (!core_rst_n && rx_tvalid[s] && rx_tready[s]) begin
            fail($sformatf("slice %0d: ingress handshake while core_rst_n is low", s));
        end else if (!core_rst_n && rx_tready[s]) begin
            fail($sformatf("slice %0d: rx_tready high while core_rst_n is low", s));
        end
        if ($isunknown(rx_tready[s]) || $isunknown(tx_tvalid[s])) begin
            fail($sformatf("slice %0d: rx_tready or tx_tvalid unknown", s));
        end
        if (tx_tvalid[s] && ($isunknown(tx_tkeep[s]) || $isunknown(tx_tlast[s]) || $isunknown(tx_tuser[s]))) begin
            fail($sformatf("slice %0d: egress control unknown on a valid beat", s));
        end
    endtask

    always @(posedge core_clk) begin
        for (int s = 0; s < 4; s++) begin
            check_slice_ports(s);
            drive_slice(s);
            receive_slice(s);
        end
        cycle = cycle + 1;
    end

    always @(negedge apb_rst_n) apb_reset_fall = $realtime;

    // PRDATA and PSLVERR change only in the time step of a rising apb_clk edge
    always @(apb_prdata or apb_pslverr) begin
        if (checks_on && $realtime != apb_rise_time && $realtime != apb_change_seen) begin
            apb_change_seen = $realtime;
            fail($sformatf("apb_prdata or apb_pslverr changed %0d ps after the apb_clk edge at %0t, PRDATA %08h, PSLVERR %0b, core_rst_n %0b",
                           longint'(($realtime - apb_rise_time) * 1000.0), apb_rise_time, apb_prdata, apb_pslverr, core_rst_n));
        end
    end

    always @(posedge apb_clk) begin
        if (checks_on) begin
            if (!apb_rst_n && apb_pready) fail($sformatf("apb_pready high while apb_rst_n is low (since %0t)", apb_reset_fall));
            if (apb_rst_n && $isunknown({apb_pready, apb_pslverr, irq})) fail("APB outputs or irq unknown");
        end
    end

    // ------------------------------------------------------------------------
    // APB4 master
    // ------------------------------------------------------------------------

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output bit error,
                              output bit interrupted);
        int waits;
        waits = 0;
        interrupted = 0;
        apb_start_cycle = cycle;
        apb_psel    <= 1;
        apb_penable <= 0;
        apb_pwrite  <= write;
        apb_paddr   <= address;
        apb_pwdata  <= write ? wdata : 32'($urandom);
        apb_pstrb   <= write ? strobe : 4'h0;
        apb_pprot   <= 3'($urandom);
        @(posedge apb_clk);
        apb_penable <= 1;
        forever begin
            @(posedge apb_clk);
            if (!apb_rst_n) begin
                interrupted = 1;
                break;
            end
            if (apb_pready === 1'b1) break;
            waits++;
            if (waits > APB_WAIT_LIMIT) begin
                fail($sformatf("APB %s of %03h: no PREADY in %0d cycles", write ? "write" : "read", address, waits));
                finish_run();
            end
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_done_cycle = cycle;
        apb_psel    <= 0;
        apb_penable <= 0;
        apb_wait_last = waits;
        if (!interrupted && (write || error) && rdata !== 0) begin
            fail($sformatf("APB %s of %03h: PRDATA %08h is not zero", write ? "write" : "error", address, rdata));
        end
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF);
        logic [31:0] rdata;
        bit          error;
        bit          interrupted;
        apb_access(1, address, value, strobe, rdata, error, interrupted);
        if (error) fail($sformatf("APB write of %08h to %03h: unexpected PSLVERR", value, address));
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] value);
        bit error;
        bit interrupted;
        apb_access(0, address, 0, 0, value, error, interrupted);
        if (error) fail($sformatf("APB read of %03h: unexpected PSLVERR", address));
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] actual;
        reg_read(address, actual);
        if ((actual & mask) !== (value & mask)) begin
            fail($sformatf("register %03h: read %08h, expected %08h (mask %08h)", address, actual, value, mask));
        end
    endtask

    task automatic reg_error(bit write, logic [11:0] address, logic [31:0] value = 32'hFFFF_FFFF);
        logic [31:0] rdata;
        bit          error;
        bit          interrupted;
        apb_access(write, address, value, 4'hF, rdata, error, interrupted);
        if (!error) fail($sformatf("APB %s of %03h: PSLVERR expected", write ? "write" : "read", address));
        if (rdata !== 0) fail($sformatf("APB %s of %03h: PRDATA %08h on an error", write ? "write" : "read", address, rdata));
    endtask

    // Both outcomes are allowed, but an error must carry no data and a served read the right data
    task automatic read_id_either(string when);
        logic [31:0] rdata;
        bit          error;
        bit          interrupted;
        apb_access(0, REG_ID, 0, 0, rdata, error, interrupted);
        if (error ? rdata !== 0 : rdata !== ID_VALUE) begin
            fail($sformatf("%s: PSLVERR %0b with PRDATA %08h", when, error, rdata));
        end
    endtask

    // ------------------------------------------------------------------------
    // Templates, counters and statistics
    // ------------------------------------------------------------------------

    task automatic commit_template(int record);
        int address;
        address = template_base + TEMPLATE_WORDS * record;
        for (int w = 0; w < 16; w++) reg_write(REG_TPL_STAGE + 12'(4 * w), cases[address + 1 + w]);
        reg_write(REG_TPL_CMD, 32'(bits(cases[address], 0, 8)));
    endtask

    task automatic load_and_compare(int record);
        int address;
        address = template_base + TEMPLATE_WORDS * record;
        reg_write(REG_TPL_CMD, TPL_CMD_LOAD | 32'(bits(cases[address], 0, 8)));
        for (int w = 0; w < 16; w++) reg_expect(REG_TPL_STAGE + 12'(4 * w), cases[address + 1 + w]);
    endtask

    task automatic write_counter(int tunnel, logic [31:0] value);
        reg_write(REG_CNT_SEL, 32'(tunnel));
        reg_write(REG_CNT_VALUE, value);
    endtask

    task automatic read_counter(int tunnel, output logic [31:0] value);
        reg_write(REG_CNT_SEL, 32'(tunnel));
        reg_read(REG_CNT_VALUE, value);
    endtask

    task automatic clear_expectations();
        for (int s = 0; s < 4; s++) begin
            expect_frames[s] = 0;
            expect_fragments[s] = 0;
            expect_drops[s] = 0;
            expect_aborts[s] = 0;
        end
        expect_irq = 0;
    endtask

    task automatic check_stats(string when);
        logic [31:0] value;
        logic [11:0] base;
        for (int s = 0; s < 4; s++) begin
            base = 12'(16 * s);
            reg_read(REG_FRAMES + base, value);
            if (value != 32'(expect_frames[s])) fail($sformatf("%s: FRAMES_%0d is %0d, expected %0d", when, s, value, expect_frames[s]));
            reg_read(REG_FRAGMENTS + base, value);
            if (value != 32'(expect_fragments[s])) fail($sformatf("%s: FRAGMENTS_%0d is %0d, expected %0d", when, s, value, expect_fragments[s]));
            reg_read(REG_DROPS + base, value);
            if (value != 32'(expect_drops[s])) fail($sformatf("%s: DROPS_%0d is %0d, expected %0d", when, s, value, expect_drops[s]));
            reg_read(REG_ABORTS + base, value);
            if (value != 32'(expect_aborts[s])) fail($sformatf("%s: ABORTS_%0d is %0d, expected %0d", when, s, value, expect_aborts[s]));
        end
        reg_read(REG_IRQ_STATUS, value);
        if (value != {24'h0, expect_irq}) fail($sformatf("%s: IRQ_STATUS is %08h, expected %02h", when, value, expect_irq));
    endtask

    task automatic check_reset_values(string when);
        clear_expectations();
        reg_expect(REG_ID, ID_VALUE);
        reg_expect(REG_IRQ_ENABLE, 0, 32'hFF);
        reg_expect(REG_TPL_CMD, 0, 32'h1FF);
        reg_expect(REG_CNT_SEL, 0, 32'hFF);
        check_stats(when);
    endtask

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    task automatic phase_counters(int p);
        int first;
        first = int'(phase_word(p, 3));
        for (int c = first; c < first + int'(phase_word(p, 4)); c++) begin
            if ((counter_word(c, 1) & COUNTER_WRITE) != 0) write_counter(int'(counter_word(c, 0)), counter_word(c, 2));
        end
    endtask

    task automatic phase_commits(int p);
        int first;
        first = int'(phase_word(p, 1));
        for (int r = first; r < first + int'(phase_word(p, 2)); r++) commit_template(r);
    endtask

    task automatic phase_program(int p);
        phase_counters(p);
        phase_commits(p);
    endtask

    // Frames of slice s are released up to stop; the scoreboard expects the same range
    task automatic phase_start(int p, bit [3:0] mask, bit serial = 0);
        @(negedge core_clk);
        gap_percent = phase_gap(p);
        stall_percent = phase_stall(p);
        for (int g = int'(phase_word(p, 13)); g < int'(phase_word(p, 13) + phase_word(p, 14)); g++) group_seen[g] = 0;
        for (int s = 0; s < 4; s++) begin
            if (!mask[s]) continue;
            quiet[s] = 0;
            stall_hold[s] = 0;
            egress_beats[s] = 0;
            egress_bytes[s] = 0;
            board_frame[s] = phase_first(p, s);
            board_packet[s] = 0;
            board_beat[s] = 0;
            board_end[s] = serial ? phase_first(p, s) : phase_first(p, s) + phase_count(p, s);
            board_skip(s);
            drive_next[s] = phase_first(p, s);
            drive_stop[s] = board_end[s];
        end
    endtask

    function automatic bit slice_idle(int s);
        return drive_next[s] >= drive_stop[s] && !drive_busy[s] && board_frame[s] >= board_end[s];
    endfunction

    task automatic wait_idle(bit [3:0] mask, int limit, string what);
        int waited;
        waited = 0;
        forever begin
            bit idle;
            idle = 1;
            for (int s = 0; s < 4; s++) if (mask[s] && !slice_idle(s)) idle = 0;
            if (idle) break;
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                for (int s = 0; s < 4; s++) begin
                    if (mask[s] && !slice_idle(s)) begin
                        fail($sformatf("%s: slice %0d stuck after %0d cycles, frame %0d beat %0d sent, frame %0d packet %0d beat %0d expected",
                                       what, s, waited, drive_frame[s], drive_beat[s], board_frame[s], board_packet[s], board_beat[s]));
                    end
                end
                finish_run();
            end
        end
    endtask

    function automatic int phase_limit(int p);
        int beats;
        int stall;
        beats = 0;
        for (int s = 0; s < 4; s++) begin
            for (int f = phase_first(p, s); f < phase_first(p, s) + phase_count(p, s); f++) begin
                beats += frame_beats(f);
                for (int k = frame_first_packet(f); k < frame_first_packet(f) + frame_packets(f); k++) beats += packet_beats(f, k);
            end
        end
        stall = phase_stall(p);
        return 2000 + beats * 2 * 100 / (100 - stall);
    endfunction

    task automatic phase_serial_run(int p);
        int most;
        most = 0;
        for (int s = 0; s < 4; s++) if (phase_count(p, s) > most) most = phase_count(p, s);
        for (int i = 0; i < most; i++) begin
            for (int s = 0; s < 4; s++) begin
                if (i >= phase_count(p, s)) continue;
                repeat (6 + $urandom_range(0, 13)) @(posedge core_clk);
                @(negedge core_clk);
                board_end[s] = phase_first(p, s) + i + 1;
                drive_stop[s] = board_end[s];
                board_skip(s);
                wait_idle(4'(1 << s), 4000, $sformatf("serial frame %0d", phase_first(p, s) + i));
            end
        end
    endtask

    task automatic phase_finish(int p, string when);
        int          first;
        logic [31:0] value;

        repeat (DRAIN_CYCLES) @(posedge core_clk);

        for (int g = int'(phase_word(p, 13)); g < int'(phase_word(p, 13) + phase_word(p, 14)); g++) begin
            if (group_ordered(g)) continue;
            for (int i = 0; i < int'(group_word(g, 1)); i++) begin
                if (!group_seen[g][i]) begin
                    fail($sformatf("%s: identification %08h of group %0d never seen", when, group_word(g, 0) + 32'(i), g));
                end
            end
        end

        for (int s = 0; s < 4; s++) begin
            for (int f = phase_first(p, s); f < phase_first(p, s) + phase_count(p, s); f++) begin
                case (frame_kind(f))
                    KIND_DROPPED: begin
                        expect_drops[s]++;
                        expect_irq[s] = 1;
                    end
                    KIND_ABORTED: begin
                        expect_aborts[s]++;
                        expect_frames[s]++;
                        expect_irq[4 + s] = 1;
                    end
                    default: expect_frames[s]++;
                endcase
                expect_fragments[s] += longint'(frame_packets(f));
            end
        end
        check_stats(when);

        first = int'(phase_word(p, 3));
        for (int c = first; c < first + int'(phase_word(p, 4)); c++) begin
            if ((counter_word(c, 1) & COUNTER_CHECK) == 0) continue;
            read_counter(int'(counter_word(c, 0)), value);
            if (value !== counter_word(c, 3)) begin
                fail($sformatf("%s: counter of tunnel %0d is %08h, expected %08h", when, counter_word(c, 0), value, counter_word(c, 3)));
            end
        end
    endtask

    task automatic run_phase(int p, string when);
        phase_program(p);
        if (phase_serial(p)) begin
            phase_start(p, 4'hF, 1);
            phase_serial_run(p);
        end else begin
            phase_start(p, 4'hF);
            wait_idle(4'hF, phase_limit(p), when);
        end
        phase_finish(p, when);
        $display("ipf_tb: %s done at %0t, cycle %0d", when, $time, cycle);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic quiet_after_reset();
        repeat (QUIET_AFTER) @(posedge core_clk);
        for (int s = 0; s < 4; s++) quiet[s] = 1;
    endtask

    // Resets change at least 40 ps away from every clock edge, so the bench's checks never race them
    function automatic bit near_edge(longint time_ps);
        longint core_ps;
        longint apb_ps;
        core_ps = time_ps % core_total_ps;
        apb_ps = (time_ps - longint'(apb_phase_ns * 1000.0)) % 5000;
        if (apb_ps < 0) apb_ps += 5000;
        return core_ps < 40 || core_total_ps - core_ps < 40 || (core_ps > core_low_ps - 40 && core_ps < core_low_ps + 40)
            || apb_ps < 40 || apb_ps > 4960;
    endfunction

    task automatic async_moment();
        while (near_edge(longint'($realtime / 1ps))) #(37ps);
    endtask

    task automatic core_reset_pulse();
        for (int s = 0; s < 4; s++) drive_hold[s] = $urandom_range(0, 3);
        async_moment();
        core_rst_n = 0;
        fork
            quiet_after_reset();
        join_none
        #(RESET_NS * 1ns);
        core_rst_n = 1;
        clear_expectations();
    endtask

    task automatic both_reset_pulse();
        for (int s = 0; s < 4; s++) drive_hold[s] = $urandom_range(0, 3);
        async_moment();
        core_rst_n = 0;
        apb_rst_n = 0;
        apb_psel = 0;
        apb_penable = 0;
        fork
            quiet_after_reset();
        join_none
        #(RESET_NS * 1ns);
        core_rst_n = 1;
        apb_rst_n = 1;
        clear_expectations();
    endtask

    // Let the APB side see the core leave reset before the next access
    task automatic settle_after_reset();
        repeat (6) @(posedge apb_clk);
        repeat (8) @(posedge core_clk);
    endtask

    task automatic random_offset();
        @(posedge core_clk);
        #($urandom_range(50, 850) * 1ps);
    endtask

    task automatic wait_egress(bit [3:0] mask, int beats, int limit);
        int waited;
        waited = 0;
        forever begin
            bit ready;
            ready = 1;
            for (int s = 0; s < 4; s++) if (mask[s] && egress_beats[s] < longint'(beats)) ready = 0;
            if (ready) break;
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("no egress on every slice after %0d cycles", waited));
                finish_run();
            end
        end
    endtask

    // Egress held low in mid-packet while the core is reset
    task automatic stalled_reset(int p);
        phase_program(p);
        phase_start(p, 4'hF);
        wait_egress(4'hF, 3, 4000);
        @(negedge core_clk);
        for (int s = 0; s < 4; s++) stall_hold[s] = 1;
        repeat (60) @(posedge core_clk);
        for (int s = 0; s < 4; s++) begin
            if (!tx_tvalid[s]) fail($sformatf("stalled reset: slice %0d holds no egress beat before the reset", s));
        end
        random_offset();
        core_reset_pulse();
        repeat (10) @(posedge core_clk);
        for (int s = 0; s < 4; s++) begin
            if (tx_tvalid[s]) fail($sformatf("stalled reset: slice %0d tx_tvalid high after the reset", s));
        end
        @(negedge core_clk);
        for (int s = 0; s < 4; s++) stall_hold[s] = 0;
        settle_after_reset();
        repeat (100) @(posedge core_clk);
        check_reset_values("after the stalled reset");
        $display("ipf_tb: stalled reset done at %0t, cycle %0d", $time, cycle);
    endtask

    // ------------------------------------------------------------------------
    // Interrupt checks
    // ------------------------------------------------------------------------

    task automatic expect_irq_level(bit level, string when);
        repeat (IRQ_CYCLES) @(posedge apb_clk);
        if (irq !== level) fail($sformatf("%s: irq is %0b, expected %0b", when, irq, level));
    endtask

    task automatic check_interrupts();
        logic [7:0] status;
        status = expect_irq;
        reg_expect(REG_IRQ_STATUS, {24'h0, status});
        reg_write(REG_IRQ_ENABLE, 0);
        expect_irq_level(0, "all disabled");

        for (int b = 0; b < 8; b++) begin
            reg_write(REG_IRQ_ENABLE, 32'(1 << b));
            expect_irq_level(status[b], $sformatf("IRQ_ENABLE bit %0d alone", b));
        end

        reg_write(REG_IRQ_ENABLE, 32'hFF);
        reg_write(REG_IRQ_STATUS, 0);
        reg_expect(REG_IRQ_STATUS, {24'h0, status});
        reg_write(REG_IRQ_STATUS, 32'h0F);
        status &= 8'hF0;
        expect_irq = status;
        reg_expect(REG_IRQ_STATUS, {24'h0, status});
        reg_write(REG_IRQ_ENABLE, 32'h0F);
        expect_irq_level(0, "enabled bits cleared");
        reg_write(REG_IRQ_ENABLE, 32'hF0);
        expect_irq_level(status != 0, "abort bits enabled");
        reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
        expect_irq = 0;
        reg_expect(REG_IRQ_STATUS, 0);
        expect_irq_level(0, "all cleared");
        reg_write(REG_IRQ_ENABLE, 0);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic background_apb(int p);
        int          first;
        int          count;
        int          done;
        int          counter_first;
        int          counters;
        int          c;
        logic [31:0] value;

        first = background_first(p);
        count = background_count(p);
        counter_first = int'(phase_word(p, 3));
        counters = int'(phase_word(p, 4));
        done = 0;
        while (!traffic_done) begin
            if (done < count) begin
                commit_template(first + done);
                done++;
            end else if (counters != 0) begin
                c = counter_first + $urandom_range(0, counters - 1);
                read_counter(int'(counter_word(c, 0)), value);
                if (value - counter_word(c, 2) > counter_word(c, 3) - counter_word(c, 2)) begin
                    fail($sformatf("counter of tunnel %0d read %08h under traffic, outside %08h to %08h",
                                   counter_word(c, 0), value, counter_word(c, 2), counter_word(c, 3)));
                end
            end else begin
                @(posedge apb_clk);
            end
        end
        while (done < count) begin
            commit_template(first + done);
            done++;
        end
    endtask

    task automatic test_workload();
        int  worst;
        int  worst_slice;
        longint span;
        int  permille;

        phase_program(0);
        phase_start(0, 4'hF);
        traffic_done = 0;
        fork
            begin
                wait_idle(4'hF, phase_limit(0), "workload");
                traffic_done = 1;
            end
            background_apb(0);
        join

        worst = 1000;
        worst_slice = 0;
        for (int s = 0; s < 4; s++) begin
            span = egress_last[s] - egress_first[s] + 1;
            permille = int'(egress_beats[s] * 1000 / span);
            $display("ipf_tb: slice %0d sent %0d beats and %0d bytes in %0d cycles, %0d per 1000 cycles, %0.2f bytes per cycle",
                     s, egress_beats[s], egress_bytes[s], span, permille, real'(egress_bytes[s]) / real'(span));
            if (permille < worst) begin
                worst = permille;
                worst_slice = s;
            end
        end
        span = egress_last[worst_slice] - egress_first[worst_slice] + 1;
        $display("FIGURE egress_beat_permille %0d", worst);
        $display("FIGURE egress_bytes_per_cycle %0.2f", real'(egress_bytes[worst_slice]) / real'(span));

        phase_finish(0, "workload");
        for (int r = 0; r < background_count(0); r++) load_and_compare(background_first(0) + r);
    endtask

    task automatic test_latency();
        longint worst;
        longint latency;
        run_phase(0, "latency");
        worst = 0;
        for (int s = 0; s < 4; s++) begin
            for (int f = phase_first(0, s); f < phase_first(0, s) + phase_count(0, s); f++) begin
                if (frame_packets(f) == 0) continue;
                latency = out_first[f] - in_first[f];
                $display("ipf_tb: slice %0d frame %0d (L %0d, header %0d bytes): first beat after %0d cycles",
                         s, f, frame_length(f), frame_header_bytes(f), latency);
                if (latency > worst) worst = latency;

                // Alone in the block, a request never meets a write-back cycle
                if (latency > LATENCY_CYCLES) begin
                    fail($sformatf("slice %0d frame %0d: first beat after %0d cycles, over the budget of %0d",
                                   s, f, latency, LATENCY_CYCLES));
                end
            end
        end
        $display("FIGURE first_beat_latency_cycles %0d", worst);
    endtask

    // Back to back with egress ready, a beat leaves every cycle. The count starts at the
    // second beat, because an idle slice sends its first beat before it loads the frame.
    function automatic void check_sustained(int s, string what);
        longint span;
        span = egress_last[s] - egress_second[s] + 1;
        $display("ipf_tb: %s: slice %0d sent %0d beats in %0d cycles", what, s, egress_beats[s], egress_last[s] - egress_first[s] + 1);
        if (egress_beats[s] - 1 != span) begin
            fail($sformatf("%s: slice %0d sent %0d egress beats in the %0d cycles after its first", what, s, egress_beats[s] - 1, span));
        end
    endfunction

    task automatic test_jumbo();
        longint worst;
        longint span;
        run_phase(0, "jumbo");
        worst = 0;
        for (int s = 0; s < 4; s++) begin
            for (int f = phase_first(0, s); f < phase_first(0, s) + phase_count(0, s); f++) begin
                span = out_last[f] - in_first[f];
                $display("ipf_tb: slice %0d frame %0d (header %0d bytes, %0d packets): %0d cycles",
                         s, f, frame_header_bytes(f), frame_packets(f), span);
                if (span > worst) worst = span;
                if (span > JUMBO_CYCLES) begin
                    fail($sformatf("slice %0d frame %0d: last beat %0d cycles after the first, over %0d", s, f, span, JUMBO_CYCLES));
                end
            end

            check_sustained(s, "jumbo train");
        end
        $display("FIGURE jumbo_cycles %0d", worst);

        // Each slice's train while the others and counter reads keep the arbiter busy
        for (int train = 0; train < 4; train++) begin
            phase_program(1 + train);
            phase_start(1 + train, 4'hF);
            traffic_done = 0;
            fork
                begin
                    wait_idle(4'hF, phase_limit(1 + train), "busy arbiter");
                    traffic_done = 1;
                end
                background_apb(1 + train);
            join
            check_sustained(train, "train beside a busy arbiter");
            phase_finish(1 + train, "busy arbiter");
        end
    endtask

    task automatic test_boundaries();
        run_phase(0, "residues and fit test");
        run_phase(1, "store full");
        run_phase(2, "shared tunnel");
    endtask

    // Each frame with a hold count starts a group that runs up to the next
    // such frame. Groups are released one at a time from an idle slice.
    task automatic run_held(int p, string when);
        int     first;
        int     next;
        int     stop;
        int     behind;
        int     cases_held;
        longint bound;
        longint start;
        string  basis;

        phase_program(p);
        phase_start(p, 4'hF, 1);
        cases_held = 0;
        for (int s = 0; s < 4; s++) begin
            first = phase_first(p, s);
            stop = first + phase_count(p, s);
            while (first < stop) begin
                next = first + 1;
                while (next < stop && frame_hold(next) == 0) next++;
                @(negedge core_clk);
                held_frame[s] = (frame_hold(first) != 0) ? first : -1;
                held_since[s] = 0;
                board_end[s] = next;
                drive_stop[s] = next;
                board_skip(s);
                wait_idle(4'(1 << s), phase_limit(p), $sformatf("%s, frame %0d", when, first));

                if (held_frame[s] >= 0) begin
                    behind = frame_behind(first);
                    bound = held_bound(first, basis);
                    start = in_first[first];
                    if (held_since[s] != 0) cases_held++;
                    $display("ipf_tb: slice %0d frame %0d: %s, frame %0d taken at cycle %0d, bound %0d (cycles from the first beat of frame %0d)",
                             s, first, (held_since[s] != 0) ? $sformatf("egress held at %0d beats left from cycle %0d", frame_hold(first), held_since[s] - start)
                                                            : "frame behind taken before the hold",
                             behind, in_first[behind] - start, bound - start, first);
                end
                held_frame[s] = -1;
                repeat (SETTLE_CYCLES) @(posedge core_clk);
                first = next;
            end
        end
        phase_finish(p, when);
        $display("ipf_tb: %s done at %0t, cycle %0d, %0d groups held", when, $time, cycle, cases_held);
    endtask

    task automatic test_errors();
        int expected;
        int held;
        run_phase(0, "errors");
        run_phase(1, "early ends back to back");

        // Dropped frames that end early, offered behind a held egress
        expected = 0;
        for (int s = 0; s < 4; s++) begin
            for (int f = phase_first(2, s) + 1; f < phase_first(2, s) + phase_count(2, s) - 1; f++) begin
                if (early_drop(f) && between_senders(f)) expected++;
            end
        end
        drop_probe = 1;
        run_phase(2, "dropped frames behind a held egress");
        drop_probe = 0;
        held = drop_count[0] + drop_count[1] + drop_count[2] + drop_count[3];
        $display("ipf_tb: egress held behind %0d, %0d, %0d and %0d dropped frames on slices 0 to 3, frame behind taken at most %0d cycles after the drop's first beat",
                 drop_count[0], drop_count[1], drop_count[2], drop_count[3], drop_worst);
        if (expected == 0 || held != expected) fail($sformatf("egress held behind %0d dropped frames, expected %0d", held, expected));

        // Egress held ahead of a drop or a cut
        run_held(3, "frames behind a drop, egress held");
        run_held(4, "frames behind a cut, egress held");
        check_interrupts();
    endtask

    task automatic test_stalls();
        hold_probe = 1;
        run_phase(0, "random stalls");
        hold_probe = 0;
        stalled_reset(1);
        hold_probe = 1;
        run_phase(2, "after the stalled reset");
        hold_probe = 0;
        $display("ipf_tb: egress held at the admission point %0d, %0d, %0d and %0d times on slices 0 to 3",
                 hold_count[0], hold_count[1], hold_count[2], hold_count[3]);
    endtask

    task automatic test_mixed();
        run_phase(0, "mixed");
    endtask

    function automatic int unused_tunnel(int skip);
        for (int t = 255; t >= 0; t--) begin
            if (!tunnel_used[t]) begin
                if (skip == 0) return t;
                skip--;
            end
        end
        return 0;
    endfunction

    task automatic register_checks();
        logic [31:0] value;
        logic [31:0] pattern;
        logic [31:0] merged;
        logic [3:0]  strobe;
        logic [11:0] unmapped [10];
        logic [31:0] patterns [4];
        int          spare;

        // Reset values
        check_reset_values("after power-up");

        // Read-write registers
        patterns = '{32'hA5, 32'h5A, 32'hFF, 32'h00};
        foreach (patterns[i]) begin
            reg_write(REG_IRQ_ENABLE, patterns[i]);
            reg_expect(REG_IRQ_ENABLE, patterns[i], 32'hFF);
            reg_write(REG_CNT_SEL, ~patterns[i]);
            reg_expect(REG_CNT_SEL, ~patterns[i], 32'hFF);
        end
        reg_write(REG_IRQ_ENABLE, 32'hFF);
        expect_irq_level(0, "no status bits");
        reg_write(REG_IRQ_ENABLE, 0);

        // Strobes on the staging buffer and the read-write registers
        for (int w = 0; w < 16; w++) begin
            pattern = $urandom;
            reg_write(REG_TPL_STAGE + 12'(4 * w), pattern);
            reg_expect(REG_TPL_STAGE + 12'(4 * w), pattern);
            value = $urandom;
            strobe = 4'(w);
            for (int b = 0; b < 4; b++) merged[8 * b +: 8] = strobe[b] ? value[8 * b +: 8] : pattern[8 * b +: 8];
            reg_write(REG_TPL_STAGE + 12'(4 * w), value, strobe);
            reg_expect(REG_TPL_STAGE + 12'(4 * w), merged);
        end
        reg_write(REG_IRQ_ENABLE, 32'h5A);
        reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFA5, 4'b1110);
        reg_expect(REG_IRQ_ENABLE, 32'h5A, 32'hFF);
        reg_write(REG_CNT_SEL, 32'h33);
        reg_write(REG_CNT_SEL, 32'hCC, 4'b0000);
        reg_expect(REG_CNT_SEL, 32'h33, 32'hFF);
        reg_write(REG_IRQ_ENABLE, 0);

        // Commit and load round trip on spare tunnels
        spare = unused_tunnel(0);
        for (int w = 0; w < 16; w++) reg_write(REG_TPL_STAGE + 12'(4 * w), 32'h0101_0101 * w);
        reg_write(REG_TPL_CMD, 32'(spare));
        reg_expect(REG_TPL_CMD, 32'(spare), 32'h1FF);
        for (int w = 0; w < 16; w++) reg_write(REG_TPL_STAGE + 12'(4 * w), ~(32'h0101_0101 * w));
        reg_write(REG_TPL_CMD, 32'(unused_tunnel(1)));
        reg_write(REG_TPL_CMD, 32'(spare), 4'b0000);
        reg_expect(REG_TPL_CMD, 32'(unused_tunnel(1)), 32'h1FF);
        reg_write(REG_TPL_CMD, TPL_CMD_LOAD | 32'(spare));
        reg_expect(REG_TPL_CMD, TPL_CMD_LOAD | 32'(spare), 32'h1FF);
        for (int w = 0; w < 16; w++) reg_expect(REG_TPL_STAGE + 12'(4 * w), 32'h0101_0101 * w);
        reg_write(REG_TPL_CMD, TPL_CMD_LOAD | 32'(unused_tunnel(1)));
        for (int w = 0; w < 16; w++) reg_expect(REG_TPL_STAGE + 12'(4 * w), ~(32'h0101_0101 * w));

        // Counters replace, never merge
        for (int i = 0; i < 4; i++) begin
            pattern = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0000_0000 : $urandom;
            write_counter(unused_tunnel(i), pattern);
        end
        for (int i = 0; i < 4; i++) begin
            read_counter(unused_tunnel(i), value);
            pattern = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0000_0000 : value;
            if (value !== pattern) fail($sformatf("counter of spare tunnel %0d read %08h", unused_tunnel(i), value));
        end
        write_counter(unused_tunnel(0), 32'h0000_0001);
        read_counter(unused_tunnel(0), value);
        if (value !== 32'h1) fail($sformatf("counter rewrite from FFFFFFFF to 1 read %08h", value));

        // Read-only and unmapped addresses
        reg_error(1, REG_ID);
        reg_error(1, REG_FRAMES);
        reg_error(1, REG_FRAGMENTS + 12'h10);
        reg_error(1, REG_DROPS + 12'h20);
        reg_error(1, REG_ABORTS + 12'h30);
        reg_expect(REG_ID, ID_VALUE);
        reg_write(REG_IRQ_ENABLE, 32'h96);
        unmapped = '{12'h004, 12'h01C, 12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h140, 12'h800, 12'hFFC, 12'h042};
        foreach (unmapped[i]) begin
            reg_error(0, unmapped[i]);
            reg_error(1, unmapped[i]);
        end
        reg_expect(REG_IRQ_ENABLE, 32'h96, 32'hFF);
        reg_expect(REG_TPL_CMD, TPL_CMD_LOAD | 32'(unused_tunnel(1)), 32'h1FF);
        reg_expect(REG_CNT_SEL, 32'(unused_tunnel(0)), 32'hFF);
        reg_write(REG_IRQ_ENABLE, 0);
        check_stats("after the error accesses");
    endtask

    task automatic idle_counter_wait(output int worst);
        logic [31:0] value;
        worst = 0;
        for (int i = 0; i < 8; i++) begin
            reg_write(REG_CNT_SEL, 32'(unused_tunnel(i % 4)));
            reg_read(REG_CNT_VALUE, value);
            if (apb_wait_last > worst) worst = apb_wait_last;
        end
    endtask

    task automatic counter_access_under_load(int p, int idle_worst);
        int          counters;
        int          c;
        int          worst;
        int          accesses;
        int          spare;
        logic [31:0] value;
        logic [31:0] written;

        counters = int'(phase_word(p, 4));
        worst = 0;
        accesses = 0;
        while (!traffic_done) begin
            c = int'(phase_word(p, 3)) + $urandom_range(0, counters - 1);
            reg_write(REG_CNT_SEL, counter_word(c, 0));
            reg_read(REG_CNT_VALUE, value);
            if (!traffic_done) begin
                accesses++;
                if (apb_wait_last > worst) worst = apb_wait_last;
            end
            if (value - counter_word(c, 2) > counter_word(c, 3) - counter_word(c, 2)) begin
                fail($sformatf("counter of tunnel %0d read %08h under load, outside %08h to %08h",
                               counter_word(c, 0), value, counter_word(c, 2), counter_word(c, 3)));
            end

            spare = unused_tunnel($urandom_range(0, 3));
            written = $urandom;
            reg_write(REG_CNT_SEL, 32'(spare));
            reg_write(REG_CNT_VALUE, written);
            if (!traffic_done) begin
                accesses++;
                if (apb_wait_last > worst) worst = apb_wait_last;
            end
            reg_read(REG_CNT_VALUE, value);
            if (value !== written) fail($sformatf("spare counter %0d read %08h after writing %08h under load", spare, value, written));
        end
        $display("ipf_tb: %0d counter accesses under 64-byte frames, PREADY wait at most %0d cycles (idle %0d)",
                 accesses, worst, idle_worst);
        if (accesses < 8) fail($sformatf("only %0d counter accesses overlapped the traffic", accesses));
        if (worst > idle_worst + 2) fail($sformatf("counter access waited %0d apb_clk cycles under load, %0d when idle", worst, idle_worst));
    endtask

    // Frames accepted after PREADY must see the new value, frames accepted well before the access the old one
    localparam int GRANT_MARGIN = 32;

    task automatic check_switch_order(int p, int s, longint start, longint done, string what);
        bit switched;
        switched = 0;
        for (int f = phase_first(p, s); f < phase_first(p, s) + phase_count(p, s); f++) begin
            if (!frame_switch(f)) continue;
            if (frame_seen_switch[f] == 2) switched = 1;
            if (frame_seen_switch[f] == 1 && switched) fail($sformatf("%s: frame %0d reads the old line after a newer frame", what, f));
            if (frame_seen_switch[f] == 1 && in_first[f] > done) fail($sformatf("%s: frame %0d accepted after PREADY reads the old line", what, f));
            if (frame_seen_switch[f] == 2 && in_first[f] + GRANT_MARGIN < start) fail($sformatf("%s: frame %0d accepted before the commit reads the new line", what, f));
        end
        if (!switched) fail($sformatf("%s: no frame reads the new line", what));
    endtask

    task automatic check_jump_order(int p, int s, int g, longint start, longint done, int tunnel, string what);
        logic [31:0] expected;
        logic [31:0] value;
        bit          jumped;
        expected = group_word(g, 0);
        jumped = 0;
        for (int f = phase_first(p, s); f < phase_first(p, s) + phase_count(p, s); f++) begin
            if (frame_group(f) != g) continue;
            if (!jumped && frame_seen_id[f] !== expected && frame_seen_id[f] === group_word(g, 3)) begin
                jumped = 1;
                expected = group_word(g, 3);
                if (in_first[f] + GRANT_MARGIN < start) fail($sformatf("%s: frame %0d accepted before the write takes the written value", what, f));
            end
            if (frame_seen_id[f] !== expected) begin
                fail($sformatf("%s: frame %0d identification %08h, expected %08h", what, f, frame_seen_id[f], expected));
            end
            if (!jumped && in_first[f] > done) fail($sformatf("%s: frame %0d accepted after PREADY keeps the old count", what, f));
            expected++;
        end
        if (!jumped) fail($sformatf("%s: the written value never appears", what));
        read_counter(tunnel, value);
        if (value !== expected) fail($sformatf("%s: counter reads %08h at the end, expected %08h", what, value, expected));
    endtask

    task automatic requests_meet(int p);
        int          g;
        int          jump_tunnel;
        int          live;
        int          address;
        longint      commit_start;
        longint      commit_done;
        longint      write_start;
        longint      write_done;

        g = int'(phase_word(p, 13));
        live = live_first(p);
        address = template_base + TEMPLATE_WORDS * live;
        jump_tunnel = 0;
        for (int f = phase_first(p, 2); f < phase_first(p, 2) + phase_count(p, 2); f++) jump_tunnel = frame_tunnel(f);

        phase_program(p);
        for (int w = 0; w < 16; w++) reg_write(REG_TPL_STAGE + 12'(4 * w), cases[address + 1 + w]);
        reg_write(REG_CNT_SEL, 32'(jump_tunnel));
        phase_start(p, 4'hF);
        repeat (150) @(posedge core_clk);

        reg_write(REG_TPL_CMD, 32'(bits(cases[address], 0, 8)));
        commit_start = apb_start_cycle;
        commit_done = apb_done_cycle;
        reg_write(REG_CNT_VALUE, group_word(g, 3));
        write_start = apb_start_cycle;
        write_done = apb_done_cycle;
        $display("ipf_tb: commit in cycles %0d to %0d, counter write in cycles %0d to %0d", commit_start, commit_done, write_start, write_done);

        wait_idle(4'hF, phase_limit(p), "requests meet");
        check_switch_order(p, 1, commit_start, commit_done, "commit against grants of its tunnel");
        check_jump_order(p, 2, g, write_start, write_done, jump_tunnel, "counter write against grants of its tunnel");
        phase_finish(p, "requests meet");
    endtask

    task automatic test_apb();
        int idle_worst;

        register_checks();
        idle_counter_wait(idle_worst);

        // Identification wrap
        run_phase(0, "identification wrap");

        // Re-commit of slice 0's tunnel while the other slices run
        phase_counters(1);
        phase_start(1, 4'b1110);
        wait_egress(4'b1110, 4, 4000);
        phase_commits(1);
        phase_start(1, 4'b0001);
        wait_idle(4'hF, phase_limit(1), "re-commit");
        phase_finish(1, "re-commit");

        // Counter access under 64-byte frames on every slice
        phase_program(2);
        phase_start(2, 4'hF);
        traffic_done = 0;
        fork
            begin
                wait_idle(4'hF, phase_limit(2), "64-byte frames");
                traffic_done = 1;
            end
            counter_access_under_load(2, idle_worst);
        join
        phase_finish(2, "64-byte frames");
        for (int r = 0; r < background_count(2); r++) commit_template(background_first(2) + r);
        for (int r = 0; r < background_count(2); r++) load_and_compare(background_first(2) + r);

        // Commit and counter write against grants of the same tunnel
        requests_meet(3);

        // Status bits and irq
        run_phase(4, "drops and aborts");
        check_interrupts();
    endtask

    // Core reset falls in cycle k of an access, counted from its setup edge
    task automatic reset_during_access(int k, bit write, int offset_ps);
        logic [31:0] rdata;
        bit          error;
        bit          interrupted;
        realtime     fall;
        realtime     done;
        string       what;

        fork
            begin
                apb_access(write, write ? REG_IRQ_ENABLE : REG_ID, 32'h3C, 4'hF, rdata, error, interrupted);
                done = $realtime;
            end
            begin
                if (k >= 0) begin
                    @(posedge apb_clk);
                    repeat (k) @(posedge apb_clk);
                    #(offset_ps * 1ps);
                end
                async_moment();
                fall = $realtime;
                core_rst_n = 0;
                #(RESET_NS * 1ns);
                core_rst_n = 1;
            end
        join
        clear_expectations();
        what = $sformatf("core reset falling %0d cycle(s) after the setup edge of an APB %s (fall at %0t, done at %0t)",
                         k, write ? "write" : "read", fall, done);

        // An access that completes at one of the first four apb_clk edges after the fall may still be served
        if (done <= fall) begin
            if (error || (!write && rdata !== ID_VALUE)) begin
                fail($sformatf("%s: done before the reset, PSLVERR %0b, PRDATA %08h", what, error, rdata));
            end
        end else if (done > fall + 4 * APB_PERIOD_NS * 1ns) begin
            if (!error || rdata !== 0) fail($sformatf("%s: PSLVERR %0b, PRDATA %08h", what, error, rdata));
        end else if (!error && !write && rdata !== ID_VALUE) begin
            fail($sformatf("%s: served within four edges of the fall with PRDATA %08h", what, rdata));
        end else if (error && rdata !== 0) begin
            fail($sformatf("%s: PSLVERR with PRDATA %08h", what, rdata));
        end
        settle_after_reset();
        reg_expect(REG_IRQ_ENABLE, 0, 32'hFF);
    endtask

    // Frames on slice 0 that FRAMES_0 counts, sent again after every core reset
    task automatic send_counted(int p, output logic [31:0] count);
        for (int f = phase_first(p, 0); f < phase_first(p, 0) + phase_count(p, 0); f++) frame_sent_beats[f] = 0;
        phase_counters(p);
        phase_start(p, 4'b0001);
        wait_idle(4'b0001, phase_limit(p), "frames ahead of a FRAMES_0 read");
        expect_frames[0] += longint'(phase_count(p, 0));
        count = 32'(expect_frames[0]);
    endtask

    // Core reset falling before_ps ahead of the apb_clk edge that comes the
    // given number of cycles after the edge that samples PREADY. Later
    // edges are found once PREADY is high, earlier ones from the length of
    // the read before, and the read starts late enough for a fall before
    // its setup edge. A fall that would meet a core_clk edge is not made,
    // and placed is then low.
    task automatic reset_near_read_end(int p, int cycles, int before_ps, output bit placed);
        logic [31:0] expected;
        logic [31:0] rdata;
        bit          error;
        bit          interrupted;
        bit          low_at_done;
        int          reach;
        int          lead;
        int          edges;
        longint      fall_edges;
        longint      done_edges;
        realtime     setup;
        realtime     at;
        realtime     fall;
        realtime     done;
        string       what;

        send_counted(p, expected);
        reg_expect(REG_FRAMES, expected);
        reach = apb_wait_last + 1;
        lead = (reach + cycles < 1) ? 1 - reach - cycles : 0;

        @(posedge apb_clk);
        #(1ns);
        setup = apb_rise_time + (1 + lead) * APB_PERIOD_NS * 1ns;
        placed = 1;
        fall = 0;
        fall_edges = 0;
        fork
            begin
                repeat (lead) @(posedge apb_clk);
                apb_access(0, REG_FRAMES, 0, 0, rdata, error, interrupted);
                done = $realtime;
                done_edges = apb_edges;
                low_at_done = !core_rst_n;
            end
            begin
                if (cycles < 0) begin
                    at = setup + (reach + cycles) * APB_PERIOD_NS * 1ns - before_ps * 1ps;
                    if (at > $realtime) #(at - $realtime);
                    async_moment();
                end else begin
                    do begin
                        @(posedge apb_clk);
                        #(100ps);
                    end while (apb_pready !== 1'b1);
                    at = apb_rise_time + (1 + cycles) * APB_PERIOD_NS * 1ns - before_ps * 1ps;
                    #(at - $realtime);
                    placed = !near_edge(longint'($realtime / 1ps));
                end
                if (placed) begin
                    fall = $realtime;
                    fall_edges = apb_edges;
                    core_rst_n = 0;
                    #(RESET_NS * 1ns);
                    core_rst_n = 1;
                end
            end
        join

        what = placed ? $sformatf("read of FRAMES_0 done at %0t, core_rst_n falling at %0t", done, fall)
                      : $sformatf("read of FRAMES_0 done at %0t", done);
        edges = int'(done_edges - fall_edges);
        if (!placed || done < fall) begin
            if (error || rdata !== expected) fail($sformatf("%s: PSLVERR %0b, PRDATA %08h before the fall, expected %08h", what, error, rdata, expected));
        end else if (edges >= READ_RESET_EDGES && low_at_done) begin
            if (!error || rdata !== 0) begin
                fail($sformatf("%s: PSLVERR %0b, PRDATA %08h at apb_clk edge %0d after the fall, expected PSLVERR with zero data",
                               what, error, rdata, edges));
            end
        end else if (error ? rdata !== 0 : rdata !== expected) begin
            fail($sformatf("%s: PSLVERR %0b, PRDATA %08h at apb_clk edge %0d after the fall, expected %08h or PSLVERR with zero data",
                           what, error, rdata, edges, expected));
        end
        if (!placed) return;

        $display("ipf_tb: core reset %0d ps before edge %0d of a FRAMES_0 read, counted from the edge that samples PREADY: %s, PSLVERR %0b, PRDATA %08h",
                 before_ps, cycles, (done < fall) ? "done before the fall" : $sformatf("done at edge %0d after the fall", edges), error, rdata);
        clear_expectations();
        settle_after_reset();
    endtask

    // Core reset released apb_ps after an apb_clk edge and 60 to 200 ps after
    // or before a core_clk edge. Each apb_clk period moves the release against
    // core_clk by 10 ns modulo the core_clk period, so a few edges find one.
    task automatic core_reset_released_at(int apb_ps, bit after_core_edge, output int core_ps);
        longint fall_ps;
        longint rise_ps;
        int     edges;
        edges = 0;
        forever begin
            @(posedge apb_clk);
            fall_ps = longint'($realtime / 1ps) + longint'(apb_ps);
            rise_ps = fall_ps + longint'(RESET_NS * 1000.0);
            core_ps = int'((rise_ps - core_low_ps) % core_total_ps);
            if (after_core_edge ? (core_ps >= 60 && core_ps <= 200)
                                : (core_ps >= core_total_ps - 200 && core_ps <= core_total_ps - 60)) begin
                if (!near_edge(fall_ps) && !near_edge(rise_ps)) break;
            end
            edges++;
            if (edges > 200) begin
                fail($sformatf("no apb_clk edge gives a core reset release %0d ps after it and %0s a core_clk edge",
                               apb_ps, after_core_edge ? "just after" : "just before"));
                finish_run();
            end
        end
        #(apb_ps * 1ps);
        core_rst_n = 0;
        #(RESET_NS * 1ns);
        core_rst_n = 1;
        clear_expectations();
    endtask

    // A write whose setup is at the given apb_clk edge after core_rst_n rises
    task automatic access_after_core_reset(int edge_number, int apb_ps, bit after_core_edge, output bit error);
        logic [31:0] rdata;
        logic [31:0] enable;
        bit          interrupted;
        int          core_ps;
        string       what;
        core_reset_released_at(apb_ps, after_core_edge, core_ps);
        repeat (edge_number - 1) @(posedge apb_clk);
        apb_access(1, REG_IRQ_ENABLE, 32'h3C, 4'hF, rdata, error, interrupted);
        settle_after_reset();
        what = $sformatf("write with setup at edge %0d after core_rst_n rose %0d ps after apb_clk and %0d ps after core_clk",
                         edge_number, apb_ps, core_ps);
        if (edge_number <= 2 && !error) fail({what, ": no PSLVERR"});
        if (edge_number >= 4 && error) fail({what, ": PSLVERR"});

        // Every core reset clears IRQ_ENABLE, so it shows whether the write took effect
        reg_read(REG_IRQ_ENABLE, enable);
        if (enable[7:0] !== (error ? 8'h00 : 8'h3C)) begin
            fail($sformatf("%s: PSLVERR %0b, IRQ_ENABLE then reads %02h", what, error, enable[7:0]));
        end
    endtask

    // A staging write whose setup edge comes after core_rst_n falls must have
    // no effect, although its request may still reach the core side
    task automatic stage_write_in_reset();
        logic [11:0] address;
        logic [31:0] value;
        logic [31:0] actual;
        address = REG_TPL_STAGE + 12'(4 * $urandom_range(0, 15));
        value = $urandom;
        reg_write(address, value);
        async_moment();
        core_rst_n = 0;
        fork
            reg_error(1, address, ~value);
            #(RESET_NS * 1ns);
        join
        core_rst_n = 1;
        clear_expectations();
        settle_after_reset();
        reg_read(address, actual);
        if (actual !== value) begin
            fail($sformatf("staging word %03h reads %08h after a write of %08h set up during the core reset, expected %08h",
                           address, actual, ~value, value));
        end
    endtask

    // APB reset during an access, then an access in the first cycle after it
    task automatic apb_reset_during_access(bit traffic);
        logic [31:0] rdata;
        bit          error;
        bit          interrupted;
        realtime     fall;
        fork
            apb_access(1, REG_CNT_SEL, 32'(unused_tunnel(0)), 4'hF, rdata, error, interrupted);
            begin
                @(posedge apb_clk);
                #($urandom_range(500, 9000) * 1ps);
                async_moment();
                fall = $realtime;
                apb_rst_n = 0;
                apb_psel = 0;
                apb_penable = 0;
            end
        join
        if (!interrupted) fail("APB reset did not interrupt the access");
        #(fall + RESET_NS * 1ns - $realtime);
        apb_rst_n = 1;
        apb_access(0, REG_ID, 0, 0, rdata, error, interrupted);
        if (error || rdata !== ID_VALUE) begin
            fail($sformatf("first access after the APB reset%s: PSLVERR %0b, PRDATA %08h",
                           traffic ? " under traffic" : "", error, rdata));
        end
        reg_read(REG_CNT_SEL, rdata);
    endtask

    task automatic test_resets();
        int          reset_offsets [3];
        int          near_offsets [2];
        int          attempts;
        bit          placed;
        int          release_phases [20];
        int          served;
        int          measured;
        logic [31:0] rdata;
        bit          error;
        bit          interrupted;

        // Core reset alone in mid-traffic
        phase_program(0);
        reg_write(REG_IRQ_ENABLE, 32'hA5);
        phase_start(0, 4'hF);
        repeat ($urandom_range(300, 1500)) @(posedge core_clk);
        random_offset();
        fork
            core_reset_pulse();
            begin
                #(30ns);
                reg_error(0, REG_ID);
            end
        join
        settle_after_reset();
        check_reset_values("after the core reset");
        $display("ipf_tb: core reset in mid-traffic done at %0t", $time);

        // APB reset alone in mid-traffic; templates survived the core reset
        phase_counters(1);
        reg_write(REG_IRQ_ENABLE, 32'h5A);
        phase_start(1, 4'hF);
        repeat ($urandom_range(200, 1000)) @(posedge core_clk);
        apb_reset_during_access(1);
        wait_idle(4'hF, phase_limit(1), "APB reset in mid-traffic");
        phase_finish(1, "APB reset in mid-traffic");
        reg_expect(REG_IRQ_ENABLE, 32'h5A, 32'hFF);

        // Both resets together
        phase_program(2);
        phase_start(2, 4'hF);
        repeat ($urandom_range(300, 1500)) @(posedge core_clk);
        random_offset();
        both_reset_pulse();
        read_id_either("first access after both resets");
        settle_after_reset();
        check_reset_values("after both resets");
        run_phase(3, "after both resets");

        // Core reset with egress stalled
        stalled_reset(4);
        run_phase(5, "after the stalled reset");

        // Core reset in each cycle of an APB access, early, midway and late in the cycle
        reset_offsets = '{700, 5000, 9300};
        apb_access(0, REG_ID, 0, 0, rdata, error, interrupted);
        measured = apb_wait_last + 2;
        for (int k = -1; k <= measured; k++) begin
            foreach (reset_offsets[i]) begin
                reset_during_access(k, 0, reset_offsets[i]);
                reset_during_access(k, 1, reset_offsets[i]);
                if (k < 0) break;
            end
        end
        $display("ipf_tb: core reset in each of %0d cycles of an access done at %0t", measured, $time);

        // Core reset near the end of a read of a statistics counter
        near_offsets = '{200, 4700};
        phase_commits(7);
        for (int cycles = -8; cycles <= 2; cycles++) begin
            foreach (near_offsets[i]) begin
                attempts = 0;
                do begin
                    reset_near_read_end(7, cycles, near_offsets[i], placed);
                    attempts++;
                end while (!placed && attempts < 10);
                if (!placed) fail($sformatf("no FRAMES_0 read let core_rst_n fall %0d ps before its edge %0d clear of core_clk", near_offsets[i], cycles));
            end
        end
        check_reset_values("after resets near the end of a read");
        $display("ipf_tb: core reset near the end of a FRAMES_0 read done at %0t", $time);

        // First accesses after the core reset ends, at fixed phases of its release against both clocks
        release_phases = '{100, 250, 450, 1000, 1600, 2200, 2800, 3400, 4000, 4600,
                           5400, 6000, 6600, 7200, 7800, 8400, 9000, 9550, 9750, 9900};
        for (int edge_number = 1; edge_number <= 5; edge_number++) begin
            served = 0;
            foreach (release_phases[i]) begin
                access_after_core_reset(edge_number, release_phases[i], 0, error);
                if (!error) served++;
                access_after_core_reset(edge_number, release_phases[i], 1, error);
                if (!error) served++;
            end
            $display("ipf_tb: write with setup at edge %0d after the core reset served at %0d of %0d release phases",
                     edge_number, served, 2 * $size(release_phases));
        end
        reg_write(REG_IRQ_ENABLE, 0);
        stage_write_in_reset();
        apb_reset_during_access(0);
        both_reset_pulse();
        repeat (6) @(posedge apb_clk);
        check_reset_values("after the last reset");

        // Test mode: both resets bypass their synchronizers, and traffic runs as usual
        test_mode = 1;
        both_reset_pulse();
        settle_after_reset();
        check_reset_values("after both resets in test mode");
        run_phase(6, "test mode");
        test_mode = 0;
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    task automatic watchdog(real limit_us);
        #(limit_us * 1us);
        fail($sformatf("watchdog: test=%s still running after %0.0f us", test_name, limit_us));
        finish_run();
    endtask

    function automatic real watchdog_us(string name);
        case (name)
            "workload":   return 60.0;
            "latency":    return 60.0;
            "jumbo":      return 60.0;
            "boundaries": return 400.0;
            "errors":     return 300.0;
            "stalls":     return 200.0;
            "apb":        return 300.0;
            "resets":     return 300.0;
            "mixed":      return 300.0;
            default:      return 10.0;
        endcase
    endfunction

    initial begin : main
        int seed;

        $timeformat(-9, 3, " ns", 12);
        errors = 0;
        checks_on = 0;
        cycle = 0;
        traffic_done = 0;
        apb_wait_last = 0;
        gap_percent = 0;
        stall_percent = 0;
        hold_probe = 0;
        drop_probe = 0;
        drop_worst = 0;
        apb_change_seen = 0;
        core_rst_n = 0;
        apb_rst_n = 0;
        test_mode = 0;
        scan_en = 0;
        scan_in = 0;
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = 0;
        apb_paddr = 0;
        apb_pwdata = 0;
        apb_pstrb = 0;
        apb_pprot = 0;
        for (int s = 0; s < 4; s++) begin
            rx_tdata[s] = 0;
            rx_tkeep[s] = 0;
            rx_tuser[s] = 0;
            rx_tlast[s] = 0;
            rx_tvalid[s] = 0;
            tx_tready[s] = 0;
            stall_hold[s] = 0;
            hold_cycles[s] = 0;
            hold_frame[s] = -1;
            hold_taken[s] = 0;
            hold_count[s] = 0;
            drop_held[s] = 0;
            drop_frame[s] = -1;
            drop_start[s] = 0;
            drop_count[s] = 0;
            held_frame[s] = -1;
            held_on[s] = 0;
            held_since[s] = 0;
            quiet[s] = 0;
            drive_next[s] = 0;
            drive_stop[s] = 0;
            drive_busy[s] = 0;
            drive_frame[s] = 0;
            drive_beat[s] = 0;
            drive_hold[s] = 0;
            drive_ahead[s] = -1;
            board_frame[s] = 0;
            board_end[s] = 0;
            board_packet[s] = 0;
            board_beat[s] = 0;
            egress_first[s] = 0;
            egress_second[s] = 0;
            egress_last[s] = 0;
            egress_beats[s] = 0;
            egress_bytes[s] = 0;
        end
        for (int g = 0; g < MAX_GROUPS; g++) group_seen[g] = 0;
        for (int f = 0; f < MAX_FRAMES; f++) begin
            in_first[f] = 0;
            in_cut[f] = 0;
            in_last[f] = 0;
            out_first[f] = 0;
            out_last[f] = 0;
            out_admit[f] = 0;
            frame_seen_id[f] = 0;
            frame_sent_beats[f] = 0;
            frame_seen_switch[f] = 0;
        end
        clear_expectations();

        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        load_cases();
        fork
            watchdog(watchdog_us(test_name));
        join_none

        // Power-up reset at the minimum length with both clocks running
        #(RESET_NS * 1ns);
        apb_rst_n = 1;
        core_rst_n = 1;
        settle_after_reset();
        checks_on = 1;

        case (test_name)
            "workload":   test_workload();
            "latency":    test_latency();
            "jumbo":      test_jumbo();
            "boundaries": test_boundaries();
            "errors":     test_errors();
            "stalls":     test_stalls();
            "apb":        test_apb();
            "resets":     test_resets();
            "mixed":      test_mixed();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase

        repeat (DRAIN_CYCLES) @(posedge core_clk);
        $display("ipf_tb: test=%s ended at %0t, cycle %0d", test_name, $time, cycle);
        finish_run();
    end

endmodule
