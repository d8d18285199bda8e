// Reset synchroniser

module tiler_reset_sync #(
    parameter bit GATE_BRANCH = 1'b1
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst,
    output logic rst_gate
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

    // Give the clock-gate enables a branch of the second stage apart from the
    // reset tree, because the gates see the clock about 300 ps before the
    // leaf registers. The kit buffer keeps synthesis from merging the two.
    if (GATE_BRANCH) begin : gen_gate_branch
        logic second_stage_gate;

        BUFx2_ASAP7_75t_R u_gate_buffer (
            .A (second_stage),
            .Y (second_stage_gate)
        );

        assign rst_gate = test_mode ? !rst_n_in : !second_stage_gate;
    end else begin : gen_no_gate_branch
        assign rst_gate = rst;
    end
endmodule
