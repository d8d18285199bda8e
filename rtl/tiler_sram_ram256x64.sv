// 256x64 single-port RAM wrapper

module tiler_sram_ram256x64 (
    input  logic        clk,
    input  logic        rst,

    input  logic        enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,

    input  logic        bist_enable,
    // The BIST address bus is shared with the 2048-word group, and only the
    // low bits address this macro.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0] bist_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic        bist_data,
    input  logic        bist_expect,
    input  logic        bist_clear,
    output logic        bist_fail
);
    logic        macro_enable;
    logic        macro_write_enable;
    logic [7:0]  macro_address;
    logic [63:0] macro_write_data;
    logic [63:0] macro_read_data;

    logic [2:0]  check_valid;
    logic [2:0]  check_expect;
    logic        mismatch;

    // register macro enables
    always_ff @(posedge clk)
        if (rst) begin
            macro_enable       <= 1'b0;
            macro_write_enable <= 1'b0;
        end else begin
            macro_enable       <= bist_enable ? (bist_write | bist_read) : enable;
            macro_write_enable <= bist_enable ? bist_write : write_enable;
        end

    // register macro address and data
    always_ff @(posedge clk) begin
        macro_address    <= bist_enable ? bist_address[7:0] : address;
        macro_write_data <= bist_enable ? {64{bist_data}} : write_data;
    end

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write_enable),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (macro_read_data)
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

    always_ff @(posedge clk)
        check_expect <= {check_expect[1:0], bist_expect};

    // compare and hold the fail flag
    assign mismatch = |(read_data ^ {64{check_expect[2]}});

    always_ff @(posedge clk)
        if (rst || bist_clear)
            bist_fail <= 1'b0;
        else if (check_valid[2] && mismatch)
            bist_fail <= 1'b1;
endmodule
