// ============================================================================
// tree_join.v : root join cells with a lumped clock tree delay
// ============================================================================

`timescale 1ps/100fs

`ifndef TREE_INSERTION
`define TREE_INSERTION 0
`endif

// Transport delay, so that a glitch at the join still reaches the monitors
module OR3x1_ASAP7_75t_R (
    input  A,
    input  B,
    input  C,
    output Y
);

    reg tree_out = 1'b0;

    assign Y = tree_out;

    always @(A or B or C)
        tree_out <= #(`TREE_INSERTION) A | B | C;

endmodule

module OR2x2_ASAP7_75t_R (
    input  A,
    input  B,
    output Y
);

    reg tree_out = 1'b0;

    assign Y = tree_out;

    always @(A or B)
        tree_out <= #(`TREE_INSERTION) A | B;

endmodule
