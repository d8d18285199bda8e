// Tail table

module tiler_tailtable #(
    parameter int LANES     = 4,
    parameter int TILE_BITS = 10
) (
    input  logic                       clk,
    input  logic                       rst,

    input  logic [LANES-1:0]           tail_request,
    output logic [LANES-1:0]           tail_ready,
    input  logic [LANES-1:0]           tail_write,
    input  logic [LANES*TILE_BITS-1:0] tail_tile,
    input  logic [LANES*33-1:0]        tail_entry,
    output logic [LANES-1:0]           tail_response,
    output logic [LANES*33-1:0]        tail_read_entry,

    input  logic [31:0]                tail_base,
    input  logic                       drain,
    output logic                       drain_done,

    output logic                       write_valid,
    output logic                       write_rising,
    input  logic                       write_ready,
    output logic [39:0]                write_address,
    output logic [255:0]               write_data,
    output logic [31:0]                write_strobe,

    input  logic                       sweep,
    output logic                       ready,

    input  logic                       bist_enable,
    input  logic [10:0]                bist_address,
    input  logic                       bist_write,
    input  logic                       bist_read,
    input  logic                       bist_data,
    input  logic                       bist_expect,
    input  logic                       bist_clear,
    output logic [1:0]                 bist_fail,

    output logic                       clock_enable
);
    localparam int MEMBERS     = LANES / 2;
    localparam int MEMBER_BITS = MEMBERS > 1 ? $clog2(MEMBERS) : 1;

    logic        sweeping;
    logic [10:0] sweep_address;

    logic        draining;
    logic [9:0]  drain_beat;
    logic [31:0] drain_block;
    logic [1:0]  drain_phase;
    logic        drain_read;
    logic        drain_start;
    logic [2:0]  drain_pending;
    logic [2:0]  drain_half;

    logic        beat_last;
    logic [32:0] beat_entry [4];
    logic        beat_accept;

    logic        busy;
    logic        ram_enable [2];
    logic        ram_write_enable [2];
    logic [10:0] ram_address [2];
    logic [38:0] ram_write_data [2];
    logic [38:0] ram_read_data [2];

    // clock request
    logic [1:0]  responding;
    logic        macro_access;
    logic [2:0]  macro_history;
    logic        clock_hold;

    // sweep after reset and BIST
    always_ff @(posedge clk)
        if (rst || sweep) begin
            sweeping      <= 1'b1;
            sweep_address <= '0;
        end else if (sweeping) begin
            sweeping      <= sweep_address != 11'd2047;
            sweep_address <= sweep_address + 11'd1;
        end

    assign ready = !sweeping;
    assign busy  = sweeping || draining;

    // Drain four tiles per beat. Both macros step through the same two rows,
    // reading them and then writing them back as zero. A beat's reads start
    // only once the previous beat has landed and left the beat register.
    assign beat_accept = write_valid && write_ready;
    assign drain_start = draining && drain_phase == 2'd0 && !drain_pending[2] && (!write_valid || beat_accept);
    assign drain_read  = drain_start || (draining && drain_phase == 2'd1);

    always_ff @(posedge clk)
        if (rst) begin
            draining    <= 1'b0;
            drain_phase <= '0;
        end else if (drain) begin
            draining    <= 1'b1;
            drain_phase <= '0;
        end else if (drain_start || (draining && drain_phase != 2'd0)) begin
            draining    <= !(drain_phase == 2'd3 && drain_beat == 10'd1023);
            drain_phase <= drain_phase + 2'd1;
        end

    always_ff @(posedge clk)
        if (drain)
            drain_beat <= '0;
        else if (draining && drain_phase == 2'd3)
            drain_beat <= drain_beat + 10'd1;

    // follow drain reads
    always_ff @(posedge clk)
        if (rst)
            drain_pending <= '0;
        else
            drain_pending <= {drain_pending[1:0], drain_read};

    always_ff @(posedge clk)
        drain_half <= {drain_half[1:0], drain_phase[0]};

    // fill the beat
    always_ff @(posedge clk)
        if (drain_pending[2]) begin
            beat_entry[{drain_half[2], 1'b0}] <= ram_read_data[0][32:0];
            beat_entry[{drain_half[2], 1'b1}] <= ram_read_data[1][32:0];
        end

    // Offer the beat once both rows land. Tell the master a cycle ahead
    // from a register of its own, away from the beat register's enables.
    always_ff @(posedge clk)
        if (rst)
            write_rising <= 1'b0;
        else
            write_rising <= drain_pending[1] && drain_half[1];

    always_ff @(posedge clk)
        if (rst)
            write_valid <= 1'b0;
        else if (write_rising)
            write_valid <= 1'b1;
        else if (write_ready)
            write_valid <= 1'b0;

    // address the next drain beat
    assign drain_block = tail_base + 32'(drain_beat[9:3]);

    always_ff @(posedge clk)
        if (drain_start) begin
            write_address <= {drain_block, drain_beat[2:0], 5'd0};
            beat_last     <= drain_beat == 10'd1023;
        end

    // report the last beat taken
    always_ff @(posedge clk)
        if (rst)
            drain_done <= 1'b0;
        else
            drain_done <= beat_accept && beat_last;

    assign write_data = {31'd0, beat_entry[3], 31'd0, beat_entry[2], 31'd0, beat_entry[1], 31'd0, beat_entry[0]};

    assign write_strobe = '1;

    // Share each macro by the banks of its tile column parity, two at four
    // lanes. Member i of a macro is bank column + 2 i, and upper is the
    // member granted.
    for (genvar column = 0; column < 2; column++) begin : gen_ram
        localparam int LOWER = column;
        localparam int UPPER = column + 2;

        logic [MEMBER_BITS-1:0]   turn;
        logic [MEMBERS-1:0]       grant;
        logic [MEMBER_BITS-1:0]   upper;
        logic [2:0]               response_pending;
        logic [3*MEMBER_BITS-1:0] response_upper;

        // alternate when both ask
        if (MEMBERS == 2) begin : gen_pair
            assign grant[0] = !busy && tail_request[LOWER] && (!tail_request[UPPER] || !turn);
            assign grant[1] = !busy && tail_request[UPPER] && (!tail_request[LOWER] || turn);
            assign upper    = grant[1];
        end else if (MEMBERS == 1) begin : gen_single
            assign grant[0] = !busy && tail_request[LOWER];
            assign upper    = 1'b0;
        end else begin : gen_rotate
            // grant the first asking member from the turn onward
            logic [MEMBERS-1:0]     asking;
            logic [MEMBERS-1:0]     rotated;
            logic [MEMBERS-1:0]     first;
            logic [MEMBER_BITS-1:0] offset;

            for (genvar member = 0; member < MEMBERS; member++) begin : gen_member
                assign asking[member] = tail_request[column + 2 * member];
            end

            assign rotated = MEMBERS'({asking, asking} >> turn);
            assign first   = rotated & (~rotated + MEMBERS'(1));

            always_comb begin
                offset = '0;
                for (int member = 0; member < MEMBERS; member++)
                    if (first[member])
                        offset = MEMBER_BITS'(member);
            end

            assign upper = turn + offset;

            for (genvar member = 0; member < MEMBERS; member++) begin : gen_grant
                assign grant[member] = !busy && (|asking) && upper == MEMBER_BITS'(member);
            end
        end

        for (genvar member = 0; member < MEMBERS; member++) begin : gen_ready
            assign tail_ready[column + 2 * member] = grant[member];
        end

        always_ff @(posedge clk)
            if (rst)
                turn <= '0;
            else if (|grant)
                turn <= upper + MEMBER_BITS'(1);

        // select the port user
        logic [TILE_BITS-1:0] bank_tile;
        logic [32:0]          bank_entry;
        logic [10:0]          bank_address;

        assign bank_tile  = tail_tile[TILE_BITS*(column + 2 * upper) +: TILE_BITS];
        assign bank_entry = tail_entry[33*(column + 2 * upper) +: 33];

        assign ram_enable[column]       = sweeping || (draining ? drain_phase != 2'd0 || drain_start : |grant);
        assign ram_write_enable[column] = sweeping || (draining ? drain_phase[1] : tail_write[column + 2 * upper]);
        assign ram_address[column]      = sweeping ? sweep_address
                                        : draining ? {drain_beat, drain_phase[0]}
                                        : bank_address;
        assign ram_write_data[column]   = {6'd0, sweeping || draining ? 33'd0 : bank_entry};

        // Address {ty, tx[5:1]}. The member gives ty[0] at four lanes, and
        // ty[0] and tx[1] at eight.
        if (LANES == 8) begin : gen_address_wide
            assign bank_address = {bank_tile[8:4], upper[1], bank_tile[3:0], upper[0]};
        end else if (LANES == 2) begin : gen_address_single
            assign bank_address = bank_tile;
        end else begin : gen_address
            assign bank_address = {bank_tile[9:5], upper, bank_tile[4:0]};
        end

        // route read data back
        always_ff @(posedge clk)
            if (rst)
                response_pending <= '0;
            else
                response_pending <= {response_pending[1:0], (|grant) && !ram_write_enable[column]};

        always_ff @(posedge clk)
            response_upper <= {response_upper[2*MEMBER_BITS-1:0], upper};

        assign responding[column] = |response_pending;

        for (genvar member = 0; member < MEMBERS; member++) begin : gen_response
            assign tail_response[column + 2 * member]             = response_pending[2] && response_upper[3*MEMBER_BITS-1 -: MEMBER_BITS] == MEMBER_BITS'(member);
            assign tail_read_entry[33*(column + 2 * member) +: 33] = ram_read_data[column][32:0];
        end
    end

    tiler_sram_ram2048x39 u_ram0 (
        .clk          (clk),
        .rst          (rst),
        .enable       (ram_enable[0]),
        .write_enable (ram_write_enable[0]),
        .address      (ram_address[0]),
        .write_data   (ram_write_data[0]),
        .read_data    (ram_read_data[0]),
        .bist_enable  (bist_enable),
        .bist_address (bist_address),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_data    (bist_data),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[0])
    );

    tiler_sram_ram2048x39 u_ram1 (
        .clk          (clk),
        .rst          (rst),
        .enable       (ram_enable[1]),
        .write_enable (ram_write_enable[1]),
        .address      (ram_address[1]),
        .write_data   (ram_write_data[1]),
        .read_data    (ram_read_data[1]),
        .bist_enable  (bist_enable),
        .bist_address (bist_address),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_data    (bist_data),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[1])
    );

    // The macro wrappers finish an access or a BIST read up to three cycles
    // after it is presented, so the clock runs on for three cycles after each.
    assign macro_access = ram_enable[0] || ram_enable[1] || bist_enable || bist_clear;

    always_ff @(posedge clk)
        if (rst)
            macro_history <= '0;
        else
            macro_history <= {macro_history[1:0], macro_access};

    // Run the clock while a sweep, a drain, a request or a response is in
    // hand. The request is registered behind the gate, and only the requests
    // from other units reach the enable in their own cycle.
    always_ff @(posedge clk)
        clock_hold <= rst || sweep || sweeping || drain || draining || (|drain_pending)
                   || write_valid || drain_done || (|tail_request) || (|responding)
                   || bist_enable || bist_clear || (|macro_history);

    assign clock_enable = clock_hold || sweep || drain || (|tail_request) || bist_enable || bist_clear;
endmodule
