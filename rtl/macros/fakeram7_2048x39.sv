// fakeram7_2048x39 simulation model

module fakeram7_2048x39 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [10:0]  addr_in,
    input  logic [38:0]  wd_in,
    output logic [38:0]  rd_out
);
    logic [38:0] memory [2048];

    // write
    always_ff @(posedge clk)
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;

    // read, hold on writes and when idle
    always_ff @(posedge clk)
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
endmodule
