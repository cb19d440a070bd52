// ============================================================================
// grade_switch_tb.sv : timed grade switch and shift simulation
// ============================================================================

`timescale 1ps/1fs

`include "roots.vh"

module grade_switch_tb;

    // ========================================================================
    // Register map and latencies
    // ========================================================================

    localparam logic [11:0] ID_REG       = 12'h000;
    localparam logic [11:0] STATUS       = 12'h004;
    localparam logic [11:0] READS        = 12'h030;
    localparam logic [11:0] WRITES       = 12'h034;
    localparam logic [11:0] FAILS        = 12'h038;
    localparam logic [11:0] PATTERN_LINE = 12'h020;
    localparam logic [11:0] PATTERN_CMD  = 12'h024;
    localparam logic [11:0] STAGING      = 12'h080;

    localparam logic [31:0] ID_VALUE = 32'h4152_4301;

    // RL + RCD + DB and WL + RCD + DB in CK at the reset values, per grade
    localparam int READ_TOTAL_A  = 62;
    localparam int WRITE_TOTAL_A = 60;
    localparam int READ_TOTAL_B  = 44;
    localparam int WRITE_TOTAL_B = 42;

    localparam int RING  = 256;
    localparam int LINES = 4;

    // ========================================================================
    // Run options
    // ========================================================================

    int  grade_steps   = 12;
    int  phase_steps   = 8;
    int  step_bursts   = 4;
    real limit_ps      = 500.0;
    bit  force_glitch  = 0;
    bit  force_reset   = 0;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         clk_phy_a     = 1'b0;
    logic         clk_phy_b     = 1'b0;
    logic         clk_fabric    = 1'b0;
    logic         clk_scan      = 1'b0;
    logic         rst_core_n    = 1'b0;
    logic         rst_fabric_n  = 1'b0;
    logic         test_mode     = 1'b0;
    logic         scan_en       = 1'b0;
    logic [32:0]  scan_in       = '0;
    wire  [32:0]  scan_out;
    logic [55:0]  ca_data       = '0;
    logic [7:0]   ca_par        = '0;
    logic [3:0]   ca_cs_n       = 4'hF;
    wire          alert_n;
    logic [319:0] dq_rx_data    = '0;
    wire  [319:0] dq_tx_data;
    wire  [79:0]  dq_tx_oe;
    logic [39:0]  dq_wl_sample  = '0;
    logic         ahb_hsel      = 1'b0;
    logic [11:0]  ahb_haddr     = '0;
    logic [1:0]   ahb_htrans    = 2'b00;
    logic         ahb_hwrite    = 1'b0;
    logic [2:0]   ahb_hsize     = 3'b010;
    logic [2:0]   ahb_hburst    = 3'b000;
    logic [3:0]   ahb_hprot     = 4'b0011;
    logic [31:0]  ahb_hwdata    = '0;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    wire  [31:0]  ahb_hrdata;
    logic         seq_grade     = 1'b0;
    wire          seq_idle;
    wire          seq_grade_ack;
    wire          seq_fail;

    aktau_rcd dut (
        .clk_phy_a     (clk_phy_a),
        .clk_phy_b     (clk_phy_b),
        .clk_fabric    (clk_fabric),
        .clk_scan      (clk_scan),
        .rst_core_n    (rst_core_n),
        .rst_fabric_n  (rst_fabric_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .ca_data       (ca_data),
        .ca_par        (ca_par),
        .ca_cs_n       (ca_cs_n),
        .alert_n       (alert_n),
        .dq_rx_data    (dq_rx_data),
        .dq_tx_data    (dq_tx_data),
        .dq_tx_oe      (dq_tx_oe),
        .dq_wl_sample  (dq_wl_sample),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .seq_grade     (seq_grade),
        .seq_idle      (seq_idle),
        .seq_grade_ack (seq_grade_ack),
        .seq_fail      (seq_fail)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    localparam real PHY_A_PERIOD  = 1111.0;
    localparam real PHY_B_PERIOD  = 1667.0;
    localparam real FABRIC_PERIOD = 4000.0;
    localparam real SCAN_PERIOD   = 10000.0;

    bit scan_clock_on = 0;

    // Start offsets keep the sources from sharing edges. The periods are
    // whole picoseconds, so phy_a and phy_b drift by 1 ps every 3.3 ns and
    // every phase between them occurs within 3.7 us.
    initial begin
        #(137.0);
        forever begin
            clk_phy_a = 1'b1;
            #(555.0);
            clk_phy_a = 1'b0;
            #(556.0);
        end
    end

    initial begin
        #(411.0);
        forever begin
            clk_phy_b = 1'b1;
            #(833.0);
            clk_phy_b = 1'b0;
            #(834.0);
        end
    end

    initial begin
        #(903.0);
        forever #(FABRIC_PERIOD / 2.0) clk_fabric = !clk_fabric;
    end

    // clk_scan stops low outside the shift part
    initial begin
        #(2971.0);
        forever begin
            if (scan_clock_on) clk_scan = 1'b1;
            #(SCAN_PERIOD / 2.0);
            clk_scan = 1'b0;
            #(SCAN_PERIOD / 2.0);
        end
    end

    // ========================================================================
    // Root monitors
    // ========================================================================

    logic armed = 1'b0;

    // Set from a shift until the resets after it end, while the outputs
    // follow the scrambled state
    logic scrambled = 1'b0;

    wire core_root   = dut.`CORE_ROOT.Y;
    wire fabric_root = dut.`FABRIC_ROOT.Y;

    root_monitor #(.NAME("core root")) u_core_monitor (
        .clock (core_root),
        .armed (armed)
    );

    root_monitor #(.NAME("fabric root")) u_fabric_monitor (
        .clock (fabric_root),
        .armed (armed)
    );

    // ========================================================================
    // Result bookkeeping
    // ========================================================================

    int errors           = 0;
    int switches         = 0;
    int switches_to_b    = 0;
    int shift_entries    = 0;
    int shift_exits      = 0;
    int shift_resets     = 0;
    int reads_issued     = 0;
    int writes_issued    = 0;
    int reads_seen       = 0;
    int oe_mismatches    = 0;
    int data_mismatches  = 0;
    int writes_counted   = 0;
    int fails_counted    = 0;
    int reads_counted    = 0;
    longint oe_bits_seen = 0;
    string  exit_landing [$];

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) $display("ERROR %s at %0.1f ns", text, $realtime / 1000.0);
    endtask

    // ========================================================================
    // Core cycles
    // ========================================================================

    // Cycle n starts at rising root edge E(n). Inputs are driven at the
    // falling root edge of their cycle and outputs of cycle n are sampled at
    // E(n + 1), before any flop behind the tree has switched.
    longint cycle = 0;

    logic [55:0]  ca_word_ring  [RING];
    logic [7:0]   ca_par_ring   [RING];
    logic [3:0]   ca_cs_ring    [RING];
    logic [319:0] rx_ring       [RING];
    logic [79:0]  oe_ring       [RING];
    logic [319:0] tx_ring       [RING];
    logic [319:0] pattern       [LINES];

    initial begin
        for (int i = 0; i < RING; i++) begin
            ca_word_ring[i] = '0;
            ca_par_ring[i]  = '0;
            ca_cs_ring[i]   = 4'hF;
            rx_ring[i]      = '0;
            oe_ring[i]      = '0;
            tx_ring[i]      = '0;
        end
    end

    always @(posedge core_root) begin
        if (armed && !test_mode && !scrambled) begin : sample
            int slot;
            slot = int'(cycle % RING);
            oe_bits_seen += $countones(dq_tx_oe);
            if (dq_tx_oe !== oe_ring[slot]) begin
                oe_mismatches++;
                fail($sformatf("cycle %0d dq_tx_oe %h, expected %h", cycle, dq_tx_oe, oe_ring[slot]));
            end else if (((dq_tx_data ^ tx_ring[slot]) & expand(oe_ring[slot])) !== '0) begin
                data_mismatches++;
                fail($sformatf("cycle %0d dq_tx_data differs in enabled UIs", cycle));
            end
            oe_ring[slot] = '0;
            tx_ring[slot] = '0;
        end
        cycle++;
    end

    always @(negedge core_root) begin : drive
        int slot;
        slot = int'(cycle % RING);
        ca_data    = ca_word_ring[slot];
        ca_par     = ca_par_ring[slot];
        ca_cs_n    = ca_cs_ring[slot];
        dq_rx_data = rx_ring[slot];
        ca_word_ring[slot] = '0;
        ca_par_ring[slot]  = '0;
        ca_cs_ring[slot]   = 4'hF;
        rx_ring[slot]      = '0;
    end

    // Enable of UI u of nibble n covers bit 32n + 8l + u of every lane l
    function automatic logic [319:0] expand(input logic [79:0] enables);
        logic [319:0] mask;
        for (int n = 0; n < 10; n++)
            for (int l = 0; l < 4; l++)
                for (int u = 0; u < 8; u++)
                    mask[32 * n + 8 * l + u] = enables[8 * n + u];
        return mask;
    endfunction

    // ========================================================================
    // Host commands and data
    // ========================================================================

    function automatic int total_latency(input bit grade, input bit write);
        if (grade) return write ? WRITE_TOTAL_B : READ_TOTAL_B;
        else       return write ? WRITE_TOTAL_A : READ_TOTAL_A;
    endfunction

    // A BL16 RD or WR on CK0 and CK1 of cycle n, for burst index burst. Its
    // half-burst h has bus cycle floor((8n + 2L) / 8) + h at UI offset
    // (2L) mod 8 and uses pattern line {burst, h}.
    task automatic issue(input bit write, input longint n, input int burst);
        logic [13:0]  first;
        logic [13:0]  second;
        int           slot;
        int           total;
        longint       start;
        longint       bus;
        int           offset;
        longint       ui;
        logic [319:0] line;

        first       = 14'($urandom);
        first[4:0]  = write ? 5'b01101 : 5'b11101;
        first[5]    = 1'b1;
        second      = 14'($urandom);
        second[6:0] = 7'(burst);

        slot = int'(n % RING);
        ca_word_ring[slot][13:0]  = first;
        ca_word_ring[slot][27:14] = second;
        ca_par_ring[slot][1:0]    = {^first[13:7], ^first[6:0]};
        ca_par_ring[slot][3:2]    = {^second[13:7], ^second[6:0]};
        ca_cs_ring[slot]          = 4'b1110;

        total  = total_latency(seq_grade_ack, write);
        start  = 8 * n + 2 * total;
        offset = int'(start % 8);
        for (int h = 0; h < 2; h++) begin
            bus  = start / 8 + h;
            line = pattern[2 * burst + h];
            for (int nibble = 0; nibble < 10; nibble++) begin
                for (int j = 0; j < 8; j++) begin
                    ui   = 8 * bus + offset + j;
                    slot = int'((ui / 8) % RING);
                    for (int lane = 0; lane < 4; lane++) begin
                        if (write) begin
                            rx_ring[slot][32 * nibble + 8 * lane + ui % 8] = line[32 * nibble + 8 * lane + j];
                        end else begin
                            tx_ring[slot][32 * nibble + 8 * lane + ui % 8] = line[32 * nibble + 8 * lane + j];
                        end
                    end
                    if (!write) oe_ring[slot][8 * nibble + ui % 8] = 1'b1;
                end
            end
        end
        if (write) writes_issued += 2;
        else       reads_issued  += 2;
    endtask

    // Reads first, then writes, so that no read bus cycle lies exactly 5
    // above a write's and the bus turns round once
    task automatic traffic_step(output longint last_cycle);
        longint first;
        first = cycle + 4;
        for (int i = 0; i < step_bursts; i++) issue(0, first + 2 * i, $urandom_range(0, 1));
        for (int i = 0; i < step_bursts; i++) issue(1, first + 2 * step_bursts + 6 + 2 * i, $urandom_range(0, 1));
        last_cycle = first + 4 * step_bursts + 6;
    endtask

    task automatic wait_cycle(input longint n);
        while (cycle <= n) @(posedge core_root);
    endtask

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
        int guard;
        @(posedge clk_fabric);
        #(1000.0);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        ahb_hwrite = write;
        ahb_hsize  = 3'b010;
        guard = 0;
        do begin
            @(posedge clk_fabric);
            guard++;
        end while (ahb_hreadyout !== 1'b1 && guard < 200);
        #(1000.0);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = wdata;
        do begin
            @(posedge clk_fabric);
            guard++;
        end while (ahb_hreadyout !== 1'b1 && guard < 200);
        rdata = ahb_hrdata;
        error = (ahb_hresp !== 1'b0) || guard >= 200;
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit          error;
        ahb_access(1, address, data, unused, error);
        if (error) fail($sformatf("AHB write to 0x%03h failed", address));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        ahb_access(0, address, '0, data, error);
        if (error) fail($sformatf("AHB read of 0x%03h failed", address));
    endtask

    task automatic wait_release();
        logic [31:0] value;
        bit          error;
        int          tries;
        tries = 0;
        do begin
            ahb_access(0, ID_REG, '0, value, error);
            tries++;
        end while ((error || value !== ID_VALUE) && tries < 100);
        if (error || value !== ID_VALUE) fail("no OKAY ID read after the reset");
    endtask

    task automatic load_patterns();
        logic [31:0] status;
        for (int line = 0; line < LINES; line++) begin
            for (int w = 0; w < 10; w++) pattern[line][32 * w +: 32] = $urandom;
            for (int w = 0; w < 10; w++) reg_write(STAGING + 12'(4 * w), pattern[line][32 * w +: 32]);
            reg_write(PATTERN_LINE, line);
            reg_write(PATTERN_CMD, 32'h1);
            for (int poll = 0; poll < 20; poll++) begin
                reg_read(STATUS, status);
                if (!status[2]) break;
            end
            if (status[2]) fail("pattern commit never finished");
        end
    endtask

    // ========================================================================
    // Counters
    // ========================================================================

    logic [31:0] reads_mark;
    logic [31:0] writes_mark;
    logic [31:0] fails_mark;

    task automatic mark_counters();
        reg_read(READS, reads_mark);
        reg_read(WRITES, writes_mark);
        reg_read(FAILS, fails_mark);
    endtask

    task automatic compare_counters(input string what, input int reads, input int writes);
        logic [31:0] value;
        reg_read(READS, value);
        reads_counted += value - reads_mark;
        if (value - reads_mark != reads)
            fail($sformatf("%s: READS changed by %0d, expected %0d", what, value - reads_mark, reads));
        reg_read(WRITES, value);
        writes_counted += value - writes_mark;
        if (value - writes_mark != writes)
            fail($sformatf("%s: WRITES changed by %0d, expected %0d", what, value - writes_mark, writes));
        reg_read(FAILS, value);
        fails_counted += value - fails_mark;
        if (value != fails_mark)
            fail($sformatf("%s: FAILS changed by %0d", what, value - fails_mark));
    endtask

    // ========================================================================
    // Grade switch
    // ========================================================================

    // The request goes in while the step's traffic is still in flight, so
    // it passes to the mux when the block turns idle.
    task automatic switch_grade(input bit grade);
        realtime requested;
        realtime stopped;
        int      guard;
        requested = $realtime;
        seq_grade = grade;
        guard = 0;
        while (seq_grade_ack !== grade && guard < 20000) begin
            #(1000.0);
            guard++;
        end
        if (seq_grade_ack !== grade) begin
            fail($sformatf("seq_grade_ack never followed seq_grade %b", grade));
        end else begin
            switches++;
            if (grade) switches_to_b++;
        end
        repeat (4) @(posedge core_root);
    endtask

    // ========================================================================
    // Shift entry and exit
    // ========================================================================

    task automatic wait_source_edge(input int source);
        case (source)
            0:       @(posedge clk_phy_a);
            1:       @(posedge clk_phy_b);
            2:       @(posedge clk_fabric);
            default: @(posedge clk_scan);
        endcase
    endtask

    function automatic real source_period(input int source);
        case (source)
            0:       return PHY_A_PERIOD;
            1:       return PHY_B_PERIOD;
            2:       return FABRIC_PERIOD;
            default: return SCAN_PERIOD;
        endcase
    endfunction

    // test_mode rises and falls at offset k / phase_steps of a period after
    // an edge of the chosen source. Even steps shift three scan cycles,
    // which scrambles the state, so both resets are asserted before
    // test_mode falls and released after it, as the tester must. Odd steps
    // keep scan_en low, so the logic captures on clk_scan and the exit
    // returns to the grade held before.
    task automatic shift_excursion(input int source, input int step);
        real offset;
        offset = source_period(source) * step / phase_steps;

        wait_source_edge(source);
        #(offset);
        test_mode = 1'b1;
        shift_entries++;
        #(60000.0);

        if (step % 2 == 0) begin
            @(negedge clk_scan);
            scrambled = 1'b1;
            scan_en   = 1'b1;
            repeat (3) begin
                scan_in = {$urandom, $urandom};
                @(negedge clk_scan);
            end
            scan_en = 1'b0;
            #(10000.0);
            rst_core_n   = 1'b0;
            rst_fabric_n = 1'b0;
        end
        #(40000.0);

        wait_source_edge(source);
        #(offset);
        test_mode = 1'b0;
        shift_exits++;

        if (step % 2 == 0) begin
            #(30000.0);
            rst_fabric_n = 1'b1;
            #(1300.0);
            rst_core_n   = 1'b1;
            shift_resets++;
            wait_release();
            repeat (8) @(posedge core_root);
            scrambled = 1'b0;
        end
        #(150000.0);
        exit_landing.push_back($sformatf("source %0d step %0d: core on %s", source, step,
                                         seq_grade_ack ? "phy_b" : "phy_a"));
    endtask

    // ========================================================================
    // Root resets
    // ========================================================================

    // Once released, core_reset and fabric_reset are asserted only by their
    // pins. The synchronizers' last stages hold the resets on QN.
    int core_resets_unasked   = 0;
    int fabric_resets_unasked = 0;

    always @(posedge dut.`CORE_RESET_FLOP.QN) begin
        if (armed && rst_core_n === 1'b1) begin
            core_resets_unasked++;
            fail("core_reset asserted without rst_core_n");
        end
    end

    always @(posedge dut.`FABRIC_RESET_FLOP.QN) begin
        if (armed && rst_fabric_n === 1'b1) begin
            fabric_resets_unasked++;
            fail("fabric_reset asserted without rst_fabric_n");
        end
    end

    // ========================================================================
    // Glitch case
    // ========================================================================

    // Opens the gate of the PHY source that does not drive core for 3 ns,
    // which must be seen as short phases at the core root.
    task automatic glitch_case();
        if (seq_grade_ack) begin
            force dut.`PHY_A_GATE.ENA = 1'b1;
            #(3000.0);
            release dut.`PHY_A_GATE.ENA;
        end else begin
            force dut.`PHY_B_GATE.ENA = 1'b1;
            #(3000.0);
            release dut.`PHY_B_GATE.ENA;
        end
    endtask

    // ========================================================================
    // Reset case
    // ========================================================================

    // Asserts core_reset for 5 ns with reads in flight, which must be seen
    // as a reset without its pin, lost half-bursts and cleared counters.
    task automatic reset_case();
        force dut.`CORE_RESET_FLOP.QN = 1'b1;
        #(5000.0);
        release dut.`CORE_RESET_FLOP.QN;
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        longint last;
        int     seed;

        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("grade_steps=%d", grade_steps));
        void'($value$plusargs("phase_steps=%d", phase_steps));
        void'($value$plusargs("limit_ps=%f", limit_ps));
        force_glitch = $test$plusargs("force_glitch");
        force_reset  = $test$plusargs("force_reset");

        // Diagnostic: holds the scan source's running flag set, so that the
        // core never sees every source stopped during a grade switch
        if ($test$plusargs("force_scan_running")) force dut.`SCAN_RUNNING.QN = 1'b0;
        void'($urandom(seed));
        u_core_monitor.limit_ps   = limit_ps;
        u_fabric_monitor.limit_ps = limit_ps;

        // Power-up. A few scan edges in reset set the scan sources' off and
        // running flags, which have no reset and are otherwise unknown until
        // clk_scan first runs.
        if (!$test$plusargs("no_scan_at_power_up")) begin
            scan_clock_on = 1;
            #(40000.0);
            scan_clock_on = 0;
        end
        #(20000.0);
        rst_fabric_n = 1'b1;
        #(1300.0);
        rst_core_n = 1'b1;
        wait_release();
        armed = 1'b1;
        load_patterns();

        // Grade switches between steps with traffic on each side
        for (int step = 0; step < grade_steps; step++) begin
            mark_counters();
            traffic_step(last);
            wait_cycle(last - 2);
            if (force_glitch && step == 0) glitch_case();
            if (force_reset && step == 1) reset_case();
            switch_grade(!seq_grade);
            wait_cycle(cycle + 40);
            compare_counters($sformatf("step %0d", step), 2 * step_bursts, 2 * step_bursts);
        end

        // A step after the last switch
        mark_counters();
        traffic_step(last);
        wait_cycle(last + 40);
        compare_counters("last step", 2 * step_bursts, 2 * step_bursts);

        // Shift entry and exit swept over the phases of every source clock
        scan_clock_on = 1;
        #(30000.0);
        for (int source = 0; source < 4; source++) begin
            for (int step = 0; step < phase_steps; step++) begin
                if (seq_grade != (source == 1)) switch_grade(source == 1);
                shift_excursion(source, step);
            end
        end

        // Traffic after the sweep, in both grades. Shifting writes the
        // pattern macros through their scrambled enables, so the lines are
        // loaded again first.
        load_patterns();
        for (int grade = 0; grade < 2; grade++) begin
            if (seq_grade != grade) switch_grade(grade);
            mark_counters();
            traffic_step(last);
            wait_cycle(last + 40);
            compare_counters($sformatf("after shift, grade %0d", grade), 2 * step_bursts, 2 * step_bursts);
        end
        scan_clock_on = 0;
        #(20000.0);

        finish_run();
    end

    // ========================================================================
    // Summary
    // ========================================================================

    task automatic finish_run();
        int total;
        reads_seen = int'(oe_bits_seen / 80);
        $display("SUMMARY grade switches %0d (%0d to phy_b, %0d to phy_a)", switches, switches_to_b,
                 switches - switches_to_b);
        $display("SUMMARY shift entries %0d, exits %0d, resets after shifting %0d", shift_entries,
                 shift_exits, shift_resets);
        foreach (exit_landing[i]) $display("EXIT %s", exit_landing[i]);
        $display("RESETS core_reset asserted without its pin %0d, fabric_reset %0d", core_resets_unasked,
                 fabric_resets_unasked);
        $display("ROOT %s", u_core_monitor.summary());
        $display("ROOT %s", u_fabric_monitor.summary());
        $display("HALF_BURSTS read issued %0d seen at pins %0d counted in READS %0d", reads_issued,
                 reads_seen, reads_counted);
        $display("HALF_BURSTS write issued %0d counted in WRITES %0d failed %0d", writes_issued,
                 writes_counted, fails_counted);
        $display("HALF_BURSTS cycles with wrong enables %0d, with wrong data %0d", oe_mismatches,
                 data_mismatches);
        if (reads_seen != reads_issued) fail("read half-bursts seen at the pins differ from those issued");
        total = errors + u_core_monitor.errors() + u_fabric_monitor.errors();
        if (total == 0) $display("PASS grade_switch");
        else            $display("FAIL grade_switch (%0d errors)", total);
        $finish;
    endtask

    initial begin
        #(400_000_000.0);
        fail("watchdog: run did not finish within 400 us");
        finish_run();
    end

endmodule
