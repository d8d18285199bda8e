// fakeregfile_32x46 simulation model

module fakeregfile_32x46 (
    input  logic         rclk,
    input  logic         ren_in,
    input  logic [4:0]   raddr_in,
    output logic [45:0]  rdata_out,
    input  logic         wclk,
    input  logic         wen_in,
    input  logic [4:0]   waddr_in,
    input  logic [45:0]  wdata_in,
    input  logic [45:0]  wmask_in
);
    logic [45:0] memory [32];

    // write masked bits
    always_ff @(posedge wclk)
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

    // read, hold when idle
    always_ff @(posedge rclk)
        if (ren_in)
            rdata_out <= memory[raddr_in];
endmodule
