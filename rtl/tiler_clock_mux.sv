// Test clock mux

module tiler_clock_mux (
    input  logic clock_a,
    input  logic clock_b,
    input  logic select,
    output logic clock_out
);
    logic select_n;

    // The kit has no 2:1 mux cell. Both clocks pass through one AO22 cell,
    // and only the static select is inverted, so the clock path is one cell.
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x1_ASAP7_75t_R u_mux (
        .A1 (clock_a),
        .A2 (select_n),
        .B1 (clock_b),
        .B2 (select),
        .Y  (clock_out)
    );
endmodule
