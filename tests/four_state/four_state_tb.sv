// ============================================================================
// four_state_tb.sv : unknown values on control outputs after reset
// ============================================================================

`timescale 1ps/100fs

module four_state_tb;

    // ========================================================================
    // Clocks and times
    // ========================================================================

    localparam real PHY_A_HALF       = 555.5;
    localparam real PHY_B_HALF       = 833.5;
    localparam real FABRIC_HALF      = 2000.0;
    localparam real SCAN_HALF        = 5000.0;
    localparam real CORE_RESET_MIN   = 12000.0;
    localparam real FABRIC_RESET_MIN = 24000.0;
    localparam real CORE_RELEASE     = 9000.0;
    localparam real DRAIN            = 300000.0;
    localparam real SETTLE           = 100000.0;

    logic clk_phy_a    = 1'b0;
    logic clk_phy_b    = 1'b0;
    logic clk_fabric   = 1'b0;
    logic clk_scan     = 1'b0;
    logic rst_core_n   = 1'b0;
    logic rst_fabric_n = 1'b0;
    logic test_mode    = 1'b0;
    logic scan_en      = 1'b0;

    // Offsets keep the sources from sharing edges
    initial begin
        #(137.3);
        forever #(PHY_A_HALF) clk_phy_a = !clk_phy_a;
    end

    initial begin
        #(411.9);
        forever #(PHY_B_HALF) clk_phy_b = !clk_phy_b;
    end

    initial begin
        #(903.7);
        forever #(FABRIC_HALF) clk_fabric = !clk_fabric;
    end

    initial begin
        #(2971.1);
        forever #(SCAN_HALF) clk_scan = !clk_scan;
    end

    // ========================================================================
    // Inputs
    // ========================================================================

    logic [32:0]  scan_in      = 'x;
    logic [55:0]  ca_data      = 'x;
    logic [7:0]   ca_par       = 'x;
    logic [3:0]   ca_cs_n      = 'x;
    logic [319:0] dq_rx_data   = 'x;
    logic [39:0]  dq_wl_sample = 'x;
    logic         ahb_hsel     = 'x;
    logic [11:0]  ahb_haddr    = 'x;
    logic [1:0]   ahb_htrans   = 'x;
    logic         ahb_hwrite   = 'x;
    logic [2:0]   ahb_hsize    = 'x;
    logic [2:0]   ahb_hburst   = 'x;
    logic [3:0]   ahb_hprot    = 'x;
    logic [31:0]  ahb_hwdata   = 'x;
    logic         ahb_hready   = 'x;
    logic         seq_grade    = 'x;

    // ========================================================================
    // Outputs
    // ========================================================================

    logic [32:0]  scan_out;
    logic         alert_n;
    logic [319:0] dq_tx_data;
    logic [79:0]  dq_tx_oe;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;
    logic         seq_idle;
    logic         seq_grade_ack;
    logic         seq_fail;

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
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .seq_grade     (seq_grade),
        .seq_idle      (seq_idle),
        .seq_grade_ack (seq_grade_ack),
        .seq_fail      (seq_fail)
    );

    // ========================================================================
    // Failure records
    // ========================================================================

    // One record per output, kept from its first failing sample
    localparam int OUTPUTS = 10;

    string    output_name [OUTPUTS] = '{"alert_n", "dq_tx_oe", "seq_idle", "seq_grade_ack",
                                        "seq_fail", "ahb_hreadyout", "ahb_hresp",
                                        "dq_tx_data", "dq_tx_data while dq_tx_oe low",
                                        "macro ce_in, we_in or addr_in"};
    int       fail_count  [OUTPUTS];
    realtime  first_fail  [OUTPUTS];
    realtime  last_fail   [OUTPUTS];
    string    first_value [OUTPUTS];
    int       samples         = 0;
    bit       core_checking   = 1'b0;
    bit       fabric_checking = 1'b0;

    task automatic record(input int index, input string value);
        if (fail_count[index] == 0) begin
            first_fail[index]  = $realtime;
            first_value[index] = value;
        end
        last_fail[index] = $realtime;
        fail_count[index]++;
    endtask

    function automatic string unknown_bits(input logic [319:0] value, input int width);
        string list;
        int    found;

        list  = "";
        found = 0;
        for (int i = 0; i < width; i++) begin
            if ($isunknown(value[i])) begin
                if (found < 8)
                    list = {list, $sformatf(" %0d", i)};
                found++;
            end
        end
        if (found == 0)
            return "known";
        return $sformatf("%0d bits unknown, first:%s", found, list);
    endfunction

    // ========================================================================
    // Core-domain outputs
    // ========================================================================

    // Sampled mid-cycle of phy_a, which drives core after a reset
    always @(negedge clk_phy_a) begin
        if (core_checking) begin
            logic [319:0] driven_low;

            samples++;
            if ($isunknown(alert_n))
                record(0, $sformatf("%b", alert_n));
            if ($isunknown(dq_tx_oe))
                record(1, unknown_bits(dq_tx_oe, 80));
            if ($isunknown(seq_idle))
                record(2, $sformatf("%b", seq_idle));
            if ($isunknown(seq_grade_ack))
                record(3, $sformatf("%b", seq_grade_ack));
            if ($isunknown(seq_fail))
                record(4, $sformatf("%b", seq_fail));
            if ($isunknown(dq_tx_data))
                record(7, unknown_bits(dq_tx_data, 320));

            // Data bit 32n + 8l + u belongs to enable 8n + u
            driven_low = '0;
            for (int bit_index = 0; bit_index < 320; bit_index++) begin
                int enable_index;

                enable_index = 8 * (bit_index / 32) + bit_index % 8;
                if (dq_tx_oe[enable_index] === 1'b0 && dq_tx_data[bit_index] !== 1'b0)
                    driven_low[bit_index] = 1'b1;
            end
            if (driven_low != '0)
                record(8, $sformatf("%0d bits not 0", $countones(driven_low)));
        end
    end

    // ========================================================================
    // Fabric-domain outputs
    // ========================================================================

    // Known from the fall of rst_fabric_n, since the port's reset
    // synchronizer asserts at the pin
    always @(negedge clk_fabric) begin
        if (fabric_checking) begin
            if ($isunknown(ahb_hreadyout))
                record(5, $sformatf("%b", ahb_hreadyout));
            if ($isunknown(ahb_hresp))
                record(6, $sformatf("%b", ahb_hresp));
        end
    end

    // ========================================================================
    // Netlist macros and flip-flops
    // ========================================================================

`ifdef NETLIST
    `include "macro_checks.svh"

    task automatic flop_census();
        int total   = 0;
        int unknown = 0;

        `include "flop_census.svh"
        $display("FLOPS %0d of %0d unknown at %0.3f ns", unknown, total, $realtime / 1000.0);
    endtask
