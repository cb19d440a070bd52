// ============================================================================
// clock_control.sv : glitch-free root clock muxes and reset synchronizers
// ============================================================================

module clock_control (
    input  logic clk_phy_a,
    input  logic clk_phy_b,
    input  logic clk_fabric,
    input  logic clk_scan,
    input  logic rst_core_n,
    input  logic rst_fabric_n,
    input  logic test_mode,
    input  logic grade_select,
    output logic core_clock,
    output logic fabric_clock,
    output logic core_reset,
    output logic fabric_reset,
    output logic core_reset_in_fabric,
    output logic grade_active
);

    localparam int PHY_A       = 0;
    localparam int PHY_B       = 1;
    localparam int CORE_SCAN   = 2;
    localparam int FABRIC      = 0;
    localparam int FABRIC_SCAN = 1;

    // A running source closes after this many of its own edges in reset
    localparam int CLOSE_EDGES = 4;

    // ========================================================================
    // Core mux sources
    // ========================================================================

    logic [2:0] core_source_clock;
    logic [2:0] core_source_reset;
    logic [2:0] core_source_off;
    logic [2:0] core_source_running;
    logic [2:0] core_gate_enable;
    logic [2:0] core_gated_clock;

    assign core_source_clock = {clk_scan, clk_phy_b, clk_phy_a};

    for (genvar source = 0; source < 3; source++) begin : core_source
        logic                   selected;
        logic                   others_off;
        logic [CLOSE_EDGES-1:0] reset_age;
        logic                   ready;
        logic                   enable;
        logic                   enable_next;
        logic                   enable_fall;
        logic                   in_reset;
        logic                   closing;

        // Reset seen on this source clock
        synchronizer #(
            .ASYNC_RESET (1'b1),
            .RESET_VALUE (1'b1)
        ) u_reset_sync (
            .clock    (core_source_clock[source]),
            .reset    (!rst_core_n),
            .data_in  (1'b0),
            .data_out (in_reset)
        );

        assign core_source_reset[source] = in_reset;
        assign closing = reset_age[CLOSE_EDGES-1];

        // Select and off flags seen on this source clock
        if (source == CORE_SCAN) begin : decode
            logic [2:0] seen;

            synchronizer #(
                .WIDTH (3)
            ) u_status_sync (
                .clock    (core_source_clock[source]),
                .reset    (1'b0),
                .data_in  ({test_mode, core_source_off[PHY_B], core_source_off[PHY_A]}),
                .data_out (seen)
            );

            assign selected   = seen[2];
            assign others_off = seen[1] & seen[0];
        end else begin : decode
            localparam int OTHER = (source == PHY_A) ? PHY_B : PHY_A;

            logic [5:0] seen;
            logic       grade_b;

            // The scan source is also off while its reset holds its gate shut
            synchronizer #(
                .WIDTH (6)
            ) u_status_sync (
                .clock    (core_source_clock[source]),
                .reset    (1'b0),
                .data_in  ({test_mode, grade_select, core_reset, core_source_off[OTHER],
                            core_source_off[CORE_SCAN], core_source_reset[CORE_SCAN]}),
                .data_out (seen)
            );

            // phy_a is the grade while core is in reset, so the mux restarts there
            assign grade_b    = seen[4] & !seen[3];
            assign selected   = !seen[5] & ((source == PHY_B) ? grade_b : !grade_b);
            assign others_off = seen[2] & (seen[1] | seen[0]);
        end

        // A source opens only after it has seen every other source off in
        // two successive cycles. A reset never opens a gate, and a running
        // PHY source keeps its clock for CLOSE_EDGES edges so that core logic
        // is reset on them.
        always_comb begin
            if (enable) begin
                if (in_reset)
                    enable_next = (source != CORE_SCAN) && !closing;
                else
                    enable_next = selected;
            end else begin
                enable_next = ready & selected & others_off & !in_reset;
            end
        end

        always_ff @(posedge core_source_clock[source]) begin
            reset_age <= in_reset ? {reset_age[CLOSE_EDGES-2:0], 1'b1} : '0;
            ready     <= selected & others_off & !in_reset;
            enable    <= enable_next;
        end

        // The gate passes the high phase in which the enable falls, so the
        // source counts as off only once the falling-edge copy is low too.
        always_ff @(negedge core_source_clock[source]) begin
            enable_fall <= enable;
        end

        // Flags for the other sources and for core
        always_ff @(posedge core_source_clock[source]) begin
            core_source_off[source]     <= !enable_next & !enable_fall;
            core_source_running[source] <= enable_next & !in_reset;
        end

        // clk_scan may be stopped outside test mode, so its reset shuts the
        // scan gate at once instead of after CLOSE_EDGES edges.
        if (source == CORE_SCAN) begin : gate
            assign core_gate_enable[source] = enable & !in_reset;
        end else begin : gate
            assign core_gate_enable[source] = enable;
        end
    end

    // ========================================================================
    // Core root
    // ========================================================================

    // Root gates keep their test enable low. Opening them with scan_en would
    // merge the sources at the root.
    clock_gate u_core_gate_phy_a (
        .clock       (clk_phy_a),
        .enable      (core_gate_enable[PHY_A]),
        .test_enable (1'b0),
        .gated_clock (core_gated_clock[PHY_A])
    );

    clock_gate u_core_gate_phy_b (
        .clock       (clk_phy_b),
        .enable      (core_gate_enable[PHY_B]),
        .test_enable (1'b0),
        .gated_clock (core_gated_clock[PHY_B])
    );

    clock_gate u_core_gate_scan (
        .clock       (clk_scan),
        .enable      (core_gate_enable[CORE_SCAN]),
        .test_enable (1'b0),
        .gated_clock (core_gated_clock[CORE_SCAN])
    );

    clock_mux_cell #(
        .INPUTS (3)
    ) u_core_join (
        .clocks    (core_gated_clock),
        .clock_out (core_clock)
    );

    // ========================================================================
    // Core reset
    // ========================================================================

    logic [2:0] core_running_seen;

    synchronizer #(
        .WIDTH       (3),
        .ASYNC_RESET (1'b1)
    ) u_core_running_sync (
        .clock    (core_clock),
        .reset    (!rst_core_n),
        .data_in  (core_source_running),
        .data_out (core_running_seen)
    );

    // The running flags may only release the reset. At a change of source
    // the sample on the old source's last edge can already show it stopped,
    // so once a source has been seen running, the release is held until
    // the pin asserts again. The release flop is cleared through a reset
    // synchronizer of its own, which lets go on the second core edge after
    // the restart, the first at which a running flag can be seen.
    logic core_release_clear;
    logic core_release;

    synchronizer #(
        .ASYNC_RESET (1'b1),
        .RESET_VALUE (1'b1)
    ) u_core_release_clear_sync (
        .clock    (core_clock),
        .reset    (!rst_core_n),
        .data_in  (1'b0),
        .data_out (core_release_clear)
    );

    synchronizer #(
        .STAGES      (1),
        .ASYNC_RESET (1'b1)
    ) u_core_release (
        .clock    (core_clock),
        .reset    (core_release_clear),
        .data_in  (core_release | (|core_running_seen)),
        .data_out (core_release)
    );

    synchronizer #(
        .ASYNC_RESET (1'b1),
        .RESET_VALUE (1'b1)
    ) u_core_reset_sync (
        .clock    (core_clock),
        .reset    (!rst_core_n),
        .data_in  (!(core_release | (|core_running_seen))),
        .data_out (core_reset)
    );

    assign grade_active = core_running_seen[PHY_B];

    // ========================================================================
    // Fabric mux sources
    // ========================================================================

    logic [1:0] fabric_source_clock;
    logic [1:0] fabric_source_reset;
    logic [1:0] fabric_source_off;
    logic [1:0] fabric_source_running;
    logic [1:0] fabric_gate_enable;
    logic [1:0] fabric_gated_clock;

    assign fabric_source_clock = {clk_scan, clk_fabric};

    for (genvar source = 0; source < 2; source++) begin : fabric_source
        logic                   selected;
        logic                   others_off;
        logic [CLOSE_EDGES-1:0] reset_age;
        logic                   ready;
        logic                   enable;
        logic                   enable_next;
        logic                   enable_fall;
        logic                   in_reset;
        logic                   closing;

        // Reset seen on this source clock
        synchronizer #(
            .ASYNC_RESET (1'b1),
            .RESET_VALUE (1'b1)
        ) u_reset_sync (
            .clock    (fabric_source_clock[source]),
            .reset    (!rst_fabric_n),
            .data_in  (1'b0),
            .data_out (in_reset)
        );

        assign fabric_source_reset[source] = in_reset;
        assign closing = reset_age[CLOSE_EDGES-1];

        // Select and off flags seen on this source clock
        if (source == FABRIC_SCAN) begin : decode
            logic [1:0] seen;

            synchronizer #(
                .WIDTH (2)
            ) u_status_sync (
                .clock    (fabric_source_clock[source]),
                .reset    (1'b0),
                .data_in  ({test_mode, fabric_source_off[FABRIC]}),
                .data_out (seen)
            );

            assign selected   = seen[1];
            assign others_off = seen[0];
        end else begin : decode
            logic [2:0] seen;

            synchronizer #(
                .WIDTH (3)
            ) u_status_sync (
                .clock    (fabric_source_clock[source]),
                .reset    (1'b0),
                .data_in  ({test_mode, fabric_source_off[FABRIC_SCAN],
                            fabric_source_reset[FABRIC_SCAN]}),
                .data_out (seen)
            );

            assign selected   = !seen[2];
            assign others_off = seen[1] | seen[0];
        end

        // Interlock as at the core root
        always_comb begin
            if (enable) begin
                if (in_reset)
                    enable_next = (source != FABRIC_SCAN) && !closing;
                else
                    enable_next = selected;
            end else begin
                enable_next = ready & selected & others_off & !in_reset;
            end
        end

        always_ff @(posedge fabric_source_clock[source]) begin
            reset_age <= in_reset ? {reset_age[CLOSE_EDGES-2:0], 1'b1} : '0;
            ready     <= selected & others_off & !in_reset;
            enable    <= enable_next;
        end

        always_ff @(negedge fabric_source_clock[source]) begin
            enable_fall <= enable;
        end

        // Flags for the other source and for fabric
        always_ff @(posedge fabric_source_clock[source]) begin
            fabric_source_off[source]     <= !enable_next & !enable_fall;
            fabric_source_running[source] <= enable_next & !in_reset;
        end

        if (source == FABRIC_SCAN) begin : gate
            assign fabric_gate_enable[source] = enable & !in_reset;
        end else begin : gate
            assign fabric_gate_enable[source] = enable;
        end
    end

    // ========================================================================
    // Fabric root
    // ========================================================================

    clock_gate u_fabric_gate_fabric (
        .clock       (clk_fabric),
        .enable      (fabric_gate_enable[FABRIC]),
        .test_enable (1'b0),
        .gated_clock (fabric_gated_clock[FABRIC])
    );

    clock_gate u_fabric_gate_scan (
        .clock       (clk_scan),
        .enable      (fabric_gate_enable[FABRIC_SCAN]),
        .test_enable (1'b0),
        .gated_clock (fabric_gated_clock[FABRIC_SCAN])
    );

    clock_mux_cell #(
        .INPUTS (2)
    ) u_fabric_join (
        .clocks    (fabric_gated_clock),
        .clock_out (fabric_clock)
    );

    // ========================================================================
    // Fabric resets
    // ========================================================================

    logic [1:0] fabric_running_seen;

    synchronizer #(
        .WIDTH       (2),
        .ASYNC_RESET (1'b1)
    ) u_fabric_running_sync (
        .clock    (fabric_clock),
        .reset    (!rst_fabric_n),
        .data_in  (fabric_source_running),
        .data_out (fabric_running_seen)
    );

    // Released once, as at the core root
    logic fabric_release_clear;
    logic fabric_release;

    synchronizer #(
        .ASYNC_RESET (1'b1),
        .RESET_VALUE (1'b1)
    ) u_fabric_release_clear_sync (
        .clock    (fabric_clock),
        .reset    (!rst_fabric_n),
        .data_in  (1'b0),
        .data_out (fabric_release_clear)
    );

    synchronizer #(
        .STAGES      (1),
        .ASYNC_RESET (1'b1)
    ) u_fabric_release (
        .clock    (fabric_clock),
        .reset    (fabric_release_clear),
        .data_in  (fabric_release | (|fabric_running_seen)),
        .data_out (fabric_release)
    );

    synchronizer #(
        .ASYNC_RESET (1'b1),
        .RESET_VALUE (1'b1)
    ) u_fabric_reset_sync (
        .clock    (fabric_clock),
        .reset    (!rst_fabric_n),
        .data_in  (!(fabric_release | (|fabric_running_seen))),
        .data_out (fabric_reset)
    );

    // Level synchronizer, so both edges reach live fabric logic on fabric
    // edges. While both resets are asserted it is set at once, because the
    // fabric root may not run before the core reset ends (power-up with both
    // resets together), and fabric must still clear its request toggle.
    synchronizer #(
        .ASYNC_RESET (1'b1),
        .RESET_VALUE (1'b1)
    ) u_core_reset_in_fabric_sync (
        .clock    (fabric_clock),
        .reset    (fabric_reset & core_reset),
        .data_in  (core_reset),
        .data_out (core_reset_in_fabric)
    );

endmodule
