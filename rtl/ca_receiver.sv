// ============================================================================
// ca_receiver.sv : CA input register, framing, parity and alert
// ============================================================================

module ca_receiver (
    input  logic        core_clock,
    input  logic        core_reset,

    input  logic [55:0] ca_data,
    input  logic [7:0]  ca_par,
    input  logic [3:0]  ca_cs_n,
    output logic        alert_n,

    output logic [55:0] frame_word,
    output logic [3:0]  frame_second,
    output logic [3:0]  frame_end,
    output logic [3:0]  frame_pass,
    output logic        receiver_empty
);

    // ========================================================================
    // Input register
    // ========================================================================

    // A PHY port register has no enable, so no clock gate is inferred
    logic [55:0] data_captured;
    logic [7:0]  parity_captured;
    logic [3:0]  select_captured;

    always_ff @(posedge core_clock) begin
        data_captured   <= ca_data;
        parity_captured <= ca_par;
    end

    // Deselect in reset, so the CA of a reset cycle is never framed
    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            select_captured <= 4'hF;
        end else begin
            select_captured <= ca_cs_n;
        end
    end

    assign frame_word = data_captured;

    // ========================================================================
    // Framing
    // ========================================================================

    logic       second_pending;
    logic       first_pending_ok;
    logic [3:0] frame_start;
    logic [3:0] frame_long;
    logic [3:0] two_clock_code;

    for (genvar clock = 0; clock < 4; clock++) begin : g_code
        assign two_clock_code[clock] = ~data_captured[14 * clock + 1];
    end

    // The CK after a two-CK first CK is its second CK whatever chip select says
    always_comb begin
        logic long_before;
        long_before = second_pending;
        for (int clock = 0; clock < 4; clock++) begin
            frame_second[clock] = long_before;
            frame_start[clock]  = ~long_before & ~select_captured[clock];
            frame_long[clock]   = frame_start[clock] & two_clock_code[clock];
            frame_end[clock]    = long_before | (frame_start[clock] & ~two_clock_code[clock]);
            long_before         = frame_long[clock];
        end
    end

    // ========================================================================
    // Parity
    // ========================================================================

    // Even parity over seven CA bits and the parity bit of each half-CK
    logic [7:0] half_ok;
    logic [3:0] clock_ok;

    for (genvar half = 0; half < 8; half++) begin : g_half
        assign half_ok[half] = ~^{data_captured[7 * half +: 7], parity_captured[half]};
    end

    for (genvar clock = 0; clock < 4; clock++) begin : g_clock_ok
        assign clock_ok[clock] = half_ok[2 * clock] & half_ok[2 * clock + 1];
    end

    // A command passes when every half of each of its CK passes
    always_comb begin
        for (int clock = 0; clock < 4; clock++) begin
            if (!frame_second[clock]) begin
                frame_pass[clock] = clock_ok[clock];
            end else if (clock == 0) begin
                frame_pass[clock] = clock_ok[clock] & first_pending_ok;
            end else begin
                frame_pass[clock] = clock_ok[clock] & clock_ok[clock - 1];
            end
        end
    end

    // Command started on CK3 and its parity, held for CK0 of the next cycle
    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            second_pending <= 1'b0;
        end else begin
            second_pending <= frame_long[3];
        end
    end

    always_ff @(posedge core_clock) begin
        first_pending_ok <= clock_ok[3];
    end

    assign receiver_empty = (&select_captured) & ~second_pending;

    // ========================================================================
    // Parity decision and alert
    // ========================================================================

    logic       command_blocked;
    logic [1:0] alert_remaining;

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            command_blocked <= 1'b0;
        end else begin
            command_blocked <= |(frame_end & ~frame_pass);
        end
    end

    // alert_n stays low for 4 cycles after a decision, and a further block
    // restarts the count
    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            alert_n         <= 1'b1;
            alert_remaining <= 2'd0;
        end else if (command_blocked) begin
            alert_n         <= 1'b0;
            alert_remaining <= 2'd3;
        end else if (alert_remaining != 2'd0) begin
            alert_n         <= 1'b0;
            alert_remaining <= alert_remaining - 2'd1;
        end else begin
            alert_n         <= 1'b1;
        end
    end

endmodule