`endif

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int failed;

        foreach (fail_count[i])
            fail_count[i] = 0;
        fabric_checking = 1'b1;

        // Power-up, both resets at their minimum low times, then CA
        // deselect, grade A and bus idle
        fork
            begin
                #(CORE_RESET_MIN);
                rst_core_n = 1'b1;
                ca_cs_n    = 4'b1111;
                seq_grade  = 1'b0;

                // core_reset ends 8 to 9 ns after the pin
                #(CORE_RELEASE);
                core_checking = 1'b1;
                $display("RELEASE power-up, core outputs checked from %0.3f ns", $realtime / 1000.0);
            end
            begin
                #(FABRIC_RESET_MIN);
                rst_fabric_n = 1'b1;
                @(posedge clk_fabric);
                ahb_hsel = 1'b0;
            end
        join

        // Pipelines drain, then every flip-flop is counted
        #(DRAIN);
`ifdef NETLIST
        flop_census();
`endif

        // Each reset alone at its minimum low time
        rst_core_n = 1'b0;
        #(CORE_RESET_MIN);
        rst_core_n = 1'b1;
        $display("RELEASE core alone at %0.3f ns", $realtime / 1000.0);
        #(SETTLE);

        rst_fabric_n = 1'b0;
        #(FABRIC_RESET_MIN);
        rst_fabric_n = 1'b1;
        $display("RELEASE fabric alone at %0.3f ns", $realtime / 1000.0);
        #(SETTLE);
        core_checking   = 1'b0;
        fabric_checking = 1'b0;

        // Bus data and scan outputs carry no meaning here
        $display("INFO ahb_hrdata %s", unknown_bits(ahb_hrdata, 32));
        $display("INFO scan_out %s", unknown_bits(scan_out, 33));

        // Both domains must have left reset, or the outputs only show reset values
        failed = 0;
        if (dut.core_reset !== 1'b0) begin
            $display("ERROR core_reset is %b at the end", dut.core_reset);
            failed++;
        end
        if (ahb_hreadyout !== 1'b1) begin
            $display("ERROR ahb_hreadyout is %b at the end", ahb_hreadyout);
            failed++;
        end

        for (int i = 0; i < OUTPUTS; i++) begin
            if (fail_count[i] != 0) begin
                $display("ERROR %s: %0d samples, first at %0.3f ns (%s), last at %0.3f ns",
                         output_name[i], fail_count[i], first_fail[i] / 1000.0, first_value[i],
                         last_fail[i] / 1000.0);
                failed++;
            end
        end

        if (samples == 0) begin
            $display("FAIL four_state no samples taken");
        end else if (failed == 0) begin
            $display("PASS four_state %0d core samples", samples);
        end else begin
            $display("FAIL four_state %0d outputs unknown or wrong", failed);
        end
        $finish;
    end

endmodule
