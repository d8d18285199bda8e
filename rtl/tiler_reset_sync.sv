// Reset synchroniser

module tiler_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst
);
    logic first_stage;
    logic second_stage;

    // sample the pin without asynchronous reset
    always_ff @(posedge clk) begin
        first_stage  <= rst_n_in;
        second_stage <= first_stage;
    end

    // Scan drives the pin directly in test mode, so the reset bypasses the
    // synchroniser there. Assertion takes two clock edges in normal operation.
    assign rst = test_mode ? !rst_n_in : !second_stage;
endmodule
