// Bit synchroniser

module tiler_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst,
    input  logic d,
    output logic q
);
    logic [STAGES-1:0] stage;

    // shift through the chain
    always_ff @(posedge clk)
        if (rst)
            stage <= '0;
        else
            stage <= {stage[STAGES-2:0], d};

    assign q = stage[STAGES-1];
endmodule
