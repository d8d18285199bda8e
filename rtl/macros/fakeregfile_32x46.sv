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

    // Flip bit 0 of the fifth read of the last row after every row has been
    // written, in an instance whose path contains the text of
    // +upset_fakeregfile_32x46. March C- reads every row five times after
    // its first element, so the upset meets only the final read of the first
    // BIST. Reads before the first full write are not counted, because a
    // start of ones reads the last row before reset takes hold.
    bit upset;
    bit [31:0] written = '0;
    int last_row_reads = 0;

    // match the instance path
    function automatic bit upset_named();
        string place;
        string path;
        if (!$value$plusargs("upset_fakeregfile_32x46=%s", place) || place.len() == 0)
            return 1'b0;
        path = $sformatf("%m");
        for (int i = 0; i + place.len() <= path.len(); i++)
            if (path.substr(i, i + place.len() - 1) == place)
                return 1'b1;
        return 1'b0;
    endfunction

    initial upset = upset_named();

    // write masked bits
    always_ff @(posedge wclk)
        if (wen_in) begin
            memory[waddr_in]  <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            written[waddr_in] <= 1'b1;
        end

    // read, hold when idle
    always_ff @(posedge rclk)
        if (ren_in) begin
            rdata_out <= memory[raddr_in] ^ 46'(upset && (&written) && raddr_in == 5'd31 && last_row_reads == 4);
            if ((&written) && raddr_in == 5'd31)
                last_row_reads <= last_row_reads + 1;
        end
endmodule
