// Clock gate

module tiler_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);
    // The kit cell is instantiated directly, so synthesis cannot split the
    // latch from the AND gate and timing sees a single clock-gating check.
    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );
endmodule
