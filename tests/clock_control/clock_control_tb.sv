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

    // Offsets keep the four sources out of phase with each other, and move
    // with the seed
    int seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
    end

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

    initial begin
        #(1.0);
        #(offset(1, 611.9));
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

    // A reset may close a gate but never open one
    always @(posedge dut.core_gate_enable[0]) if (checking && dut.core_source_reset[0]) fail("phy_a gate opened in reset");
    always @(posedge dut.core_gate_enable[1]) if (checking && dut.core_source_reset[1]) fail("phy_b gate opened in reset");
    always @(posedge dut.core_gate_enable[2]) if (checking && dut.core_source_reset[2]) fail("core scan gate opened in reset");
    always @(posedge dut.fabric_gate_enable[0]) if (checking && dut.fabric_source_reset[0]) fail("fabric gate opened in reset");
    always @(posedge dut.fabric_gate_enable[1]) if (checking && dut.fabric_source_reset[1]) fail("fabric scan gate opened in reset");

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

    initial begin
        #(1.0);
        $display("seed %0d, tree insertion %0d ps", seed, `TREE_INSERTION);

        // Power-up from a random state of the mux flip-flops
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
        if (errors == 0)
            $display("PASS clock_control: %0d checks", checks);
        else
            $display("FAIL clock_control: %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
