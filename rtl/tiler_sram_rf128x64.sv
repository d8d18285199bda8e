// 128x64 register file wrapper

module tiler_sram_rf128x64 (
    input  logic        clk,
    input  logic        rst,

    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,

    input  logic        bist_enable,
    // The BIST address bus is shared with the 2048-word group, and only the
    // low bits address this macro.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0] bist_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic        bist_data,
    // Halves that a BIST write reaches, {upper, lower}, and the value
    // expected in the upper half. Only the mask test of the write-combining
    // data group splits the row.
    input  logic [1:0]  bist_halves,
    input  logic        bist_expect,
    input  logic        bist_upper,
    input  logic        bist_clear,
    output logic        bist_fail
);
    logic        macro_read_enable;
    logic [6:0]  macro_read_address;
    logic        macro_write_enable;
    logic [6:0]  macro_write_address;
    logic [63:0] macro_write_data;
    logic [63:0] macro_write_mask;
    logic [63:0] macro_read_data;

    logic [2:0]  check_valid;
    logic [2:0]  check_expect;
    logic [2:0]  check_upper;
    logic        mismatch;

    // register macro enables
    always_ff @(posedge clk)
        if (rst) begin
            macro_read_enable  <= 1'b0;
            macro_write_enable <= 1'b0;
        end else begin
            macro_read_enable  <= bist_enable ? bist_read : read_enable;
            macro_write_enable <= bist_enable ? bist_write : write_enable;
        end

    // register macro address and data
    always_ff @(posedge clk) begin
        macro_read_address  <= bist_enable ? bist_address[6:0] : read_address;
        macro_write_address <= bist_enable ? bist_address[6:0] : write_address;
        macro_write_data    <= bist_enable ? {64{bist_data}} : write_data;
        macro_write_mask    <= bist_enable ? {{32{bist_halves[1]}}, {32{bist_halves[0]}}} : write_mask;
    end

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (macro_read_enable),
        .raddr_in  (macro_read_address),
        .rdata_out (macro_read_data),
        .wclk      (clk),
        .wen_in    (macro_write_enable),
        .waddr_in  (macro_write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  (macro_write_mask)
    );

    // register macro output
    always_ff @(posedge clk)
        read_data <= macro_read_data;

    // track BIST reads to the output register
    always_ff @(posedge clk)
        if (rst)
            check_valid <= '0;
        else
            check_valid <= {check_valid[1:0], bist_read};

    always_ff @(posedge clk) begin
        check_expect <= {check_expect[1:0], bist_expect};
        check_upper  <= {check_upper[1:0], bist_upper};
    end

    // compare and hold the fail flag
    assign mismatch = |(read_data ^ {{32{check_upper[2]}}, {32{check_expect[2]}}});

    always_ff @(posedge clk)
        if (rst || bist_clear)
            bist_fail <= 1'b0;
        else if (check_valid[2] && mismatch)
            bist_fail <= 1'b1;
endmodule
