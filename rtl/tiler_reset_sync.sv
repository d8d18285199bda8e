// Reset synchroniser

module tiler_reset_sync #(
    parameter bit GATE_BRANCH = 1'b1,
    parameter bit PORT_BRANCH = 1'b1
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst,
    output logic rst_gate,
    output logic rst_port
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

    // Give the port gates a branch of their own as well. It runs from the
    // middle of the die to both edges, and the reset tree's load would slow it.
    if (PORT_BRANCH) begin : gen_port_branch
        logic second_stage_port;

        BUFx2_ASAP7_75t_R u_port_buffer (
            .A (second_stage),
            .Y (second_stage_port)
        );

        assign rst_port = test_mode ? !rst_n_in : !second_stage_port;
    end else begin : gen_no_port_branch
        assign rst_port = rst;
    end
endmodule
