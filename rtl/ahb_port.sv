// ============================================================================
// ahb_port.sv : AHB-Lite slave and fabric side of the register crossing
// ============================================================================

module ahb_port (
    input  logic        fabric_clock,
    input  logic        fabric_reset,
    input  logic        core_reset_in_fabric,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    output logic        request_toggle,
    output logic        request_write,
    output logic [9:0]  request_address,
    output logic [31:0] request_wdata,
    input  logic        acknowledge_toggle,
    input  logic [31:0] acknowledge_rdata,
    input  logic        acknowledge_error,
    input  logic        core_released
);

    // The fabric root is stopped through a reset from power-up, so the port's
    // own flops keep their start values until it runs. The outputs are held
    // low by the reset synchronizer, which asserts at the pin.
    logic hreadyout_register;
    logic hresp_register;

    assign ahb_hreadyout = hreadyout_register & ~fabric_reset;
    assign ahb_hresp     = hresp_register & ~fabric_reset;

    // ========================================================================
    // Returns from core
    // ========================================================================

    // Both are cleared by the core reset as seen here and never by the fabric
    // reset, so that after a fabric reset the acknowledge is still valid and
    // a request left outstanding can be waited for.
    logic acknowledge_synchronized;
    logic released_synchronized;

    synchronizer #(.WIDTH(1)) acknowledge_synchronizer (
        .clock    (fabric_clock),
        .reset    (core_reset_in_fabric),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_synchronized)
    );

    synchronizer #(.WIDTH(1)) released_synchronizer (
        .clock    (fabric_clock),
        .reset    (core_reset_in_fabric),
        .data_in  (core_released),
        .data_out (released_synchronized)
    );

    logic core_available;
    logic request_free;

    assign core_available = released_synchronized & ~core_reset_in_fabric;
    assign request_free   = (acknowledge_synchronized == request_toggle);

    // ========================================================================
    // Address phase
    // ========================================================================

    logic address_phase;
    logic transfer_legal;

    assign address_phase  = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign transfer_legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

    // ========================================================================
    // Data phase sequence
    // ========================================================================

    typedef enum logic [2:0] {
        STATE_IDLE         = 3'd0,
        STATE_LOAD         = 3'd1,
        STATE_ISSUE        = 3'd2,
        STATE_WAIT         = 3'd3,
        STATE_CONFIRM      = 3'd4,
        STATE_ERROR_FIRST  = 3'd5,
        STATE_ERROR_SECOND = 3'd6
    } port_state_t;

    port_state_t state;
    logic        transfer_write;
    logic [9:0]  transfer_address;
    logic        response_ready;

    assign response_ready = (state == STATE_IDLE) | (state == STATE_ERROR_SECOND);

    // The acknowledge can match the request only because the core reset has
    // cleared it, and the released flag may show that reset one fabric cycle
    // later. The match is therefore confirmed one cycle before the response.
    always_ff @(posedge fabric_clock) begin
        // HREADYOUT stays low in reset, so that a master released before this
        // port's own clock and reset have restarted waits instead of seeing
        // an OKAY for a transfer that nothing took
        if (fabric_reset) begin
            state          <= STATE_IDLE;
            hreadyout_register  <= 1'b0;
            hresp_register      <= 1'b0;
            ahb_hrdata     <= 32'd0;
        end else begin
            case (state)
                STATE_IDLE,
                STATE_ERROR_SECOND: begin
                    if (address_phase) begin
                        if (transfer_legal & core_available) begin
                            state         <= STATE_LOAD;
                            hreadyout_register <= 1'b0;
                            hresp_register     <= 1'b0;
                        end else begin
                            state         <= STATE_ERROR_FIRST;
                            hreadyout_register <= 1'b0;
                            hresp_register     <= 1'b1;
                        end
                    end else begin
                        state         <= STATE_IDLE;
                        hreadyout_register <= 1'b1;
                        hresp_register     <= 1'b0;
                    end
                end

                STATE_LOAD: begin
                    if (!core_available) begin
                        state     <= STATE_ERROR_FIRST;
                        hresp_register <= 1'b1;
                    end else if (request_free) begin
                        state <= STATE_ISSUE;
                    end
                end

                STATE_ISSUE,
                STATE_WAIT: begin
                    if (!core_available) begin
                        state     <= STATE_ERROR_FIRST;
                        hresp_register <= 1'b1;
                    end else if (state == STATE_ISSUE) begin
                        state <= STATE_WAIT;
                    end else if (request_free) begin
                        state <= STATE_CONFIRM;
                    end
                end

                STATE_CONFIRM: begin
                    if (!core_available || acknowledge_error) begin
                        state     <= STATE_ERROR_FIRST;
                        hresp_register <= 1'b1;
                    end else begin
                        state         <= STATE_IDLE;
                        hreadyout_register <= 1'b1;
                        if (!transfer_write) begin
                            ahb_hrdata <= acknowledge_rdata;
                        end
                    end
                end

                STATE_ERROR_FIRST: begin
                    state         <= STATE_ERROR_SECOND;
                    hreadyout_register <= 1'b1;
                end

                default: begin
                    state         <= STATE_IDLE;
                    hreadyout_register <= 1'b1;
                    hresp_register     <= 1'b0;
                end
            endcase
        end
    end

    // Transfer attributes
    always_ff @(posedge fabric_clock) begin
        if (fabric_reset) begin
            transfer_write   <= 1'b0;
            transfer_address <= 10'd0;
        end else if (response_ready && address_phase) begin
            transfer_write   <= ahb_hwrite;
            transfer_address <= ahb_haddr[11:2];
        end
    end

    // ========================================================================
    // Request to core
    // ========================================================================

    // The fields are loaded one cycle ahead of the toggle and only while no
    // request is outstanding, so the core always samples settled values.
    // The fabric reset leaves the fields and the toggle alone, because a
    // request already passed to core must complete there once and never be
    // seen to change or to toggle back.
    //
    // The core acknowledge restarts at 0 in a core reset, so the toggle and
    // the fields are cleared while that reset is seen here. This happens a
    // few fabric cycles into the reset, well inside its minimum length, so the
    // core is still in reset and never samples the change. Later cycles of
    // the delayed release find them already cleared.
    always_ff @(posedge fabric_clock) begin
        if (core_reset_in_fabric) begin
            request_write   <= 1'b0;
            request_address <= 10'd0;
            request_wdata   <= 32'd0;
        end else if (!fabric_reset && state == STATE_LOAD && core_available && request_free) begin
            request_write   <= transfer_write;
            request_address <= transfer_address;
            request_wdata   <= ahb_hwdata;
        end
    end

    always_ff @(posedge fabric_clock) begin
        if (core_reset_in_fabric) begin
            request_toggle <= 1'b0;
        end else if (!fabric_reset && state == STATE_ISSUE && core_available) begin
            request_toggle <= ~request_toggle;
        end
    end

endmodule
