// ============================================================================
// aktau_rcd.sv : DDR5 buffered-DIMM emulator, one subchannel
// ============================================================================

module aktau_rcd #(
    parameter int TIMELINE_DEPTH = 64
) (
    input  logic          clk_phy_a,
    input  logic          clk_phy_b,
    input  logic          clk_fabric,
    input  logic          clk_scan,
    input  logic          rst_core_n,
    input  logic          rst_fabric_n,
    input  logic          test_mode,
    input  logic          scan_en,
    input  logic [32:0]   scan_in,
    output logic [32:0]   scan_out,

    input  logic [55:0]   ca_data,
    input  logic [7:0]    ca_par,
    input  logic [3:0]    ca_cs_n,
    output logic          alert_n,

    input  logic [319:0]  dq_rx_data,
    output logic [319:0]  dq_tx_data,
    output logic [79:0]   dq_tx_oe,
    input  logic [39:0]   dq_wl_sample,

    input  logic          ahb_hsel,
    input  logic [11:0]   ahb_haddr,
    input  logic [1:0]    ahb_htrans,
    input  logic          ahb_hwrite,
    input  logic [2:0]    ahb_hsize,
    input  logic [2:0]    ahb_hburst,
    input  logic [3:0]    ahb_hprot,
    input  logic [31:0]   ahb_hwdata,
    input  logic          ahb_hready,
    output logic          ahb_hreadyout,
    output logic          ahb_hresp,
    output logic [31:0]   ahb_hrdata,

    input  logic          seq_grade,
    output logic          seq_idle,
    output logic          seq_grade_ack,
    output logic          seq_fail
);

    localparam int SLOT_BITS = $clog2(TIMELINE_DEPTH);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic core_clock;
    logic fabric_clock;
    logic core_reset;
    logic fabric_reset;
    logic core_reset_in_fabric;
    logic grade_select;
    logic grade_active;

    clock_control u_clock_control (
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
    // AHB-Lite port and registers
    // ========================================================================

    logic         request_toggle;
    logic         request_write;
    logic [9:0]   request_address;
    logic [31:0]  request_wdata;
    logic         acknowledge_toggle;
    logic [31:0]  acknowledge_rdata;
    logic         acknowledge_error;
    logic         core_released;

    logic         read_source_select;
    logic         write_source_select;
    logic         leveling;
    logic [23:0]  latency_a;
    logic [23:0]  latency_b;
    logic [29:0]  read_delay;
    logic [29:0]  write_delay;
    logic [14:0]  lfsr_seed;
    logic         lfsr_load;
    logic [7:0]   pattern_line;
    logic         pattern_commit;
    logic         pattern_fetch;
    logic [319:0] staging_line;
    logic         log_clear;
    logic         log_fetch;
    logic [6:0]   log_index;

    ahb_port u_ahb_port (
        .fabric_clock         (fabric_clock),
        .fabric_reset         (fabric_reset),
        .core_reset_in_fabric (core_reset_in_fabric),
        .ahb_hsel             (ahb_hsel),
        .ahb_haddr            (ahb_haddr),
        .ahb_htrans           (ahb_htrans),
        .ahb_hwrite           (ahb_hwrite),
        .ahb_hsize            (ahb_hsize),
        .ahb_hburst           (ahb_hburst),
        .ahb_hprot            (ahb_hprot),
        .ahb_hwdata           (ahb_hwdata),
        .ahb_hready           (ahb_hready),
        .ahb_hreadyout        (ahb_hreadyout),
        .ahb_hresp            (ahb_hresp),
        .ahb_hrdata           (ahb_hrdata),
        .request_toggle       (request_toggle),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_wdata        (request_wdata),
        .acknowledge_toggle   (acknowledge_toggle),
        .acknowledge_rdata    (acknowledge_rdata),
        .acknowledge_error    (acknowledge_error),
        .core_released        (core_released)
    );

    // ========================================================================
    // Command path
    // ========================================================================

    logic [55:0]          frame_word;
    logic [3:0]           frame_second;
    logic [3:0]           frame_end;
    logic [3:0]           frame_pass;
    logic                 receiver_empty;

    logic [SLOT_BITS-1:0] slot_now;
    logic                 latency_grade;
    logic                 book_request;
    logic                 book_write;
    logic                 book_two;
    logic                 book_in_range;
    logic [SLOT_BITS-1:0] book_slot;
    logic [2:0]           book_offset;
    logic [27:0]          book_command;
    logic                 booking_dropped;
    logic [2:0]           command_decoded_count;
    logic [2:0]           parity_error_count;
    logic [1:0]           command_dropped_count;
    logic                 mrw_valid;
    logic [7:0]           mrw_address;
    logic [7:0]           mrw_data;
    logic                 decoder_empty;

    logic                 read_valid;
    logic [7:0]           read_line;
    logic                 read_source;
    logic [2:0]           read_offset;
    logic                 read_played;
    logic                 check_valid;
    logic [7:0]           check_line;
    logic                 check_source;
    logic [2:0]           check_offset;
    logic                 check_half;
    logic [27:0]          check_command;
    logic [23:0]          check_booked;
    logic [47:0]          cycle_count;
    logic                 timeline_empty;

    ca_receiver u_ca_receiver (
        .core_clock     (core_clock),
        .core_reset     (core_reset),
        .ca_data        (ca_data),
        .ca_par         (ca_par),
        .ca_cs_n        (ca_cs_n),
        .alert_n        (alert_n),
        .frame_word     (frame_word),
        .frame_second   (frame_second),
        .frame_end      (frame_end),
        .frame_pass     (frame_pass),
        .receiver_empty (receiver_empty)
    );

    command_decoder #(
        .TIMELINE_DEPTH (TIMELINE_DEPTH)
    ) u_command_decoder (
        .core_clock            (core_clock),
        .core_reset            (core_reset),
        .frame_word            (frame_word),
        .frame_second          (frame_second),
        .frame_end             (frame_end),
        .frame_pass            (frame_pass),
        .grade_active          (grade_active),
        .latency_a             (latency_a),
        .latency_b             (latency_b),
        .slot_now              (slot_now),
        .latency_grade         (latency_grade),
        .book_request          (book_request),
        .book_write            (book_write),
        .book_two              (book_two),
        .book_in_range         (book_in_range),
        .book_slot             (book_slot),
        .book_offset           (book_offset),
        .book_command          (book_command),
        .booking_dropped       (booking_dropped),
        .command_decoded_count (command_decoded_count),
        .parity_error_count    (parity_error_count),
        .command_dropped_count (command_dropped_count),
        .mrw_valid             (mrw_valid),
        .mrw_address           (mrw_address),
        .mrw_data              (mrw_data),
        .decoder_empty         (decoder_empty)
    );

    burst_timeline #(
        .TIMELINE_DEPTH (TIMELINE_DEPTH)
    ) u_burst_timeline (
        .core_clock          (core_clock),
        .core_reset          (core_reset),
        .book_request        (book_request),
        .book_write          (book_write),
        .book_two            (book_two),
        .book_in_range       (book_in_range),
        .book_slot           (book_slot),
        .book_offset         (book_offset),
        .book_command        (book_command),
        .booking_dropped     (booking_dropped),
        .slot_now            (slot_now),
        .read_source_select  (read_source_select),
        .write_source_select (write_source_select),
        .read_valid          (read_valid),
        .read_line           (read_line),
        .read_source         (read_source),
        .read_offset         (read_offset),
        .read_played         (read_played),
        .check_valid         (check_valid),
        .check_line          (check_line),
        .check_source        (check_source),
        .check_offset        (check_offset),
        .check_half          (check_half),
        .check_command       (check_command),
        .check_booked        (check_booked),
        .cycle_count         (cycle_count),
        .timeline_empty      (timeline_empty)
    );

    // ========================================================================
    // Datapath
    // ========================================================================

    logic [319:0] read_data;
    logic [319:0] expected_data;
    logic         pattern_busy;
    logic         fetch_valid;
    logic [319:0] fetch_data;
    logic [9:0]   leveling_result;
    logic         generator_empty;
    logic         log_write;
    logic [191:0] log_entry;
    logic         write_checked;
    logic         write_failed;
    logic         checker_empty;
    logic [7:0]   log_count;
    logic         log_overflow;
    logic         log_busy;
    logic [191:0] log_data;
    logic         log_empty;

    pattern_memory u_pattern_memory (
        .core_clock     (core_clock),
        .core_reset     (core_reset),
        .read_valid     (read_valid),
        .read_source    (read_source),
        .read_line      (read_line),
        .check_valid    (check_valid),
        .check_source   (check_source),
        .check_line     (check_line),
        .pattern_line   (pattern_line),
        .pattern_commit (pattern_commit),
        .pattern_fetch  (pattern_fetch),
        .staging_line   (staging_line),
        .read_data      (read_data),
        .expected_data  (expected_data),
        .pattern_busy   (pattern_busy),
        .fetch_valid    (fetch_valid),
        .fetch_data     (fetch_data)
    );

    leveling_responder u_leveling_responder (
        .core_clock      (core_clock),
        .core_reset      (core_reset),
        .dq_wl_sample    (dq_wl_sample),
        .leveling_result (leveling_result)
    );

    read_generator u_read_generator (
        .core_clock      (core_clock),
        .core_reset      (core_reset),
        .read_valid      (read_valid),
        .read_source     (read_source),
        .read_offset     (read_offset),
        .read_data       (read_data),
        .read_delay      (read_delay),
        .lfsr_seed       (lfsr_seed),
        .lfsr_load       (lfsr_load),
        .leveling        (leveling),
        .leveling_result (leveling_result),
        .dq_tx_data      (dq_tx_data),
        .dq_tx_oe        (dq_tx_oe),
        .generator_empty (generator_empty)
    );

    write_checker u_write_checker (
        .core_clock    (core_clock),
        .core_reset    (core_reset),
        .dq_rx_data    (dq_rx_data),
        .check_valid   (check_valid),
        .check_source  (check_source),
        .check_offset  (check_offset),
        .check_half    (check_half),
        .check_line    (check_line),
        .check_command (check_command),
        .check_booked  (check_booked),
        .cycle_count   (cycle_count),
        .write_delay   (write_delay),
        .expected_data (expected_data),
        .lfsr_seed     (lfsr_seed),
        .lfsr_load     (lfsr_load),
        .log_write     (log_write),
        .log_entry     (log_entry),
        .write_checked (write_checked),
        .write_failed  (write_failed),
        .checker_empty (checker_empty)
    );

    fail_log u_fail_log (
        .core_clock   (core_clock),
        .core_reset   (core_reset),
        .log_write    (log_write),
        .log_entry    (log_entry),
        .log_clear    (log_clear),
        .log_fetch    (log_fetch),
        .log_index    (log_index),
        .log_count    (log_count),
        .log_overflow (log_overflow),
        .log_busy     (log_busy),
        .log_data     (log_data),
        .log_empty    (log_empty)
    );

    control_registers u_control_registers (
        .core_clock            (core_clock),
        .core_reset            (core_reset),
        .core_reset_in_fabric  (core_reset_in_fabric),
        .request_toggle        (request_toggle),
        .request_write         (request_write),
        .request_address       (request_address),
        .request_wdata         (request_wdata),
        .acknowledge_toggle    (acknowledge_toggle),
        .acknowledge_rdata     (acknowledge_rdata),
        .acknowledge_error     (acknowledge_error),
        .core_released         (core_released),
        .read_source_select    (read_source_select),
        .write_source_select   (write_source_select),
        .leveling              (leveling),
        .latency_a             (latency_a),
        .latency_b             (latency_b),
        .read_delay            (read_delay),
        .write_delay           (write_delay),
        .lfsr_seed             (lfsr_seed),
        .lfsr_load             (lfsr_load),
        .pattern_line          (pattern_line),
        .pattern_commit        (pattern_commit),
        .pattern_fetch         (pattern_fetch),
        .staging_line          (staging_line),
        .log_clear             (log_clear),
        .log_fetch             (log_fetch),
        .log_index             (log_index),
        .read_played           (read_played),
        .write_checked         (write_checked),
        .write_failed          (write_failed),
        .parity_error_count    (parity_error_count),
        .command_dropped_count (command_dropped_count),
        .command_decoded_count (command_decoded_count),
        .mrw_valid             (mrw_valid),
        .mrw_address           (mrw_address),
        .mrw_data              (mrw_data),
        .idle                  (seq_idle),
        .grade_active          (grade_active),
        .pattern_busy          (pattern_busy),
        .fetch_valid           (fetch_valid),
        .fetch_data            (fetch_data),
        .log_busy              (log_busy),
        .log_overflow          (log_overflow),
        .log_count             (log_count),
        .log_data              (log_data)
    );

    // ========================================================================
    // Sequencer interface
    // ========================================================================

    logic grade_request;
    logic idle;

    synchronizer u_grade_synchronizer (
        .clock    (core_clock),
        .reset    (core_reset),
        .data_in  (seq_grade),
        .data_out (grade_request)
    );

    assign idle = timeline_empty & decoder_empty & receiver_empty
                & generator_empty & checker_empty & log_empty;

    // The mux restarts on phy_a after a reset, so the request passes again
    // once the block is idle
    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            grade_select <= 1'b0;
        end else if (idle) begin
            grade_select <= grade_request;
        end
    end

    // The acknowledge follows the grade of the decoder's latency tables, which
    // lag grade_active by their pipeline, so CA sent after it is decoded with
    // the new latencies
    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            seq_idle      <= 1'b0;
            seq_grade_ack <= 1'b0;
            seq_fail      <= 1'b0;
        end else begin
            seq_idle      <= idle;
            seq_grade_ack <= latency_grade;
            seq_fail      <= (log_count != 8'd0) | log_overflow;
        end
    end

    // ========================================================================
    // Scan
    // ========================================================================

    // Chains are stitched after synthesis
    assign scan_out = '0;

endmodule
