// Every plain flop stores the complement of its D, so QN gives the register's value.
// The flow hands dfflegalize the names that follow "module" at the start of a line and cannot
// read an escaped one, so the cell's name stands once more in this comment:
/*
module $_DFF_P_
*/
module \$_DFF_P_ (
    input  D,
    input  C,
    output Q
);

    // ABC takes the inverter into the logic that drives D, where it costs nothing in most cones.
    wire complement;

    \$_NOT_ inverter (
        .A (D),
        .Y (complement)
    );

    DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
        .CLK (C),
        .D   (complement),
        .QN  (Q)
    );

endmodule
