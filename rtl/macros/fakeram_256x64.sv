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

    // Flip bit 0 of the fifth read of the last row after every row has been
    // written, in an instance whose path contains the text of
    // +upset_fakeram_256x64. March C- reads every row five times after
    // its first element, so the upset meets only the final read of the first
    // BIST. Reads before the first full write are not counted, because a
    // start of ones reads the last row before reset takes hold.
    bit upset;
    bit [255:0] written = '0;
    int last_row_reads = 0;

    // match the instance path
    function automatic bit upset_named();
        string place;
        string path;
        if (!$value$plusargs("upset_fakeram_256x64=%s", place) || place.len() == 0)
            return 1'b0;
        path = $sformatf("%m");
        for (int i = 0; i + place.len() <= path.len(); i++)
            if (path.substr(i, i + place.len() - 1) == place)
                return 1'b1;
        return 1'b0;
    endfunction

    initial upset = upset_named();

    // write
    always_ff @(posedge clk)
        if (ce_in && we_in) begin
            memory[addr_in]  <= wd_in;
            written[addr_in] <= 1'b1;
        end

    // read, hold on writes and when idle
    always_ff @(posedge clk)
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in] ^ 64'(upset && (&written) && addr_in == 8'd255 && last_row_reads == 4);
            if ((&written) && addr_in == 8'd255)
                last_row_reads <= last_row_reads + 1;
        end
endmodule
