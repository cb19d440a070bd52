// ============================================================================
// command_decoder.sv : command decode, latency and bus cycle
// ============================================================================

module command_decoder #(
    parameter int TIMELINE_DEPTH = 64,
    parameter int SLOT_BITS      = $clog2(TIMELINE_DEPTH)
) (
    input  logic                 core_clock,
    input  logic                 core_reset,

    input  logic [55:0]          frame_word,
    input  logic [3:0]           frame_second,
    input  logic [3:0]           frame_end,
    input  logic [3:0]           frame_pass,

    input  logic                 grade_active,
    input  logic [23:0]          latency_a,
    input  logic [23:0]          latency_b,
    input  logic [SLOT_BITS-1:0] slot_now,
    output logic                 latency_grade,

    output logic                 book_request,
    output logic                 book_write,
    output logic                 book_two,
    output logic                 book_in_range,
    output logic [SLOT_BITS-1:0] book_slot,
    output logic [2:0]           book_offset,
    output logic [27:0]          book_command,
    input  logic                 booking_dropped,

    output logic [2:0]           command_decoded_count,
    output logic [2:0]           parity_error_count,
    output logic [1:0]           command_dropped_count,
    output logic                 mrw_valid,
    output logic [7:0]           mrw_address,
    output logic [7:0]           mrw_data,
    output logic                 decoder_empty
);

    localparam int DEPTH = TIMELINE_DEPTH;

    // ========================================================================
    // Latency per grade
    // ========================================================================

    // Totals in CK, RL + RCD + DB and WL + RCD + DB of the enabled grade
    logic [23:0] latency;
    logic [8:0]  total [2];
    logic        total_grade;

    assign latency = grade_active ? latency_b : latency_a;

    always_ff @(posedge core_clock) begin
        total[0]    <= 9'(latency[7:0])  + 9'(latency[19:16]) + 9'(latency[23:20]);
        total[1]    <= 9'(latency[15:8]) + 9'(latency[19:16]) + 9'(latency[23:20]);
        total_grade <= grade_active;
    end

    // ========================================================================
    // Lead and offset per direction and first CK
    // ========================================================================

    // Index 0 is read, 1 is write. A RD or WR starting on CK3 ends in the next
    // cycle, so it is booked one cycle later and its lead is one less.
    // A write slot is read in its own bus cycle, so a write needs no lead.
    // The write limit keeps its pattern-port partner, five slots later,
    // within the current lap of the wheel.
    localparam logic signed [7:0] READ_LEAST  = 8'sd5;
    localparam logic signed [7:0] WRITE_LEAST = 8'sd0;
    localparam logic signed [7:0] READ_LAST   = 8'(DEPTH - 1);
    localparam logic signed [7:0] WRITE_LAST  = 8'(DEPTH - 6);

    logic [7:0]           cycles_next  [2][4];
    logic [1:0]           phase_next   [2][4];
    logic [SLOT_BITS-1:0] advance_next [2][4];
    logic signed [7:0]    lead         [2][4];
    logic [1:0]           phase        [2][4];
    logic [SLOT_BITS-1:0] advance      [2][4];
    logic                 lead_grade;

    always_comb begin
        for (int direction = 0; direction < 2; direction++) begin
            for (int position = 0; position < 4; position++) begin
                logic [9:0] start;
                start = 10'(total[direction]) + 10'(position);
                cycles_next[direction][position] = start[9:2] - ((position == 3) ? 8'd1 : 8'd0);
                phase_next[direction][position]  = start[1:0];
                if (cycles_next[direction][position] >= 8'(DEPTH)) begin
                    advance_next[direction][position] = SLOT_BITS'(cycles_next[direction][position] - 8'(DEPTH));
                end else begin
                    advance_next[direction][position] = SLOT_BITS'(cycles_next[direction][position]);
                end
            end
        end
    end

    always_ff @(posedge core_clock) begin
        for (int direction = 0; direction < 2; direction++) begin
            for (int position = 0; position < 4; position++) begin
                lead[direction][position]    <= $signed(cycles_next[direction][position]) - 8'sd3;
                phase[direction][position]   <= phase_next[direction][position];
                advance[direction][position] <= advance_next[direction][position];
            end
        end
        lead_grade <= total_grade;
    end

    // ========================================================================
    // Slot table
    // ========================================================================

    // Slot of the first half-burst for a command decoded in the next cycle,
    // (slot_now + advance) mod depth, with its range flags and offset
    logic [SLOT_BITS-1:0] slot_next        [2][4];
    logic                 range_one_next   [2][4];
    logic                 range_two_next   [2][4];
    logic [SLOT_BITS-1:0] table_slot       [2][4];
    logic                 table_range_one  [2][4];
    logic                 table_range_two  [2][4];
    logic [2:0]           table_offset     [2][4];

    always_comb begin
        for (int direction = 0; direction < 2; direction++) begin
            for (int position = 0; position < 4; position++) begin
                logic [SLOT_BITS:0] sum;
                logic signed [7:0]  least;
                logic signed [7:0]  last;
                sum   = {1'b0, slot_now} + {1'b0, advance[direction][position]};
                least = (direction == 0) ? READ_LEAST : WRITE_LEAST;
                last  = (direction == 0) ? READ_LAST : WRITE_LAST;
                if (sum >= (SLOT_BITS+1)'(DEPTH)) begin
                    slot_next[direction][position] = SLOT_BITS'(sum - (SLOT_BITS+1)'(DEPTH));
                end else begin
                    slot_next[direction][position] = SLOT_BITS'(sum);
                end
                range_one_next[direction][position] = (lead[direction][position] >= least)
                                                    & (lead[direction][position] <= last);
                range_two_next[direction][position] = (lead[direction][position] >= least)
                                                    & (lead[direction][position] < last);
            end
        end
    end

    always_ff @(posedge core_clock) begin
        for (int direction = 0; direction < 2; direction++) begin
            for (int position = 0; position < 4; position++) begin
                table_slot[direction][position]      <= slot_next[direction][position];
                table_range_one[direction][position] <= range_one_next[direction][position];
                table_range_two[direction][position] <= range_two_next[direction][position];
                table_offset[direction][position]    <= {phase[direction][position], 1'b0};
            end
        end
        latency_grade <= lead_grade;
    end

    // ========================================================================
    // Command assembly
    // ========================================================================

    // Commands are listed by the CK on which they end. The first CK of a
    // command ending on CK0 is the held CK3 of the previous cycle.
    logic [13:0] held_first;
    logic [13:0] first_word  [4];
    logic [13:0] second_word [4];
    logic [3:0]  access;
    logic [3:0]  access_write;
    logic [3:0]  mode_write;

    always_ff @(posedge core_clock) begin
        held_first <= frame_word[55:42];
    end

    always_comb begin
        for (int clock = 0; clock < 4; clock++) begin
            logic [4:0] code;
            second_word[clock] = frame_word[14 * clock +: 14];
            if (!frame_second[clock]) begin
                first_word[clock] = frame_word[14 * clock +: 14];
            end else if (clock == 0) begin
                first_word[clock] = held_first;
            end else begin
                first_word[clock] = frame_word[14 * (clock - 1) +: 14];
            end
            code                = first_word[clock][4:0];
            access[clock]       = frame_end[clock] & frame_second[clock] & frame_pass[clock]
                                  & ((code == 5'b11101) | (code == 5'b01101));
            access_write[clock] = ~code[4];
            mode_write[clock]   = frame_end[clock] & frame_second[clock] & frame_pass[clock]
                                  & (code == 5'b00101);
        end
    end

    // ========================================================================
    // First RD or WR of the cycle
    // ========================================================================

    // An access ending on CK0 started on CK3 of the previous cycle, and any
    // other on the CK before its end
    logic [3:0]           chosen;
    logic                 chosen_write;
    logic                 chosen_two;
    logic                 chosen_range;
    logic [SLOT_BITS-1:0] chosen_slot;
    logic [2:0]           chosen_offset;
    logic [27:0]          chosen_command;
    logic                 second_access;

    always_comb begin
        chosen[0] = access[0];
        chosen[1] = access[1] & ~access[0];
        chosen[2] = access[2] & ~access[1] & ~access[0];
        chosen[3] = access[3] & ~access[2] & ~access[1] & ~access[0];
    end

    assign second_access = (access[0] & (access[1] | access[2] | access[3]))
                         | (access[1] & (access[2] | access[3]))
                         | (access[2] & access[3]);

    always_comb begin
        chosen_write   = 1'b0;
        chosen_two     = 1'b0;
        chosen_range   = 1'b0;
        chosen_slot    = '0;
        chosen_offset  = '0;
        chosen_command = '0;
        for (int clock = 0; clock < 4; clock++) begin
            logic       direction;
            logic [1:0] position;
            direction = access_write[clock];
            position  = 2'(clock + 3);
            if (chosen[clock]) begin
                chosen_write   |= access_write[clock];
                chosen_two     |= first_word[clock][5];
                chosen_range   |= first_word[clock][5] ? table_range_two[direction][position]
                                                       : table_range_one[direction][position];
                chosen_slot    |= table_slot[direction][position];
                chosen_offset  |= table_offset[direction][position];
                chosen_command |= {second_word[clock], first_word[clock]};
            end
        end
    end

    // ========================================================================
    // Booking request
    // ========================================================================

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            book_request <= 1'b0;
        end else begin
            book_request <= |access;
        end
    end

    always_ff @(posedge core_clock) begin
        if (|access) begin
            book_write    <= chosen_write;
            book_two      <= chosen_two;
            book_in_range <= chosen_range;
            book_slot     <= chosen_slot;
            book_offset   <= chosen_offset;
            book_command  <= chosen_command;
        end
    end

    assign decoder_empty = ~book_request;

    // ========================================================================
    // Counts and mode register write
    // ========================================================================

    logic [3:0] blocked;
    logic       second_dropped;

    assign blocked = frame_end & ~frame_pass;

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            command_decoded_count <= 3'd0;
            parity_error_count    <= 3'd0;
            second_dropped        <= 1'b0;
            command_dropped_count <= 2'd0;
            mrw_valid             <= 1'b0;
        end else begin
            command_decoded_count <= 3'(frame_end[0]) + 3'(frame_end[1])
                                   + 3'(frame_end[2]) + 3'(frame_end[3]);
            parity_error_count    <= 3'(blocked[0]) + 3'(blocked[1])
                                   + 3'(blocked[2]) + 3'(blocked[3]);
            second_dropped        <= second_access;
            command_dropped_count <= 2'(second_dropped) + 2'(booking_dropped);
            mrw_valid             <= |mode_write;
        end
    end

    // The later of two MRW in one cycle is kept
    always_ff @(posedge core_clock) begin
        for (int clock = 0; clock < 4; clock++) begin
            if (mode_write[clock]) begin
                mrw_address <= first_word[clock][12:5];
                mrw_data    <= second_word[clock][7:0];
            end
        end
    end

endmodule
