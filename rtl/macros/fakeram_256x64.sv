// fakeram_256x64 simulation model

module fakeram_256x64 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [63:0]  wd_in,
    output logic [63:0]  rd_out
);
    logic [63:0] memory [256];

    // write
    always_ff @(posedge clk)
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;

    // read, hold on writes and when idle
    always_ff @(posedge clk)
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
endmodule
