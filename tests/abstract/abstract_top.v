// ============================================================================
// abstract_top.v : scratch chip with the block and a PHY stand-in
// ============================================================================

module abstract_top (
    input  wire clk_ref_a,
    input  wire clk_ref_b,
    input  wire dq_in,
    output wire dq_out,
    output wire hrdata
);

    // PHY stand-in in the notch
    wire       clk_a;
    wire       clk_b;
    wire [7:0] ca;
    wire       cs_n;
    wire       alert_n;

    phy_stub u_phy (
        .clk_ref_a (clk_ref_a),
        .clk_ref_b (clk_ref_b),
        .clk_a     (clk_a),
        .clk_b     (clk_b),
        .ca0       (ca[0]),
        .ca1       (ca[1]),
        .ca2       (ca[2]),
        .ca3       (ca[3]),
        .ca4       (ca[4]),
        .ca5       (ca[5]),
        .ca6       (ca[6]),
        .ca7       (ca[7]),
        .cs_n      (cs_n),
        .alert_in  (alert_n)
    );

    // Block, bit 0 of DQ and AHB read data to the chip pins
    wire [47:0]  ca_open;
    wire [2:0]   cs_open;
    wire [318:0] rx_open;
    wire [318:0] tx_open;
    wire [30:0]  hrdata_open;

    aktau_rcd u_block (
        .clk_phy_a  (clk_a),
        .clk_phy_b  (clk_b),
        .ca_data    ({ca_open, ca}),
        .ca_cs_n    ({cs_open, cs_n}),
        .alert_n    (alert_n),
        .dq_rx_data ({rx_open, dq_in}),
        .dq_tx_data ({tx_open, dq_out}),
        .ahb_hrdata ({hrdata_open, hrdata})
    );

endmodule
