// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ============================================================================

`timescale 1ps/100fs

module scan_shift_tb;

    // Chain lengths and inversions from the netlist trace
    `include "trace.svh"

    // ========================================================================
    // Clocks and times
    // ========================================================================

    localparam real PHY_A_HALF    = 555.5;
    localparam real PHY_B_HALF    = 833.5;
    localparam real FABRIC_HALF   = 2000.0;
    localparam real SCAN_HALF     = 5000.0;
    localparam real RESET_LOW     = 100000.0;
    localparam real FUNCTIONAL    = 200000.0;
    localparam int  SWITCH_CYCLES = 40;

    // Zeros, one marker bit, random bits, zeros
    localparam int PREAMBLE = MAX_LENGTH + 8;
    localparam int RANDOM   = MAX_LENGTH + 8;
    localparam int TAIL     = MAX_LENGTH + 8;
    localparam int MARKER   = PREAMBLE;
    localparam int CYCLES   = PREAMBLE + 1 + RANDOM + TAIL;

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
    // Ports
    // ========================================================================

    logic [32:0]  scan_in      = '0;
    logic [55:0]  ca_data      = '0;
    logic [7:0]   ca_par       = '0;
    logic [3:0]   ca_cs_n      = '1;
    logic [319:0] dq_rx_data   = '0;
    logic [39:0]  dq_wl_sample = '0;
    logic         ahb_hsel     = 1'b0;
    logic [11:0]  ahb_haddr    = '0;
    logic [1:0]   ahb_htrans   = '0;
    logic         ahb_hwrite   = 1'b0;
    logic [2:0]   ahb_hsize    = 3'b010;
    logic [2:0]   ahb_hburst   = '0;
    logic [3:0]   ahb_hprot    = '0;
    logic [31:0]  ahb_hwdata   = '0;
    logic         ahb_hready   = 1'b1;
    logic         seq_grade    = 1'b0;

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

    aktau_rcd dut (.*);

    // ========================================================================
    // Patterns
    // ========================================================================

    logic shifted_in  [CHAINS][CYCLES];
    logic shifted_out [CHAINS][CYCLES];

    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    initial begin
        logic [31:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9e37_79b9 ^ (chain * 32'h0101_0f11 + 1);
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                state = xorshift(state);
                if (cycle == MARKER)
                    shifted_in[chain][cycle] = 1'b1;
                else if (cycle > MARKER && cycle <= MARKER + RANDOM)
                    shifted_in[chain][cycle] = state[7];
                else
                    shifted_in[chain][cycle] = 1'b0;
            end
        end
    end

    // ========================================================================
    // Mode entry
    // ========================================================================

    // Reset in functional mode, then test_mode with clk_scan running. Both
    // resets stay high in test mode, and scan_en rises once the muxes have
    // moved both roots to clk_scan.
    initial begin
        #(RESET_LOW);
        rst_core_n   = 1'b1;
        rst_fabric_n = 1'b1;
        #(FUNCTIONAL);

        @(negedge clk_scan);
        test_mode = 1'b1;
        repeat (SWITCH_CYCLES) @(negedge clk_scan);
        scan_en = 1'b1;
        repeat (2) @(negedge clk_scan);

        // ====================================================================
        // Shift
        // ====================================================================

        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = shifted_in[chain][0];
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(posedge clk_scan);
            @(negedge clk_scan);
            for (int chain = 0; chain < CHAINS; chain++) begin
                shifted_out[chain][cycle] = scan_out[chain];
                if (cycle + 1 < CYCLES)
                    scan_in[chain] = shifted_in[chain][cycle + 1];
            end
        end

        check();
        $finish;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // After posedge k the last of L flops holds the bit shifted in at posedge
    // k - L + 1, inverted once per flop and once per inverter on the links.
    task automatic check();
        int failed;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int   length;
            logic parity;
            int   errors;
            int   first_error;
            int   seen_length;
            logic seen_parity;
            bit   passed;

            length      = traced_length(chain);
            parity      = traced_parity(chain);
            errors      = 0;
            first_error = -1;
            if (length > 0) begin
                for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
                    if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - length + 1] ^ parity)) begin
                        errors++;
                        if (first_error < 0)
                            first_error = cycle;
                    end
                end
            end

            // Length and inversion seen from the marker alone
            seen_parity = shifted_out[chain][MARKER - 1];
            seen_length = -1;
            for (int cycle = MARKER; cycle < CYCLES && seen_length < 0; cycle++) begin
                if (shifted_out[chain][cycle] !== seen_parity)
                    seen_length = cycle - MARKER + 1;
            end

            passed = length > 0 && errors == 0 && seen_length == length && seen_parity === parity;
            if (!passed) begin
                failed++;
                if (first_error >= 0)
                    $display("ERROR chain %0d: scan_out %b at shift %0d, expected %b", chain,
                             shifted_out[chain][first_error], first_error,
                             shifted_in[chain][first_error - length + 1] ^ parity);
                else
                    $display("ERROR chain %0d: traced length %0d parity %0d, shifted length %0d parity %b",
                             chain, length, parity, seen_length, seen_parity);
            end
            $display("CHAIN %0d length %0d parity %b errors %0d result %s", chain, seen_length,
                     seen_parity, errors, passed ? "pass" : "fail");
        end
        $display("%s scan_shift %0d chains, %0d shifts, %0d failed", failed == 0 ? "PASS" : "FAIL",
                 CHAINS, CYCLES, failed);
    endtask

endmodule
