// ============================================================================
// control_registers.sv : register file, counters and staging line
// ============================================================================

module control_registers (
    input  logic         core_clock,
    input  logic         core_reset,
    input  logic         core_reset_in_fabric,

    input  logic         request_toggle,
    input  logic         request_write,
    input  logic [9:0]   request_address,
    input  logic [31:0]  request_wdata,
    output logic         acknowledge_toggle,
    output logic [31:0]  acknowledge_rdata,
    output logic         acknowledge_error,
    output logic         core_released,

    output logic         read_source_select,
    output logic         write_source_select,
    output logic         leveling,
    output logic [23:0]  latency_a,
    output logic [23:0]  latency_b,
    output logic [29:0]  read_delay,
    output logic [29:0]  write_delay,
    output logic [14:0]  lfsr_seed,
    output logic         lfsr_load,
    output logic [7:0]   pattern_line,
    output logic         pattern_commit,
    output logic         pattern_fetch,
    output logic [319:0] staging_line,
    output logic         log_clear,
    output logic         log_fetch,
    output logic [6:0]   log_index,

    input  logic         read_played,
    input  logic         write_checked,
    input  logic         write_failed,
    input  logic [2:0]   parity_error_count,
    input  logic [1:0]   command_dropped_count,
    input  logic [2:0]   command_decoded_count,
    input  logic         mrw_valid,
    input  logic [7:0]   mrw_address,
    input  logic [7:0]   mrw_data,

    input  logic         idle,
    input  logic         grade_active,
    input  logic         pattern_busy,
    input  logic         fetch_valid,
    input  logic [319:0] fetch_data,
    input  logic         log_busy,
    input  logic         log_overflow,
    input  logic [7:0]   log_count,
    input  logic [191:0] log_data
);

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [11:0] OFFSET_ID            = 12'h000;
    localparam logic [11:0] OFFSET_STATUS        = 12'h004;
    localparam logic [11:0] OFFSET_CONTROL       = 12'h008;
    localparam logic [11:0] OFFSET_LATENCY_A     = 12'h00C;
    localparam logic [11:0] OFFSET_LATENCY_B     = 12'h010;
    localparam logic [11:0] OFFSET_READ_DELAY    = 12'h014;
    localparam logic [11:0] OFFSET_WRITE_DELAY   = 12'h018;
    localparam logic [11:0] OFFSET_LFSR_SEED     = 12'h01C;
    localparam logic [11:0] OFFSET_PATTERN_LINE  = 12'h020;
    localparam logic [11:0] OFFSET_PATTERN_CMD   = 12'h024;
    localparam logic [11:0] OFFSET_LOG_CONTROL   = 12'h028;
    localparam logic [11:0] OFFSET_LOG_FETCH     = 12'h02C;
    localparam logic [11:0] OFFSET_COUNTERS      = 12'h030;
    localparam logic [11:0] OFFSET_MRW_LAST      = 12'h048;
    localparam logic [11:0] OFFSET_COUNT_CLEAR   = 12'h04C;
    localparam logic [11:0] OFFSET_STAGING       = 12'h080;
    localparam logic [11:0] OFFSET_LOG_DATA      = 12'h0C0;

    localparam logic [31:0] IDENTIFIER           = 32'h4152_4301;
    localparam logic [23:0] LATENCY_A_RESET      = 24'h22_383A;
    localparam logic [23:0] LATENCY_B_RESET      = 24'h22_2628;
    localparam logic [14:0] LFSR_SEED_RESET      = 15'h7FFF;

    localparam int          COUNTERS             = 6;
    localparam int          STAGING_WORDS        = 10;
    localparam int          LOG_WORDS            = 6;

    // ========================================================================
    // Request from fabric
    // ========================================================================

    logic        request_synchronized;
    logic        request_start;
    logic        access_valid;
    logic        access_toggle;
    logic        access_write;
    logic [9:0]  access_address;
    logic [11:0] access_offset;
    logic [31:0] access_wdata;
    logic        perform_valid;

    synchronizer #(.WIDTH(1)) request_synchronizer (
        .clock    (core_clock),
        .reset    (core_reset),
        .data_in  (request_toggle),
        .data_out (request_synchronized)
    );

    // Register accesses start only once fabric has seen the core reset end,
    // so that a request toggle from a fabric side that has not run since
    // power-up is never taken
    logic fabric_saw_reset;

    synchronizer #(.WIDTH(1), .RESET_VALUE(1'b1)) fabric_reset_view_synchronizer (
        .clock    (core_clock),
        .reset    (core_reset),
        .data_in  (core_reset_in_fabric),
        .data_out (fabric_saw_reset)
    );

    assign request_start = core_released & ~access_valid & ~perform_valid & (request_synchronized != acknowledge_toggle);
    assign access_offset = {access_address, 2'b00};

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            core_released <= 1'b0;
            access_valid  <= 1'b0;
            perform_valid <= 1'b0;
        end else begin
            core_released <= core_released | ~fabric_saw_reset;
            access_valid  <= request_start;
            perform_valid <= access_valid;
        end
    end

    // Request fields are stable while the toggles differ
    always_ff @(posedge core_clock) begin
        if (request_start) begin
            access_toggle  <= request_synchronized;
            access_write   <= request_write;
            access_address <= request_address;
            access_wdata   <= request_wdata;
        end
    end

    // ========================================================================
    // Address decode
    // ========================================================================

    logic                     select_id;
    logic                     select_status;
    logic                     select_control;
    logic                     select_latency_a;
    logic                     select_latency_b;
    logic                     select_read_delay;
    logic                     select_write_delay;
    logic                     select_lfsr_seed;
    logic                     select_pattern_line;
    logic                     select_pattern_command;
    logic                     select_log_control;
    logic                     select_log_fetch;
    logic                     select_mrw_last;
    logic                     select_count_clear;
    logic [COUNTERS-1:0]      select_counter;
    logic [STAGING_WORDS-1:0] select_staging;
    logic [LOG_WORDS-1:0]     select_log_data;

    // One-hot selects are registered ahead of the access and are high in the
    // access cycle only, which keeps the decode and the valid off the write
    // enables and the read multiplexer.
    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            select_id              <= 1'b0;
            select_status          <= 1'b0;
            select_control         <= 1'b0;
            select_latency_a       <= 1'b0;
            select_latency_b       <= 1'b0;
            select_read_delay      <= 1'b0;
            select_write_delay     <= 1'b0;
            select_lfsr_seed       <= 1'b0;
            select_pattern_line    <= 1'b0;
            select_pattern_command <= 1'b0;
            select_log_control     <= 1'b0;
            select_log_fetch       <= 1'b0;
            select_mrw_last        <= 1'b0;
            select_count_clear     <= 1'b0;
            select_counter         <= '0;
            select_staging         <= '0;
            select_log_data        <= '0;
        end else begin
            select_id              <= access_valid & (access_offset == OFFSET_ID);
            select_status          <= access_valid & (access_offset == OFFSET_STATUS);
            select_control         <= access_valid & (access_offset == OFFSET_CONTROL);
            select_latency_a       <= access_valid & (access_offset == OFFSET_LATENCY_A);
            select_latency_b       <= access_valid & (access_offset == OFFSET_LATENCY_B);
            select_read_delay      <= access_valid & (access_offset == OFFSET_READ_DELAY);
            select_write_delay     <= access_valid & (access_offset == OFFSET_WRITE_DELAY);
            select_lfsr_seed       <= access_valid & (access_offset == OFFSET_LFSR_SEED);
            select_pattern_line    <= access_valid & (access_offset == OFFSET_PATTERN_LINE);
            select_pattern_command <= access_valid & (access_offset == OFFSET_PATTERN_CMD);
            select_log_control     <= access_valid & (access_offset == OFFSET_LOG_CONTROL);
            select_log_fetch       <= access_valid & (access_offset == OFFSET_LOG_FETCH);
            select_mrw_last        <= access_valid & (access_offset == OFFSET_MRW_LAST);
            select_count_clear     <= access_valid & (access_offset == OFFSET_COUNT_CLEAR);
            for (int index = 0; index < COUNTERS; index++) begin
                select_counter[index] <= access_valid & (access_offset == OFFSET_COUNTERS + 12'(4 * index));
            end
            for (int word = 0; word < STAGING_WORDS; word++) begin
                select_staging[word] <= access_valid & (access_offset == OFFSET_STAGING + 12'(4 * word));
            end
            for (int word = 0; word < LOG_WORDS; word++) begin
                select_log_data[word] <= access_valid & (access_offset == OFFSET_LOG_DATA + 12'(4 * word));
            end
        end
    end

    // ========================================================================
    // Write decode
    // ========================================================================

    logic count_clear;
    logic pattern_command;
    logic log_fetch_command;
    logic pattern_busy_any;
    logic log_busy_any;

    assign count_clear       = access_write & select_count_clear & access_wdata[0];
    assign pattern_command   = access_write & select_pattern_command;
    assign log_fetch_command = access_write & select_log_fetch;

    // Busy includes the pulse itself, because the unit raises its own busy
    // flag only at the edge after the pulse.
    assign pattern_busy_any  = pattern_busy | pattern_commit | pattern_fetch;
    assign log_busy_any      = log_busy | log_fetch;

    // ========================================================================
    // Control registers
    // ========================================================================

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            read_source_select  <= 1'b0;
            write_source_select <= 1'b0;
            leveling            <= 1'b0;
            latency_a           <= LATENCY_A_RESET;
            latency_b           <= LATENCY_B_RESET;
            read_delay          <= 30'd0;
            write_delay         <= 30'd0;
            lfsr_seed           <= LFSR_SEED_RESET;
            pattern_line        <= 8'd0;
        end else if (access_write) begin
            if (select_control) begin
                read_source_select  <= access_wdata[0];
                write_source_select <= access_wdata[1];
                leveling            <= access_wdata[2];
            end
            if (select_latency_a) begin
                latency_a <= access_wdata[23:0];
            end
            if (select_latency_b) begin
                latency_b <= access_wdata[23:0];
            end
            if (select_read_delay) begin
                read_delay <= access_wdata[29:0];
            end
            if (select_write_delay) begin
                write_delay <= access_wdata[29:0];
            end
            if (select_lfsr_seed) begin
                lfsr_seed <= access_wdata[14:0];
            end
            if (select_pattern_line) begin
                pattern_line <= access_wdata[7:0];
            end
        end
    end

    // ========================================================================
    // Command pulses
    // ========================================================================

    // A commit and a fetch in one write start the commit only
    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            lfsr_load      <= 1'b0;
            pattern_commit <= 1'b0;
            pattern_fetch  <= 1'b0;
            log_clear      <= 1'b0;
            log_fetch      <= 1'b0;
        end else begin
            lfsr_load      <= access_write & select_lfsr_seed;
            pattern_commit <= pattern_command & ~pattern_busy_any & access_wdata[0];
            pattern_fetch  <= pattern_command & ~pattern_busy_any & ~access_wdata[0] & access_wdata[1];
            log_clear      <= access_write & select_log_control & access_wdata[0];
            log_fetch      <= log_fetch_command & ~log_busy_any;
        end
    end

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            log_index <= 7'd0;
        end else if (log_fetch_command && !log_busy_any) begin
            log_index <= access_wdata[6:0];
        end
    end

    // ========================================================================
    // Staging line
    // ========================================================================

    // A fetched line replaces any word written in the same cycle
    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            staging_line <= 320'd0;
        end else if (fetch_valid) begin
            staging_line <= fetch_data;
        end else begin
            for (int word = 0; word < STAGING_WORDS; word++) begin
                if (access_write && select_staging[word]) begin
                    staging_line[32 * word +: 32] <= access_wdata;
                end
            end
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    // Order follows the map: READS, WRITES, FAILS, PARITY_ERRORS, DROPPED,
    // COMMANDS. Events are registered here first, because they come from
    // distant units and the adders need the whole cycle. An event that meets
    // a clear is counted after the clear.
    logic [31:0] counter           [COUNTERS];
    logic [2:0]  counter_increment [COUNTERS];
    logic [15:0] mrw_last;
    logic        dropped_seen;

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            for (int index = 0; index < COUNTERS; index++) begin
                counter_increment[index] <= 3'd0;
            end
        end else begin
            counter_increment[0] <= {2'b00, read_played};
            counter_increment[1] <= {2'b00, write_checked};
            counter_increment[2] <= {2'b00, write_failed};
            counter_increment[3] <= parity_error_count;
            counter_increment[4] <= {1'b0, command_dropped_count};
            counter_increment[5] <= command_decoded_count;
        end
    end

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            for (int index = 0; index < COUNTERS; index++) begin
                counter[index] <= 32'd0;
            end
        end else begin
            for (int index = 0; index < COUNTERS; index++) begin
                if (count_clear) begin
                    counter[index] <= 32'(counter_increment[index]);
                end else begin
                    counter[index] <= counter[index] + 32'(counter_increment[index]);
                end
            end
        end
    end

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            mrw_last     <= 16'd0;
            dropped_seen <= 1'b0;
        end else begin
            if (mrw_valid) begin
                mrw_last <= {mrw_data, mrw_address};
            end else if (count_clear) begin
                mrw_last <= 16'd0;
            end
            dropped_seen <= (dropped_seen & ~count_clear) | (|counter_increment[4]);
        end
    end

    // ========================================================================
    // Read data and acknowledge
    // ========================================================================

    logic [31:0] status;
    logic [31:0] read_value;
    logic        address_listed;

    assign status = {16'd0, log_count, 2'b00, dropped_seen, log_overflow, log_busy_any, pattern_busy_any, grade_active, idle};

    always_comb begin
        read_value = 32'd0;
        if (select_id) begin
            read_value = read_value | IDENTIFIER;
        end
        if (select_status) begin
            read_value = read_value | status;
        end
        if (select_control) begin
            read_value = read_value | {29'd0, leveling, write_source_select, read_source_select};
        end
        if (select_latency_a) begin
            read_value = read_value | {8'd0, latency_a};
        end
        if (select_latency_b) begin
            read_value = read_value | {8'd0, latency_b};
        end
        if (select_read_delay) begin
            read_value = read_value | {2'd0, read_delay};
        end
        if (select_write_delay) begin
            read_value = read_value | {2'd0, write_delay};
        end
        if (select_lfsr_seed) begin
            read_value = read_value | {17'd0, lfsr_seed};
        end
        if (select_pattern_line) begin
            read_value = read_value | {24'd0, pattern_line};
        end
        if (select_mrw_last) begin
            read_value = read_value | {16'd0, mrw_last};
        end
        for (int index = 0; index < COUNTERS; index++) begin
            if (select_counter[index]) begin
                read_value = read_value | counter[index];
            end
        end
        for (int word = 0; word < STAGING_WORDS; word++) begin
            if (select_staging[word]) begin
                read_value = read_value | staging_line[32 * word +: 32];
            end
        end
        for (int word = 0; word < LOG_WORDS; word++) begin
            if (select_log_data[word]) begin
                read_value = read_value | log_data[32 * word +: 32];
            end
        end
    end

    // Write-only registers read 0
    assign address_listed = select_id | select_status | select_control | select_latency_a
                          | select_latency_b | select_read_delay | select_write_delay
                          | select_lfsr_seed | select_pattern_line | select_pattern_command
                          | select_log_control | select_log_fetch | select_mrw_last
                          | select_count_clear | (|select_counter) | (|select_staging)
                          | (|select_log_data);

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            acknowledge_toggle <= 1'b0;
        end else if (perform_valid) begin
            acknowledge_toggle <= access_toggle;
        end
    end

    // Read data and error are kept through a core reset, so that a response
    // the fabric has already seen acknowledged is never sampled mid-change.
    always_ff @(posedge core_clock) begin
        if (perform_valid) begin
            acknowledge_rdata <= read_value;
            acknowledge_error <= ~address_listed;
        end
    end

endmodule
