// ============================================================================
// clock_control_tb.sv : unit testbench of the root clock muxes
// ============================================================================

`timescale 1ps/100fs

`ifndef TREE_INSERTION
`define TREE_INSERTION 0
`endif

module clock_control_tb;

    // ========================================================================
    // Clocks and limits
    // ========================================================================

    localparam real PHY_A_HALF       = 555.5;
    localparam real PHY_B_HALF       = 833.5;
    localparam real FABRIC_HALF      = 2000.0;
    localparam real SCAN_HALF        = 5000.0;
    localparam real CORE_MIN_PHASE   = 500.0;
    localparam real FABRIC_MIN_PHASE = 1999.0;
    localparam real CORE_RESET_MIN   = 12000.0;
    localparam real FABRIC_RESET_MIN = 24000.0;
    localparam real SWITCH_TIMEOUT   = 400000.0;
    localparam int  PHASES           = 12;

    // A running source passes GATE_EDGES edges in reset, and core logic
    // sees RESTART_EDGES edges in reset after the restart
    localparam int  CLOSE_EDGES      = 4;
    localparam int  GATE_EDGES       = CLOSE_EDGES + 1;
    localparam int  RESTART_EDGES    = 4;
    localparam real WINDOW_LEAD      = 5.0;

    localparam int SOURCE_NONE   = 0;
    localparam int SOURCE_PHY_A  = 1;
    localparam int SOURCE_PHY_B  = 2;
    localparam int SOURCE_FABRIC = 3;
    localparam int SOURCE_SCAN   = 4;

    logic clk_phy_a     = 1'b0;
    logic clk_phy_b     = 1'b0;
    logic clk_fabric    = 1'b0;
    logic clk_scan      = 1'b0;
    logic rst_core_n    = 1'b0;
    logic rst_fabric_n  = 1'b0;
    logic test_mode     = 1'b0;
    logic grade_request = 1'b0;
    logic grade_select;
    logic scan_en       = 1'b0;

    logic core_clock;
    logic fabric_clock;
    logic core_reset;
    logic fabric_reset;
    logic core_reset_in_fabric;
    logic grade_active;

    // Case and planted fault
    string test_case = "main";
    string plant     = "";

    // Offsets keep the four sources out of phase with each other, and move
    // with the seed
    int seed = 1;

    function automatic real offset(input int source, input real nominal);
        int mix;

        mix = (seed * 7919 + source * 104729) % 1000;
        return nominal + mix * 1.3;
    endfunction

    initial begin
        #(1.0);
        #(offset(0, 237.3));
        forever #(PHY_A_HALF) clk_phy_a = !clk_phy_a;
    end

    // The power-up case moves phy_b against phy_a by phy_b_shift, since the
    // seed keeps their relation nearly fixed
    real phy_b_shift = 0.0;

    initial begin
        #(1.0);
        #(offset(1, 611.9) + phy_b_shift);
        forever #(PHY_B_HALF) clk_phy_b = !clk_phy_b;
    end

    initial begin
        #(1.0);
        #(offset(2, 1303.7));
        forever #(FABRIC_HALF) clk_fabric = !clk_fabric;
    end

    bit scan_running = 1'b1;

    initial begin
        #(1.0);
        #(offset(3, 2971.1));
        forever begin
            #(SCAN_HALF);
            if (scan_running || clk_scan)
                clk_scan = !clk_scan;
        end
    end

    // grade_select as the core drives it, from a register that core_reset
    // clears, so it is unknown until core has had a clock
    always @(posedge core_clock)
        grade_select <= core_reset ? 1'b0 : grade_request;

    clock_control dut (
        .clk_phy_a            (clk_phy_a),
        .clk_phy_b            (clk_phy_b),
        .clk_fabric           (clk_fabric),
        .clk_scan             (clk_scan),
        .rst_core_n           (rst_core_n),
        .rst_fabric_n         (rst_fabric_n),
        .test_mode            (test_mode),
        .grade_select         (grade_select),
        .core_clock           (core_clock),
        .fabric_clock         (fabric_clock),
        .core_reset           (core_reset),
        .fabric_reset         (fabric_reset),
        .core_reset_in_fabric (core_reset_in_fabric),
        .grade_active         (grade_active)
    );

    // ========================================================================
    // Error count
    // ========================================================================

    int errors   = 0;
    int checks   = 0;
    bit checking = 1'b0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 40)
            $display("ERROR %0.1f ps: %s", $realtime, what);
    endtask

    function automatic bit near(input real value, input real target);
        return (value > target - 0.5) && (value < target + 0.5);
    endfunction

    // ========================================================================
    // Pulse-width monitors
    // ========================================================================

    // Every high phase must be one whole high phase of one source, and no
    // phase may be shorter than the root's limit.
    realtime core_edge_time      = 0;
    int      core_source         = SOURCE_NONE;
    int      core_rising_edges   = 0;
    int      core_phases[5];

    always @(core_clock) begin
        realtime width;

        width = $realtime - core_edge_time;
        core_edge_time = $realtime;
        if (checking) begin
            checks++;
            if (core_clock !== 1'b0 && core_clock !== 1'b1)
                fail("core_clock unknown");
            else if (width < CORE_MIN_PHASE)
                fail($sformatf("core_clock phase of %0.1f ps", width));
            else if (core_clock == 1'b0) begin
                if (near(width, PHY_A_HALF))
                    core_source = SOURCE_PHY_A;
                else if (near(width, PHY_B_HALF))
                    core_source = SOURCE_PHY_B;
                else if (near(width, SCAN_HALF))
                    core_source = SOURCE_SCAN;
                else
                    fail($sformatf("core_clock high phase of %0.1f ps", width));
                core_phases[core_source]++;
            end
        end
        if (core_clock == 1'b1)
            core_rising_edges++;
    end

    realtime fabric_edge_time    = 0;
    realtime fabric_rising_time  = 0;
    int      fabric_source       = SOURCE_NONE;
    int      fabric_rising_edges = 0;
    int      fabric_phases[5];

    always @(fabric_clock) begin
        realtime width;

        width = $realtime - fabric_edge_time;
        fabric_edge_time = $realtime;
        if (checking) begin
            checks++;
            if (fabric_clock !== 1'b0 && fabric_clock !== 1'b1)
                fail("fabric_clock unknown");
            else if (width < FABRIC_MIN_PHASE)
                fail($sformatf("fabric_clock phase of %0.1f ps", width));
            else if (fabric_clock == 1'b0) begin
                if (near(width, FABRIC_HALF))
                    fabric_source = SOURCE_FABRIC;
                else if (near(width, SCAN_HALF))
                    fabric_source = SOURCE_SCAN;
                else
                    fail($sformatf("fabric_clock high phase of %0.1f ps", width));
                fabric_phases[fabric_source]++;
            end
        end
        if (fabric_clock == 1'b1) begin
            fabric_rising_edges++;
            fabric_rising_time = $realtime;
        end
    end

    // ========================================================================
    // Structural monitors
    // ========================================================================

    // At most one gated clock high at either root
    always @(dut.core_gated_clock) begin
        if (checking && (dut.core_gated_clock[0] + dut.core_gated_clock[1] + dut.core_gated_clock[2] > 1))
            fail("two core sources high at once");
    end

    always @(dut.fabric_gated_clock) begin
        if (checking && (dut.fabric_gated_clock[0] + dut.fabric_gated_clock[1] > 1))
            fail("two fabric sources high at once");
    end

    // A reset may close a gate but never open one, except for the deposited
    // outcome of a capture-window case
    bit window_opening = 1'b0;

    always @(posedge dut.core_gate_enable[0]) if (checking && dut.core_source_reset[0] && !window_opening) fail("phy_a gate opened in reset");
    always @(posedge dut.core_gate_enable[1]) if (checking && dut.core_source_reset[1] && !window_opening) fail("phy_b gate opened in reset");
    always @(posedge dut.core_gate_enable[2]) if (checking && dut.core_source_reset[2] && !window_opening) fail("core scan gate opened in reset");
    always @(posedge dut.fabric_gate_enable[0]) if (checking && dut.fabric_source_reset[0] && !window_opening) fail("fabric gate opened in reset");
    always @(posedge dut.fabric_gate_enable[1]) if (checking && dut.fabric_source_reset[1] && !window_opening) fail("fabric scan gate opened in reset");

    // The fabric copy of the core reset changes only on fabric edges, but
    // for its set while fabric is itself in reset
    always @(core_reset_in_fabric) begin
        if (checking && $realtime != fabric_rising_time && !(core_reset_in_fabric && fabric_reset && core_reset))
            fail("core_reset_in_fabric changed between fabric edges");
    end

    // grade_active moves once for each switch between the PHY sources
    int grade_active_changes = 0;

    always @(grade_active) begin
        if (checking)
            grade_active_changes++;
    end

    // Once released, a root's reset is asserted only by its pin
    always @(posedge core_reset) begin
        if (checking && rst_core_n === 1'b1)
            fail("core_reset asserted without rst_core_n");
    end

    always @(posedge fabric_reset) begin
        if (checking && rst_fabric_n === 1'b1)
            fail("fabric_reset asserted without rst_fabric_n");
    end

    // ========================================================================
    // Phase records from time 0
    // ========================================================================

    bit recording = 1'b0;

    // Pin and every flop on the root clock that the pin holds
    function automatic bit core_held();
        return rst_core_n === 1'b0 && core_reset === 1'b1 && dut.core_release_clear === 1'b1 &&
               dut.core_release === 1'b0 && dut.core_running_seen === 3'b000;
    endfunction

    function automatic bit fabric_held();
        return rst_fabric_n === 1'b0 && fabric_reset === 1'b1 && dut.fabric_release_clear === 1'b1 &&
               dut.fabric_release === 1'b0 && dut.fabric_running_seen === 2'b00;
    endfunction

    // A phase under the minimum is allowed only when the pin and those flops
    // were asserted at both of its edges. The stretch from time 0 to the
    // first edge is no phase.
    realtime core_record_time   = 0;
    bit      core_record_held   = 1'b0;
    bit      core_record_edge   = 1'b0;
    real     core_shortest_held = 1.0e9;
    real     core_shortest_free = 1.0e9;
    int      core_short_phases  = 0;

    always @(core_clock) begin
        real width;
        bit  held;

        width = $realtime - core_record_time;
        held  = core_held();
        if (recording && core_record_edge) begin
            if (core_record_held && held && width < core_shortest_held)
                core_shortest_held = width;
            if (rst_core_n === 1'b1 && width < core_shortest_free)
                core_shortest_free = width;
            if (width < CORE_MIN_PHASE) begin
                core_short_phases++;
                if (!(core_record_held && held))
                    fail($sformatf("core phase of %0.1f ps out of reset: rst_core_n %b, core_reset %b, release clear %b, release %b, running seen %b",
                                   width, rst_core_n, core_reset, dut.core_release_clear,
                                   dut.core_release, dut.core_running_seen));
            end
        end
        core_record_edge = 1'b1;
        core_record_time = $realtime;
        core_record_held = held;
    end

    realtime fabric_record_time   = 0;
    bit      fabric_record_held   = 1'b0;
    bit      fabric_record_edge   = 1'b0;
    real     fabric_shortest_held = 1.0e9;
    real     fabric_shortest_free = 1.0e9;
    int      fabric_short_phases  = 0;

    always @(fabric_clock) begin
        real width;
        bit  held;

        width = $realtime - fabric_record_time;
        held  = fabric_held();
        if (recording && fabric_record_edge) begin
            if (fabric_record_held && held && width < fabric_shortest_held)
                fabric_shortest_held = width;
            if (rst_fabric_n === 1'b1 && width < fabric_shortest_free)
                fabric_shortest_free = width;
            if (width < FABRIC_MIN_PHASE) begin
                fabric_short_phases++;
                if (!(fabric_record_held && held))
                    fail($sformatf("fabric phase of %0.1f ps out of reset: rst_fabric_n %b, fabric_reset %b, release clear %b, release %b, running seen %b",
                                   width, rst_fabric_n, fabric_reset, dut.fabric_release_clear,
                                   dut.fabric_release, dut.fabric_running_seen));
            end
        end
        fabric_record_edge = 1'b1;
        fabric_record_time = $realtime;
        fabric_record_held = held;
    end

    // Gated edges of each source, and two core gates high together
    int      core_gated_edges[3];
    int      fabric_gated_edges[2];
    int      core_overlaps = 0;
    realtime core_gate_closed[3];
    realtime fabric_gate_closed[2];

    always @(posedge dut.core_gated_clock[0]) core_gated_edges[0]++;
    always @(posedge dut.core_gated_clock[1]) core_gated_edges[1]++;
    always @(posedge dut.core_gated_clock[2]) core_gated_edges[2]++;
    always @(posedge dut.fabric_gated_clock[0]) fabric_gated_edges[0]++;
    always @(posedge dut.fabric_gated_clock[1]) fabric_gated_edges[1]++;

    always @(negedge dut.core_gate_enable[0]) core_gate_closed[0] = $realtime;
    always @(negedge dut.core_gate_enable[1]) core_gate_closed[1] = $realtime;
    always @(negedge dut.core_gate_enable[2]) core_gate_closed[2] = $realtime;
    always @(negedge dut.fabric_gate_enable[0]) fabric_gate_closed[0] = $realtime;
    always @(negedge dut.fabric_gate_enable[1]) fabric_gate_closed[1] = $realtime;

    always @(dut.core_gated_clock) begin
        if (recording && dut.core_gated_clock[0] + dut.core_gated_clock[1] + dut.core_gated_clock[2] > 1)
            core_overlaps++;
    end

    // Root reset as the flops on a root edge see it, before that edge
    // updates it. The count waits a step so that the change, if any, has
    // been recorded whatever the order of the processes.
    logic    core_reset_shadow   = 1'b1;
    logic    core_reset_prior    = 1'b1;
    realtime core_reset_change   = -1.0;
    logic    fabric_reset_shadow = 1'b1;
    logic    fabric_reset_prior  = 1'b1;
    realtime fabric_reset_change = -1.0;

    always @(core_reset) begin
        core_reset_prior  = core_reset_shadow;
        core_reset_shadow = core_reset;
        core_reset_change = $realtime;
    end

    always @(fabric_reset) begin
        fabric_reset_prior  = fabric_reset_shadow;
        fabric_reset_shadow = fabric_reset;
        fabric_reset_change = $realtime;
    end

    // Edges in reset after the pin rises, counted from zero by the cases
    int core_restart_edges   = 0;
    int fabric_restart_edges = 0;

    always @(posedge core_clock) begin
        realtime edge_time;
        logic    seen;

        edge_time = $realtime;
        #(0.1);
        seen = (core_reset_change == edge_time) ? core_reset_prior : core_reset;
        if (rst_core_n === 1'b1 && seen === 1'b1)
            core_restart_edges++;
    end

    always @(posedge fabric_clock) begin
        realtime edge_time;
        logic    seen;

        edge_time = $realtime;
        #(0.1);
        seen = (fabric_reset_change == edge_time) ? fabric_reset_prior : fabric_reset;
        if (rst_fabric_n === 1'b1 && seen === 1'b1)
            fabric_restart_edges++;
    end

    // ========================================================================
    // Helpers
    // ========================================================================

    task automatic align(input int source, input int phase);
        real half;

        case (source)
            SOURCE_PHY_A: begin @(posedge clk_phy_a); half = PHY_A_HALF; end
            SOURCE_PHY_B: begin @(posedge clk_phy_b); half = PHY_B_HALF; end
            SOURCE_FABRIC: begin @(posedge clk_fabric); half = FABRIC_HALF; end
            default: begin @(posedge clk_scan); half = SCAN_HALF; end
        endcase
        #(2.0 * half * phase / PHASES);
    endtask

    // Waits until the core root shows whole phases of the source, and for
    // grade_active to agree
    task automatic expect_core(input int source, input string step);
        realtime limit;
        int      count;

        limit = $realtime + SWITCH_TIMEOUT;
        count = core_phases[source];
        while (core_phases[source] < count + 3 && $realtime < limit)
            #(100.0);
        while (grade_active !== (source == SOURCE_PHY_B) && $realtime < limit)
            #(100.0);
        checks++;
        if (core_source != source || core_phases[source] < count + 3)
            fail($sformatf("%s: core not running from source %0d", step, source));
        else if (grade_active !== (source == SOURCE_PHY_B))
            fail($sformatf("%s: grade_active %b", step, grade_active));
        else if (core_reset !== 1'b0)
            fail($sformatf("%s: core_reset still asserted", step));
    endtask

    task automatic expect_fabric(input int source, input string step);
        realtime limit;
        int      count;

        limit = $realtime + SWITCH_TIMEOUT;
        count = fabric_phases[source];
        while (fabric_phases[source] < count + 3 && $realtime < limit)
            #(100.0);
        checks++;
        if (fabric_source != source || fabric_phases[source] < count + 3)
            fail($sformatf("%s: fabric not running from source %0d", step, source));
        else if (fabric_reset !== 1'b0)
            fail($sformatf("%s: fabric_reset still asserted", step));
    endtask

    // A reset that meets a shift entry is released on scan edges
    task automatic wait_release();
        realtime limit;

        limit = $realtime + SWITCH_TIMEOUT;
        while ((core_reset !== 1'b0 || fabric_reset !== 1'b0) && $realtime < limit)
            #(100.0);
    endtask

    function automatic int grade_source(input bit grade);
        return grade ? SOURCE_PHY_B : SOURCE_PHY_A;
    endfunction

    // Core reset at minimum length, with the edge counts that it promises.
    // A reset that meets the mux between sources sees no edge before the stop.
    task automatic pulse_core_reset(input string step, input bit running);
        int      first_edges;
        int      restart_edges;
        bit      fabric_saw;
        realtime start;
        realtime limit;

        start = $realtime;
        rst_core_n = 1'b0;
        #(1.0);
        checks++;
        if (core_reset !== 1'b1)
            fail($sformatf("%s: core_reset not asserted at once", step));

        // Edges before the gate closes
        first_edges = core_rising_edges;
        fabric_saw  = 1'b0;
        while ($realtime - start < CORE_RESET_MIN) begin
            #(10.0);
            fabric_saw |= core_reset_in_fabric;
        end
        rst_core_n = 1'b1;
        first_edges = core_rising_edges - first_edges;
        checks++;
        if (running && first_edges < 4)
            fail($sformatf("%s: %0d core edges in reset before the stop", step, first_edges));
        else if (dut.core_gate_enable !== 3'b000)
            fail($sformatf("%s: core gates open at the end of the reset", step));

        // Restart and release
        limit = $realtime + SWITCH_TIMEOUT;
        restart_edges = core_rising_edges;
        while (core_reset === 1'b1 && $realtime < limit) begin
            #(10.0);
            fabric_saw |= core_reset_in_fabric;
        end
        restart_edges = core_rising_edges - restart_edges;
        checks++;
        if (core_reset !== 1'b0)
            fail($sformatf("%s: core_reset not released", step));
        else if (restart_edges < 3)
            fail($sformatf("%s: %0d core edges in reset after the restart", step, restart_edges));

        // The fabric copy follows on both edges
        while (core_reset_in_fabric === 1'b1 && $realtime < limit)
            #(10.0);
        checks++;
        if (!fabric_saw)
            fail($sformatf("%s: core_reset_in_fabric never asserted", step));
        else if (core_reset_in_fabric !== 1'b0)
            fail($sformatf("%s: core_reset_in_fabric not released", step));
    endtask

    task automatic pulse_fabric_reset(input string step);
        int      first_edges;
        int      restart_edges;
        realtime start;
        realtime limit;

        start = $realtime;
        rst_fabric_n = 1'b0;
        #(1.0);
        checks++;
        if (fabric_reset !== 1'b1)
            fail($sformatf("%s: fabric_reset not asserted at once", step));

        first_edges = fabric_rising_edges;
        while ($realtime - start < FABRIC_RESET_MIN)
            #(10.0);
        rst_fabric_n = 1'b1;
        first_edges = fabric_rising_edges - first_edges;
        checks++;
        if (first_edges < 3)
            fail($sformatf("%s: %0d fabric edges in reset before the stop", step, first_edges));

        checks++;
        if (dut.fabric_gate_enable !== 2'b00)
            fail($sformatf("%s: fabric gates open at the end of the reset", step));

        limit = $realtime + SWITCH_TIMEOUT;
        restart_edges = fabric_rising_edges;
        while (fabric_reset === 1'b1 && $realtime < limit)
            #(10.0);
        restart_edges = fabric_rising_edges - restart_edges;
        checks++;
        if (fabric_reset !== 1'b0)
            fail($sformatf("%s: fabric_reset not released", step));
        else if (restart_edges < 3)
            fail($sformatf("%s: %0d fabric edges in reset after the restart", step, restart_edges));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        #(100000000.0);
        $display("FAIL clock_control: timeout");
        $finish;
    end

    // Power-up from a random state of the mux flip-flops
    task automatic wake_up_random();
        void'($urandom(seed));
        dut.core_source[0].enable      = $urandom;
        dut.core_source[1].enable      = $urandom;
        dut.core_source[2].enable      = $urandom;
        dut.core_source[0].enable_fall = $urandom;
        dut.core_source[1].enable_fall = $urandom;
        dut.core_source[2].enable_fall = $urandom;
        dut.core_source[0].reset_age   = $urandom;
        dut.core_source[1].reset_age   = $urandom;
        dut.core_source[2].reset_age   = $urandom;
        dut.core_source_off            = $urandom;
        dut.core_source_running        = $urandom;
        dut.fabric_source[0].enable    = $urandom;
        dut.fabric_source[1].enable    = $urandom;
        dut.fabric_source[0].reset_age = $urandom;
        dut.fabric_source[1].reset_age = $urandom;
        dut.fabric_source_off          = $urandom;
        dut.fabric_source_running      = $urandom;
        $display("power-up enables: core %b%b%b, fabric %b%b",
                 dut.core_source[2].enable, dut.core_source[1].enable, dut.core_source[0].enable,
                 dut.fabric_source[1].enable, dut.fabric_source[0].enable);
    endtask

    task automatic run_main();
        wake_up_random();
        #(2.0 * FABRIC_RESET_MIN);
        rst_core_n   = 1'b1;
        rst_fabric_n = 1'b1;
        #(30000.0);
        checking = 1'b1;
        expect_core(SOURCE_PHY_A, "power-up");
        expect_fabric(SOURCE_FABRIC, "power-up");

        // Grade switches, both ways, at every phase
        for (int phase = 0; phase < PHASES; phase++) begin
            int changes;

            align(SOURCE_PHY_A, phase);
            changes = grade_active_changes;
            grade_request = 1'b1;
            expect_core(SOURCE_PHY_B, $sformatf("grade to phy_b, phase %0d", phase));
            align(SOURCE_PHY_B, phase);
            grade_request = 1'b0;
            expect_core(SOURCE_PHY_A, $sformatf("grade to phy_a, phase %0d", phase));
            checks++;
            if (grade_active_changes - changes != 2)
                fail($sformatf("grade_active changed %0d times in two switches, phase %0d",
                               grade_active_changes - changes, phase));
        end

        // Entering and leaving shift from each grade, at every phase of the
        // running PHY clock
        for (int grade = 0; grade < 2; grade++) begin
            grade_request = grade[0];
            expect_core(grade_source(grade[0]), "grade before shift");
            for (int phase = 0; phase < PHASES; phase++) begin
                align(grade_source(grade[0]), phase);
                test_mode = 1'b1;
                expect_core(SOURCE_SCAN, $sformatf("enter shift, grade %0d, phase %0d", grade, phase));
                expect_fabric(SOURCE_SCAN, "enter shift");
                align(grade_source(grade[0]), phase);
                test_mode = 1'b0;
                expect_core(grade_source(grade[0]), $sformatf("leave shift, grade %0d, phase %0d", grade, phase));
                expect_fabric(SOURCE_FABRIC, "leave shift");
            end
        end

        // Leaving shift with scan_en falling just after a clk_scan rising
        // edge, and test_mode on that edge or the next. scan_en is the
        // tester's sequence only, since the root gates keep SE low.
        for (int grade = 0; grade < 2; grade++) begin
            for (int delay = 0; delay < 4; delay++) begin
                grade_request = grade[0];
                test_mode = 1'b1;
                expect_core(SOURCE_SCAN, "shift before scan_en");
                align(SOURCE_SCAN, 0);
                scan_en = 1'b1;
                repeat (4) @(posedge clk_scan);
                #(5.0 + 10.0 * delay);
                scan_en = 1'b0;
                if (delay >= 2)
                    @(posedge clk_scan);
                #(5.0 + 5.0 * delay);
                test_mode = 1'b0;
                expect_core(grade_source(grade[0]), $sformatf("scan_en exit, grade %0d, case %0d", grade, delay));
                expect_fabric(SOURCE_FABRIC, "scan_en exit");
            end
        end

        // Core reset at minimum length in each grade and phase
        for (int grade = 0; grade < 2; grade++) begin
            grade_request = grade[0];
            expect_core(grade_source(grade[0]), "grade before core reset");
            for (int phase = 0; phase < PHASES; phase += 2) begin
                align(grade_source(grade[0]), phase);
                pulse_core_reset($sformatf("core reset, grade %0d, phase %0d", grade, phase), 1'b1);
                expect_core(grade_source(grade[0]), "after core reset");
                checks++;
                if (fabric_reset !== 1'b0)
                    fail("core reset reached fabric_reset");
            end
        end

        // Core reset during a grade switch
        for (int delay = 0; delay < 16; delay++) begin
            grade_request = delay[0];
            #(1500.0 * delay);
            pulse_core_reset($sformatf("core reset %0d ns into a switch", delay * 3 / 2), 1'b0);
            expect_core(grade_source(delay[0]), "after core reset in a switch");
        end

        // Fabric reset at minimum length
        for (int phase = 0; phase < PHASES; phase += 2) begin
            align(SOURCE_FABRIC, phase);
            pulse_fabric_reset($sformatf("fabric reset, phase %0d", phase));
            expect_fabric(SOURCE_FABRIC, "after fabric reset");
            checks++;
            if (core_reset !== 1'b0)
                fail("fabric reset reached core_reset");
        end

        // Both resets together
        for (int grade = 0; grade < 2; grade++) begin
            grade_request = grade[0];
            expect_core(grade_source(grade[0]), "grade before both resets");
            align(grade_source(grade[0]), 5);
            fork
                pulse_core_reset("both resets, core", 1'b1);
                pulse_fabric_reset("both resets, fabric");
            join
            expect_core(grade_source(grade[0]), "after both resets");
            expect_fabric(SOURCE_FABRIC, "after both resets");
        end

        // Grade request withdrawn 1 to 6 core cycles after it was made
        for (int grade = 0; grade < 2; grade++) begin
            for (int cycles = 1; cycles <= 6; cycles++) begin
                grade_request = grade[0];
                expect_core(grade_source(grade[0]), "grade before a short request");
                @(posedge core_clock);
                grade_request = !grade[0];
                repeat (cycles) @(posedge core_clock);
                grade_request = grade[0];
                expect_core(grade_source(grade[0]), $sformatf("request of %0d cycles, grade %0d", cycles, grade));
            end
        end

        // Resets with clk_scan stopped and the scan gates left open, as at
        // power-up outside test mode
        for (int grade = 0; grade < 2; grade++) begin
            grade_request = grade[0];
            expect_core(grade_source(grade[0]), "grade before stopping clk_scan");
            scan_running = 1'b0;
            if (clk_scan)
                @(negedge clk_scan);
            checking = 1'b0;
            dut.core_source[2].enable   = 1'b1;
            dut.core_source_off[2]      = 1'b0;
            dut.fabric_source[1].enable = 1'b1;
            dut.fabric_source_off[1]    = 1'b0;
            #(SCAN_HALF);
            checking = 1'b1;
            fork
                pulse_core_reset($sformatf("core reset, clk_scan stopped, grade %0d", grade), 1'b1);
                pulse_fabric_reset("fabric reset, clk_scan stopped");
            join
            expect_core(grade_source(grade[0]), "after reset with clk_scan stopped");
            expect_fabric(SOURCE_FABRIC, "after reset with clk_scan stopped");
        end

        // test_mode rising while the roots restart after a reset. The
        // running flags are then seen for only a cycle or two before the
        // source changes, and the release must not be undone.
        scan_running = 1'b1;
        for (int grade = 0; grade < 2; grade++) begin
            for (int step = 0; step < 30; step++) begin
                grade_request = grade[0];
                test_mode = 1'b0;
                expect_core(grade_source(grade[0]), "grade before a reset and shift entry");
                rst_core_n = 1'b0;
                #(CORE_RESET_MIN);
                rst_core_n = 1'b1;
                #(400.0 * step);
                test_mode = 1'b1;
                wait_release();
                expect_core(SOURCE_SCAN, $sformatf("shift entry %0.1f ns after core reset, grade %0d", 0.4 * step, grade));
                test_mode = 1'b0;
                expect_core(grade_source(grade[0]), "shift exit after core reset");
            end
        end

        for (int step = 0; step < 40; step++) begin
            grade_request = 1'b0;
            test_mode = 1'b0;
            expect_fabric(SOURCE_FABRIC, "fabric before a reset and shift entry");
            rst_fabric_n = 1'b0;
            #(FABRIC_RESET_MIN);
            rst_fabric_n = 1'b1;
            #(1000.0 * step);
            test_mode = 1'b1;
            wait_release();
            expect_fabric(SOURCE_SCAN, $sformatf("shift entry %0d ns after fabric reset", step));
            test_mode = 1'b0;
            expect_fabric(SOURCE_FABRIC, "shift exit after fabric reset");
        end

        // Both resets asserted in test mode after a shift, test_mode falling
        // while they are held, as the tester leaves a shift that scanned data
        for (int grade = 0; grade < 2; grade++) begin
            for (int step = 0; step < 6; step++) begin
                grade_request = grade[0];
                test_mode = 1'b1;
                expect_core(SOURCE_SCAN, "shift before a reset in test mode");
                expect_fabric(SOURCE_SCAN, "shift before a reset in test mode");
                align(SOURCE_SCAN, step);
                rst_core_n   = 1'b0;
                rst_fabric_n = 1'b0;
                #(10000.0 + 3000.0 * step);
                test_mode = 1'b0;
                #(FABRIC_RESET_MIN);
                rst_fabric_n = 1'b1;
                rst_core_n   = 1'b1;
                wait_release();
                expect_core(grade_source(grade[0]), $sformatf("after a reset across the shift exit, grade %0d, step %0d", grade, step));
                expect_fabric(SOURCE_FABRIC, "after a reset across the shift exit");
            end
        end

        // Resets shorter than the minimum must still be released, once
        for (int length = 0; length < 8; length++) begin
            for (int grade = 0; grade < 2; grade++) begin
                grade_request = grade[0];
                expect_core(grade_source(grade[0]), "grade before a short reset");
                align(grade_source(grade[0]), length);
                rst_core_n = 1'b0;
                rst_fabric_n = 1'b0;
                #(300.0 + 1500.0 * length);
                rst_core_n = 1'b1;
                rst_fabric_n = 1'b1;
                wait_release();
                expect_core(grade_source(grade[0]), $sformatf("after a reset of %0d ps, grade %0d", 300 + 1500 * length, grade));
                expect_fabric(SOURCE_FABRIC, "after a short reset");
            end
        end

        // Result
        checks++;
        if (core_phases[SOURCE_PHY_A] == 0 || core_phases[SOURCE_PHY_B] == 0 || core_phases[SOURCE_SCAN] == 0)
            fail("a core source was never seen");
        $display("core high phases: phy_a %0d, phy_b %0d, scan %0d; fabric high phases: fabric %0d, scan %0d",
                 core_phases[SOURCE_PHY_A], core_phases[SOURCE_PHY_B], core_phases[SOURCE_SCAN],
                 fabric_phases[SOURCE_FABRIC], fabric_phases[SOURCE_SCAN]);
    endtask

    // ========================================================================
    // Power-up with both PHY enables at 1
    // ========================================================================

    localparam int ROOT_CORE   = 0;
    localparam int ROOT_FABRIC = 1;

    function automatic string source_name(input int root, input int source);
        if (root == ROOT_FABRIC)
            return (source == 0) ? "fabric" : "fabric scan";
        return (source == 0) ? "phy_a" : (source == 1) ? "phy_b" : "core scan";
    endfunction

    function automatic string shortest(input real width);
        if (width >= 1.0e9)
            return "none";
        return $sformatf("%0.1f ps", width);
    endfunction

    task automatic run_power_up();
        realtime limit;
        realtime core_pin;
        realtime fabric_pin;
        real     core_release_delay;
        real     fabric_release_delay;
        int      core_passed[3];
        int      fabric_passed[2];
        int      core_restart;
        int      fabric_restart;
        int      wake_seed;

        // Wake-up state at time 0, both resets asserted. The age registers
        // start empty, which is the longest close. Odd seeds keep clk_scan
        // stopped, as outside test mode. The generator is seeded from a
        // copy, since $urandom writes its argument back and the clock
        // offsets are taken from the seed later.
        wake_seed = seed;
        void'($urandom(wake_seed));
        scan_running = !seed[0];
        dut.core_source[0].enable        = 1'b1;
        dut.core_source[1].enable        = 1'b1;
        dut.core_source[2].enable        = $urandom;
        dut.core_source[0].enable_fall   = $urandom;
        dut.core_source[1].enable_fall   = $urandom;
        dut.core_source[2].enable_fall   = $urandom;
        dut.core_source[0].ready         = $urandom;
        dut.core_source[1].ready         = $urandom;
        dut.core_source[2].ready         = $urandom;
        dut.core_source[0].reset_age     = '0;
        dut.core_source[1].reset_age     = '0;
        dut.core_source[2].reset_age     = $urandom;
        dut.core_source_off              = $urandom;
        dut.core_source_running          = $urandom;
        dut.fabric_source[0].enable      = 1'b1;
        dut.fabric_source[1].enable      = 1'b1;
        dut.fabric_source[0].enable_fall = $urandom;
        dut.fabric_source[1].enable_fall = $urandom;
        dut.fabric_source[0].ready       = $urandom;
        dut.fabric_source[1].ready       = $urandom;
        dut.fabric_source[0].reset_age   = '0;
        dut.fabric_source[1].reset_age   = $urandom;
        dut.fabric_source_off            = $urandom;
        dut.fabric_source_running        = $urandom;
        if (plant == "one_enable")
            dut.core_source[1].enable = 1'b0;
        recording = 1'b1;

        fork
            // Core pin at its minimum length. The planted release follows
            // the first edge of each PHY clock, before the gates close.
            begin
                if (plant == "early_release") begin
                    fork
                        @(posedge clk_phy_a);
                        @(posedge clk_phy_b);
                    join
                    #(10.0);
                end else begin
                    #(CORE_RESET_MIN);
                end
                checks++;
                if (dut.core_gate_enable !== 3'b000)
                    fail($sformatf("power-up: core gates %b open when rst_core_n rises", dut.core_gate_enable));
                for (int source = 0; source < 3; source++) begin
                    core_passed[source] = core_gated_edges[source];
                    checks++;
                    if (core_passed[source] > GATE_EDGES)
                        fail($sformatf("power-up: %s gate passed %0d edges in reset",
                                       source_name(ROOT_CORE, source), core_passed[source]));
                end

                core_restart_edges = 0;
                rst_core_n = 1'b1;
                core_pin   = $realtime;
                checking   = 1'b1;
                limit = $realtime + SWITCH_TIMEOUT;
                while (core_reset !== 1'b0 && $realtime < limit)
                    #(10.0);
                #(1.0);
                core_release_delay = (core_reset_change - core_pin) / 1000.0;
                core_restart       = core_restart_edges;
                checks++;
                if (core_reset !== 1'b0)
                    fail("power-up: core_reset not released");
                else if (core_restart < RESTART_EDGES)
                    fail($sformatf("power-up: %0d core edges in reset after the restart", core_restart));
            end

            // Fabric pin
            begin
                if (plant == "early_release") begin
                    @(posedge clk_fabric);
                    #(10.0);
                end else begin
                    #(FABRIC_RESET_MIN);
                end
                checks++;
                if (dut.fabric_gate_enable !== 2'b00)
                    fail($sformatf("power-up: fabric gates %b open when rst_fabric_n rises", dut.fabric_gate_enable));
                for (int source = 0; source < 2; source++) begin
                    fabric_passed[source] = fabric_gated_edges[source];
                    checks++;
                    if (fabric_passed[source] > GATE_EDGES)
                        fail($sformatf("power-up: %s gate passed %0d edges in reset",
                                       source_name(ROOT_FABRIC, source), fabric_passed[source]));
                end

                fabric_restart_edges = 0;
                rst_fabric_n = 1'b1;
                fabric_pin   = $realtime;
                limit = $realtime + SWITCH_TIMEOUT;
                while (fabric_reset !== 1'b0 && $realtime < limit)
                    #(10.0);
                #(1.0);
                fabric_release_delay = (fabric_reset_change - fabric_pin) / 1000.0;
                fabric_restart       = fabric_restart_edges;
                checks++;
                if (fabric_reset !== 1'b0)
                    fail("power-up: fabric_reset not released");
                else if (fabric_restart < RESTART_EDGES)
                    fail($sformatf("power-up: %0d fabric edges in reset after the restart", fabric_restart));
            end
        join

        // One gate open at each root, then a switch each way
        expect_core(SOURCE_PHY_A, "power-up");
        checks++;
        if (dut.core_gate_enable !== 3'b001)
            fail($sformatf("power-up: core gates %b after the restart", dut.core_gate_enable));
        expect_fabric(SOURCE_FABRIC, "power-up");
        checks++;
        if (dut.fabric_gate_enable !== 2'b01)
            fail($sformatf("power-up: fabric gates %b after the restart", dut.fabric_gate_enable));
        grade_request = 1'b1;
        expect_core(SOURCE_PHY_B, "power-up, grade to phy_b");
        grade_request = 1'b0;
        expect_core(SOURCE_PHY_A, "power-up, grade to phy_a");

        $display("power-up core: shortest phase %s in reset, %s after release; %0d phases under %0.0f ps, %0d overlaps of two gates",
                 shortest(core_shortest_held), shortest(core_shortest_free), core_short_phases,
                 CORE_MIN_PHASE, core_overlaps);
        $display("power-up core: gated edges in reset phy_a %0d, phy_b %0d, scan %0d; %0d core edges in reset after the restart, released %0.2f ns after the pin",
                 core_passed[0], core_passed[1], core_passed[2], core_restart, core_release_delay);
        $display("power-up fabric: shortest phase %s in reset, %s after release; %0d phases under %0.0f ps; gated edges in reset fabric %0d, scan %0d; %0d fabric edges in reset after the restart, released %0.2f ns after the pin",
                 shortest(fabric_shortest_held), shortest(fabric_shortest_free), fabric_short_phases,
                 FABRIC_MIN_PHASE, fabric_passed[0], fabric_passed[1], fabric_restart, fabric_release_delay);
    endtask

    // ========================================================================
    // Reset pin in the capture window of an opening enable flop
    // ========================================================================

    bit         window_enable     = 1'b0;
    bit         window_held       = 1'b0;
    logic [7:0] window_age;
    logic       window_ready;
    logic       window_running;
    logic       window_off;
    int         window_cases      = 0;
    int         window_most_edges = 0;

    function automatic string held_name(input bit held);
        if (held)
            return "held";
        return "reset";
    endfunction

    function automatic bit opening(input int root, input int source);
        if (root == ROOT_FABRIC) begin
            if (source == 0)
                return dut.fabric_source[0].enable_next === 1'b1 && dut.fabric_source[0].enable === 1'b0;
            return dut.fabric_source[1].enable_next === 1'b1 && dut.fabric_source[1].enable === 1'b0;
        end
        case (source)
            0:       return dut.core_source[0].enable_next === 1'b1 && dut.core_source[0].enable === 1'b0;
            1:       return dut.core_source[1].enable_next === 1'b1 && dut.core_source[1].enable === 1'b0;
            default: return dut.core_source[2].enable_next === 1'b1 && dut.core_source[2].enable === 1'b0;
        endcase
    endfunction

    function automatic real source_half(input int root, input int source);
        if (root == ROOT_FABRIC)
            return (source == 0) ? FABRIC_HALF : SCAN_HALF;
        return (source == 0) ? PHY_A_HALF : (source == 1) ? PHY_B_HALF : SCAN_HALF;
    endfunction

    task automatic source_edge(input int root, input int source);
        if (root == ROOT_FABRIC && source == 0)
            @(posedge clk_fabric);
        else if (root == ROOT_CORE && source == 0)
            @(posedge clk_phy_a);
        else if (root == ROOT_CORE && source == 1)
            @(posedge clk_phy_b);
        else
            @(posedge clk_scan);
    endtask

    // D of each flop of the opening edge as it is without the reset
`define WINDOW_SAMPLE(unit) \
    begin \
        window_age     = unit.in_reset ? {unit.reset_age, 1'b1} : '0; \
        window_ready   = unit.selected & unit.others_off & !unit.in_reset; \
        window_running = unit.enable_next & !unit.in_reset; \
        window_off     = !unit.enable_next & !unit.enable_fall; \
    end

`define WINDOW_DEPOSIT(unit, off, running) \
    begin \
        unit.enable = window_enable; \
        if (window_held) begin \
            unit.reset_age = window_age; \
            unit.ready     = window_ready; \
            off            = window_off; \
            running        = window_running; \
        end \
    end

    task automatic window_sample(input int root, input int source);
        if (root == ROOT_FABRIC && source == 0)
            `WINDOW_SAMPLE(dut.fabric_source[0])
        else if (root == ROOT_FABRIC)
            `WINDOW_SAMPLE(dut.fabric_source[1])
        else if (source == 0)
            `WINDOW_SAMPLE(dut.core_source[0])
        else if (source == 1)
            `WINDOW_SAMPLE(dut.core_source[1])
        else
            `WINDOW_SAMPLE(dut.core_source[2])
    endtask

    task automatic window_deposit(input int root, input int source);
        if (plant == "window_shut")
            window_enable = 1'b0;
        if (root == ROOT_FABRIC && source == 0)
            `WINDOW_DEPOSIT(dut.fabric_source[0], dut.fabric_source_off[0], dut.fabric_source_running[0])
        else if (root == ROOT_FABRIC)
            `WINDOW_DEPOSIT(dut.fabric_source[1], dut.fabric_source_off[1], dut.fabric_source_running[1])
        else if (source == 0)
            `WINDOW_DEPOSIT(dut.core_source[0], dut.core_source_off[0], dut.core_source_running[0])
        else if (source == 1)
            `WINDOW_DEPOSIT(dut.core_source[1], dut.core_source_off[1], dut.core_source_running[1])
        else
            `WINDOW_DEPOSIT(dut.core_source[2], dut.core_source_off[2], dut.core_source_running[2])

        // Planted: the other PHY enable is set as well
        if (plant == "both_open" && root == ROOT_CORE && source == 0)
            dut.core_source[1].enable = 1'b1;
        else if (plant == "both_open" && root == ROOT_CORE && source == 1)
            dut.core_source[0].enable = 1'b1;
    endtask

    // The pin falls WINDOW_LEAD before the edge on which the enable flop
    // opens, so the zero-delay flops take the reset. The flop's other
    // outcome, and the other flops of the edge keeping their old values,
    // are deposited 1 ps after the edge, while the ICG latch is still shut.
    task automatic window_reset(input int root, input int source, input string step);
        string   name;
        string   label;
        bit      found;
        realtime edge_time;
        realtime pin_time;
        realtime closed;
        real     reset_length;
        int      first_gated;
        int      passed;
        int      restart;

        name  = source_name(root, source);
        label = $sformatf("%s, enable %0d, other flops %s", step, window_enable,
                          held_name(window_held));

        // Opening edge
        found = 1'b0;
        for (int poll = 0; poll < 400 && !found; poll++) begin
            source_edge(root, source);
            #(0.1);
            found = opening(root, source);
        end
        checks++;
        if (!found) begin
            fail($sformatf("%s: %s never opened", label, name));
            return;
        end
        edge_time = $realtime - 0.1 + 2.0 * source_half(root, source);
        window_sample(root, source);

        // Pin inside the capture window
        #(edge_time - WINDOW_LEAD - $realtime);
        if (root == ROOT_CORE)
            rst_core_n = 1'b0;
        else
            rst_fabric_n = 1'b0;
        pin_time    = $realtime;
        first_gated = (root == ROOT_CORE) ? core_gated_edges[source] : fabric_gated_edges[source];
        #(0.1);
        checks++;
        if (opening(root, source))
            fail($sformatf("%s: the pin did not reach the %s enable input", label, name));
        source_edge(root, source);
        checks++;
        if ($realtime < edge_time - 0.5 || $realtime > edge_time + 0.5)
            fail($sformatf("%s: %s edge at %0.1f ps, expected at %0.1f ps", label, name, $realtime, edge_time));

        // Outcome of the edge
        #(1.0);
        window_opening = 1'b1;
        window_deposit(root, source);
        #(0.1);
        window_opening = 1'b0;

        // Every gate shut when the pin rises at the minimum length
        reset_length = (root == ROOT_CORE) ? CORE_RESET_MIN : FABRIC_RESET_MIN;
        #(pin_time + reset_length - $realtime);
        passed = ((root == ROOT_CORE) ? core_gated_edges[source] : fabric_gated_edges[source]) - first_gated;
        closed = (root == ROOT_CORE) ? core_gate_closed[source] : fabric_gate_closed[source];
        checks++;
        if ((root == ROOT_CORE) ? (dut.core_gate_enable !== 3'b000) : (dut.fabric_gate_enable !== 2'b00))
            fail($sformatf("%s: gates open at the end of the reset", label));
        else if (passed > GATE_EDGES)
            fail($sformatf("%s: %s gate passed %0d edges in reset", label, name, passed));

        // Restart
        core_restart_edges   = 0;
        fabric_restart_edges = 0;
        if (root == ROOT_CORE)
            rst_core_n = 1'b1;
        else
            rst_fabric_n = 1'b1;
        wait_release();
        #(1.0);
        restart = (root == ROOT_CORE) ? core_restart_edges : fabric_restart_edges;
        checks++;
        if (core_reset !== 1'b0 || fabric_reset !== 1'b0)
            fail($sformatf("%s: reset not released", label));
        else if (restart < RESTART_EDGES)
            fail($sformatf("%s: %0d edges in reset after the restart", label, restart));

        window_cases++;
        if (passed > window_most_edges)
            window_most_edges = passed;
        if (passed > 0)
            $display("capture window, %s: %s gate passed %0d edges in reset, shut %0.2f ns after the pin; %0d edges in reset after the restart",
                     label, name, passed, (closed - pin_time) / 1000.0, restart);
        else
            $display("capture window, %s: %s gate stayed shut; %0d edges in reset after the restart",
                     label, name, restart);
    endtask

    task automatic run_capture_window();
        wake_up_random();
        #(2.0 * FABRIC_RESET_MIN);
        rst_core_n   = 1'b1;
        rst_fabric_n = 1'b1;
        #(30000.0);
        checking = 1'b1;
        expect_core(SOURCE_PHY_A, "power-up");
        expect_fabric(SOURCE_FABRIC, "power-up");
        recording = 1'b1;

        for (int outcome = 0; outcome < 4; outcome++) begin
            window_enable = outcome[0];
            window_held   = outcome[1];

            // Restart after a core reset
            rst_core_n = 1'b0;
            #(CORE_RESET_MIN);
            rst_core_n = 1'b1;
            window_reset(ROOT_CORE, 0, "phy_a at the restart");
            expect_core(SOURCE_PHY_A, "after phy_a at the restart");

            // Grade switches
            grade_request = 1'b1;
            window_reset(ROOT_CORE, 1, "phy_b at a grade switch");
            expect_core(SOURCE_PHY_B, "after phy_b at a grade switch");
            grade_request = 1'b0;
            window_reset(ROOT_CORE, 0, "phy_a at a grade switch");
            expect_core(SOURCE_PHY_A, "after phy_a at a grade switch");

            // Shift entry and exit from each grade
            for (int grade = 0; grade < 2; grade++) begin
                grade_request = grade[0];
                expect_core(grade_source(grade[0]), "grade before shift");
                test_mode = 1'b1;
                window_reset(ROOT_CORE, 2, $sformatf("core scan at shift entry, grade %0d", grade));
                expect_core(SOURCE_SCAN, "after core scan at shift entry");
                expect_fabric(SOURCE_SCAN, "after core scan at shift entry");
                test_mode = 1'b0;
                window_reset(ROOT_CORE, grade, $sformatf("%s at shift exit", source_name(ROOT_CORE, grade)));
                expect_core(grade_source(grade[0]), "after shift exit");
                expect_fabric(SOURCE_FABRIC, "after shift exit");
            end
            grade_request = 1'b0;
            expect_core(SOURCE_PHY_A, "grade before the fabric cases");

            // Fabric restart, shift entry and exit
            rst_fabric_n = 1'b0;
            #(FABRIC_RESET_MIN);
            rst_fabric_n = 1'b1;
            window_reset(ROOT_FABRIC, 0, "fabric at the restart");
            expect_fabric(SOURCE_FABRIC, "after fabric at the restart");
            test_mode = 1'b1;
            window_reset(ROOT_FABRIC, 1, "fabric scan at shift entry");
            expect_fabric(SOURCE_SCAN, "after fabric scan at shift entry");
            expect_core(SOURCE_SCAN, "after fabric scan at shift entry");
            test_mode = 1'b0;
            window_reset(ROOT_FABRIC, 0, "fabric at shift exit");
            expect_fabric(SOURCE_FABRIC, "after fabric at shift exit");
            expect_core(SOURCE_PHY_A, "after fabric at shift exit");
        end

        checks++;
        if (window_most_edges == 0)
            fail("no gate opened in a capture window");
        $display("capture window: %0d cases, at most %0d gated edges in reset; shortest core phase %s in reset, %s out of reset; fabric %s, %s",
                 window_cases, window_most_edges, shortest(core_shortest_held), shortest(core_shortest_free),
                 shortest(fabric_shortest_held), shortest(fabric_shortest_free));
    endtask

    // ========================================================================
    // Case selection and result
    // ========================================================================

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("case=%s", test_case));
        void'($value$plusargs("plant=%s", plant));
        void'($value$plusargs("phy_b_shift=%f", phy_b_shift));
        if (plant == "")
            $display("case %s, seed %0d, phy_b shift %0.1f ps, tree insertion %0d ps",
                     test_case, seed, phy_b_shift, `TREE_INSERTION);
        else
            $display("case %s, seed %0d, phy_b shift %0.1f ps, tree insertion %0d ps, planted %s",
                     test_case, seed, phy_b_shift, `TREE_INSERTION, plant);

        // Power-up deposits its wake-up state before the first clock edge
        if (test_case == "power_up") begin
            run_power_up();
        end else if (test_case == "capture_window") begin
            #(1.0);
            run_capture_window();
        end else if (test_case == "main") begin
            #(1.0);
            run_main();
        end else begin
            fail($sformatf("unknown case %s", test_case));
        end

        if (errors == 0)
            $display("PASS clock_control: %0d checks", checks);
        else
            $display("FAIL clock_control: %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
