// ============================================================================
// cycle_carry_tb.sv : log timestamps across the cycle counter carries
// ============================================================================

`timescale 1ns/1ps

module cycle_carry_tb;

    // ========================================================================
    // Register map and write timing
    // ========================================================================

    localparam logic [11:0] ID_REG       = 12'h000;
    localparam logic [11:0] STATUS       = 12'h004;
    localparam logic [11:0] PATTERN_LINE = 12'h020;
    localparam logic [11:0] PATTERN_CMD  = 12'h024;
    localparam logic [11:0] LOG_FETCH    = 12'h02C;
    localparam logic [11:0] LOG_DATA     = 12'h0C0;
    localparam logic [31:0] ID_VALUE     = 32'h4152_4301;

    // WL + RCD + DB of DDR5-7200 at their reset values
    localparam int WRITE_CK = 56 + 2 + 2;

    localparam int CARRIES  = 2;
    localparam int COMMANDS = 2;
    localparam int ENTRIES  = CARRIES * COMMANDS * 2;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         clk_phy_a    = 1'b0;
    logic         clk_phy_b    = 1'b0;
    logic         clk_fabric   = 1'b0;
    logic         clk_scan     = 1'b0;
    logic         rst_core_n   = 1'b0;
    logic         rst_fabric_n = 1'b0;
    logic [55:0]  ca_data      = '0;
    logic [7:0]   ca_par       = '0;
    logic [3:0]   ca_cs_n      = 4'hF;
    logic [319:0] dq_rx_data   = '0;
    logic         ahb_hsel     = 1'b0;
    logic [11:0]  ahb_haddr    = '0;
    logic [1:0]   ahb_htrans   = 2'b00;
    logic         ahb_hwrite   = 1'b0;
    logic [31:0]  ahb_hwdata   = '0;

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
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (33'd0),
        .scan_out      (scan_out),
        .ca_data       (ca_data),
        .ca_par        (ca_par),
        .ca_cs_n       (ca_cs_n),
        .alert_n       (alert_n),
        .dq_rx_data    (dq_rx_data),
        .dq_tx_data    (dq_tx_data),
        .dq_tx_oe      (dq_tx_oe),
        .dq_wl_sample  (40'd0),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (3'b010),
        .ahb_hburst    (3'b000),
        .ahb_hprot     (4'b0011),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .seq_grade     (1'b0),
        .seq_idle      (seq_idle),
        .seq_grade_ack (seq_grade_ack),
        .seq_fail      (seq_fail)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // clk_scan stays low, and phy_a drives core throughout
    initial begin
        #0.311;
        forever begin
            clk_phy_a = 1'b1;
            #0.555;
            clk_phy_a = 1'b0;
            #0.556;
        end
    end

    initial begin
        #0.737;
        forever begin
            clk_phy_b = 1'b1;
            #0.833;
            clk_phy_b = 1'b0;
            #0.833;
        end
    end

    initial begin
        #1.253;
        forever begin
            clk_fabric = 1'b1;
            #2.0;
            clk_fabric = 1'b0;
            #2.0;
        end
    end

    // ========================================================================
    // Results
    // ========================================================================

    int errors = 0;
    int checks = 0;

    task automatic judge(input bit good, input string text);
        checks++;
        if (good) begin
            $display("PASS %s", text);
        end else begin
            errors++;
            $display("FAIL %s", text);
        end
    endtask

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    // One transfer at a time. HREADYOUT is sampled on the falling edge, where
    // it holds the value that the next rising edge sees.
    task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
        logic ready;

        @(posedge clk_fabric);
        #0.5;
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        ahb_hwrite = write;

        do begin
            @(negedge clk_fabric);
            ready = ahb_hreadyout;
            @(posedge clk_fabric);
        end while (ready !== 1'b1);

        #0.5;
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = write_data;

        for (int wait_state = 0; wait_state < 40; wait_state++) begin
            @(negedge clk_fabric);
            ready     = ahb_hreadyout;
            error     = ahb_hresp;
            read_data = ahb_hrdata;
            @(posedge clk_fabric);
            if (ready === 1'b1)
                return;
        end
        judge(1'b0, $sformatf("bus no response from 0x%03h", address));
        error = 1'b1;
    endtask

    task automatic register_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit          error;

        bus_access(1'b1, address, data, unused, error);
        if (error)
            judge(1'b0, $sformatf("bus write of 0x%03h got ERROR", address));
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] data);
        bit error;

        bus_access(1'b0, address, '0, data, error);
        if (error)
            judge(1'b0, $sformatf("bus read of 0x%03h got ERROR", address));
    endtask

    task automatic wait_status_clear(input int flag, input string name);
        logic [31:0] status;

        for (int poll = 0; poll < 50; poll++) begin
            register_read(STATUS, status);
            if (!status[flag])
                return;
        end
        judge(1'b0, $sformatf("bus STATUS.%s never cleared", name));
    endtask

    // ========================================================================
    // Host side
    // ========================================================================

    // Core cycle n starts at the n-th rising edge of phy_a. CA and write
    // data of cycle n are driven at its falling edge.
    longint       cycle = 0;
    longint       command_cycle [CARRIES * COMMANDS];
    logic [27:0]  command_word  [CARRIES * COMMANDS];
    longint       data_cycle    [ENTRIES];
    logic [319:0] data_word     [ENTRIES];
    int           commands_planned = 0;
    int           entries_planned  = 0;

    always @(posedge clk_phy_a)
        cycle++;

    always @(negedge clk_phy_a) begin
        logic [13:0] first_word;
        logic [13:0] second_word;

        ca_data    = '0;
        ca_par     = '0;
        ca_cs_n    = 4'hF;
        dq_rx_data = '0;

        // Two-CK command on CK0 and CK1, even parity per half
        for (int command = 0; command < commands_planned; command++) begin
            if (command_cycle[command] == cycle) begin
                {second_word, first_word} = command_word[command];
                ca_data[27:0] = {second_word, first_word};
                ca_par[3:0]   = {^second_word[13:7], ^second_word[6:0], ^first_word[13:7], ^first_word[6:0]};
                ca_cs_n       = 4'b1110;
            end
        end

        for (int entry = 0; entry < entries_planned; entry++) begin
            if (data_cycle[entry] == cycle)
                dq_rx_data = data_word[entry];
        end
    end

    // ========================================================================
    // Counter preset
    // ========================================================================

    // The counter has no load path, so the test presets it by a hierarchical
    // deposit between two core edges. The registered full flags of its 12-bit
    // segments are set to match, as they would stand after counting up to it.
    task automatic preset_counter(input logic [47:0] value);
        logic [2:0] full;

        for (int segment = 0; segment < 3; segment++)
            full[segment] = (value[12 * segment +: 12] == 12'hFFF);
        dut.u_burst_timeline.cycle_count  = value;
        dut.u_burst_timeline.segment_full = full;
    endtask

    // ========================================================================
    // Writes across a carry
    // ========================================================================

    logic [191:0] expected_entry [ENTRIES];

    // Entry k fails lane k mod 4 of nibble n in UI (n + k) mod 8
    function automatic logic [319:0] failing_data(input int entry);
        logic [319:0] data;

        data = '0;
        for (int nibble = 0; nibble < 10; nibble++)
            data[32 * nibble + 8 * (entry % 4) + (nibble + entry) % 8] = 1'b1;
        return data;
    endfunction

    function automatic logic [79:0] fail_map(input int entry);
        logic [79:0] map;

        map = '0;
        for (int nibble = 0; nibble < 10; nibble++)
            map[8 * nibble + (nibble + entry) % 8] = 1'b1;
        return map;
    endfunction

    // Two BL16 writes of burst 0, 8 CK apart, give four failing half-bursts
    // on successive bus cycles. The counter is preset so that their stamps
    // are carry - 1 to carry + 2. The write checker takes the counter two
    // cycles before the stamp, so the second and third stamps use its own
    // carry and the fourth one the counter's.
    task automatic writes_across(input longint carry);
        longint       preset_cycle;
        longint       preset_value;
        longint       first_bus;
        longint       issue_cycle;
        longint       booking_cycle;
        longint       bus;
        longint       stamp;
        longint       booked;
        logic [13:0]  first_word;
        logic [13:0]  second_word;
        int           entry;

        @(negedge clk_phy_a);
        preset_cycle = cycle;
        first_bus    = (8 * (preset_cycle + 2) + 2 * WRITE_CK) / 8;
        preset_value = carry - 1 - (first_bus + 5 - preset_cycle);
        preset_counter(48'(preset_value));
        $display("INFO preset 0x%012h in cycle %0d, carry into bit %0d", 48'(preset_value), preset_cycle, $clog2(carry));

        for (int command = 0; command < COMMANDS; command++) begin
            issue_cycle   = preset_cycle + 2 + 2 * command;
            booking_cycle = issue_cycle + 3;
            first_word    = 14'b0000_0000_1_01101;
            second_word   = {7'(commands_planned + 1), 7'd0};
            command_cycle[commands_planned] = issue_cycle;
            command_word[commands_planned]  = {second_word, first_word};
            commands_planned++;

            // Stamp of bus cycle B in cycle B + 5, booking in cycle n + 3
            for (int half = 0; half < 2; half++) begin
                entry  = entries_planned;
                bus    = (8 * issue_cycle + 2 * WRITE_CK) / 8 + half;
                stamp  = preset_value + (bus + 5 - preset_cycle);
                booked = preset_value + (booking_cycle - preset_cycle);
                data_cycle[entry] = bus;
                data_word[entry]  = failing_data(entry);
                expected_entry[entry] = {24'(booked), 1'(half), 3'd0, {second_word[6:0], 1'(half)},
                                         second_word, first_word, 48'(stamp), fail_map(entry)};
                entries_planned++;
            end
        end

        while (cycle < bus + 16)
            @(negedge clk_phy_a);
    endtask

    // ========================================================================
    // Log read-back
    // ========================================================================

    task automatic check_entry(input int entry);
        logic [31:0]  word;
        logic [191:0] got;
        logic [191:0] want;

        register_write(LOG_FETCH, entry);
        wait_status_clear(3, "log_busy");
        for (int index = 0; index < 6; index++) begin
            register_read(LOG_DATA + 4 * index, word);
            got[32 * index +: 32] = word;
        end
        want = expected_entry[entry];

        judge(got[127:80] === want[127:80],
              $sformatf("entry %0d stamp 0x%012h, expected 0x%012h (bits 47:36 %03h, 35:24 %03h)",
                        entry, got[127:80], want[127:80], got[127:116], got[115:104]));
        judge(got[191:128] === want[191:128] && got[79:0] === want[79:0],
              $sformatf("entry %0d booking, record and fail map 0x%06h 0x%010h 0x%020h, expected 0x%06h 0x%010h 0x%020h",
                        entry, got[191:168], got[167:128], got[79:0], want[191:168], want[167:128], want[79:0]));
    endtask

    task automatic check_log_count(input int count);
        logic [31:0] status;

        register_read(STATUS, status);
        judge(status[15:8] == 8'(count),
              $sformatf("log holds %0d entries, expected %0d", status[15:8], count));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        logic [31:0] id;
        bit          error;
        int          tries;

        // Power-up, then the first OKAY of ID marks the core release
        #80.0;
        rst_fabric_n = 1'b1;
        #1.7;
        rst_core_n = 1'b1;
        for (tries = 0; tries < 200; tries++) begin
            bus_access(1'b0, ID_REG, '0, id, error);
            if (!error)
                break;
        end
        judge(!error && id == ID_VALUE, $sformatf("release ID 0x%08h after %0d accesses", id, tries + 1));

        // Lines 0 and 1 from the cleared staging line
        for (int line = 0; line < 2; line++) begin
            register_write(PATTERN_LINE, line);
            register_write(PATTERN_CMD, 32'h1);
            wait_status_clear(2, "pattern_busy");
        end

        writes_across(64'h0000_0100_0000);
        check_log_count(4);
        for (int entry = 0; entry < 4; entry++)
            check_entry(entry);

        writes_across(64'h0010_0000_0000);
        check_log_count(8);
        for (int entry = 4; entry < 8; entry++)
            check_entry(entry);

        if (checks == 0)
            $display("FAIL cycle_carry no checks made");
        else if (errors == 0)
            $display("PASS cycle_carry %0d checks", checks);
        else
            $display("FAIL cycle_carry %0d of %0d checks failed", errors, checks);
        $finish;
    end

    initial begin
        #200000.0;
        $display("FAIL cycle_carry time-out at %0.1f ns", $realtime);
        $finish;
    end

endmodule
