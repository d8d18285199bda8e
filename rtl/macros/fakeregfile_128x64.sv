// fakeregfile_128x64 simulation model

module fakeregfile_128x64 (
    input  logic         rclk,
    input  logic         ren_in,
    input  logic [6:0]   raddr_in,
    output logic [63:0]  rdata_out,
    input  logic         wclk,
    input  logic         wen_in,
    input  logic [6:0]   waddr_in,
    input  logic [63:0]  wdata_in,
    input  logic [63:0]  wmask_in
);
    logic [63:0] memory [128];

    // Let the first write that masks bit 0 write that bit all the same, in an
    // instance whose path contains the text of +leak_fakeregfile_128x64. The
    // fault is armed once every row has been written, so that writes from a
    // random start before reset cannot use it up. The mask elements of BIST
    // group 1 then make the first such write of a run that starts with BIST,
    // and every later write is masked as it should be.
    bit leak;
    bit leaked = 1'b0;
    bit [127:0] written = '0;
    logic [63:0] mask;

    // match the instance path
    function automatic bit leak_named();
        string place;
        string path;
        if (!$value$plusargs("leak_fakeregfile_128x64=%s", place) || place.len() == 0)
            return 1'b0;
        path = $sformatf("%m");
        for (int i = 0; i + place.len() <= path.len(); i++)
            if (path.substr(i, i + place.len() - 1) == place)
                return 1'b1;
        return 1'b0;
    endfunction

    initial leak = leak_named();

    assign mask = wmask_in | 64'(leak && !leaked && (&written));

    // write masked bits
    always_ff @(posedge wclk)
        if (wen_in) begin
            memory[waddr_in]  <= (memory[waddr_in] & ~mask) | (wdata_in & mask);
            written[waddr_in] <= 1'b1;
            if (!wmask_in[0] && (&written))
                leaked <= 1'b1;
        end

    // read, hold when idle
    always_ff @(posedge rclk)
        if (ren_in)
            rdata_out <= memory[raddr_in];
endmodule
