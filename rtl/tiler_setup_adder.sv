// Prefix adder

module tiler_setup_adder #(
    parameter int WIDTH = 48
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry,
    output logic [WIDTH-1:0] sum
);
    logic [WIDTH-1:0] generated;
    logic [WIDTH-1:0] spread;

    // carry lookahead over the whole word
    // OR serves as propagate for the carries, which keeps the slow sum
    // output of a half adder off the carry path.
    always_comb begin
        generated    = a & b;
        spread       = a | b;
        generated[0] = generated[0] || (spread[0] && carry);
        for (int step = 1; step < WIDTH; step = 2 * step) begin
            generated = generated | (spread & (generated << step));
            spread    = spread & ((spread << step) | ((WIDTH)'(1) << step) - (WIDTH)'(1));
        end
    end

    assign sum = a ^ b ^ {generated[WIDTH-2:0], carry};
endmodule
