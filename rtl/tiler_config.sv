// Configuration and pass control

module tiler_config #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst,

    // configuration packets in order
    input  logic         apply_valid,
    input  logic [7:0]   apply_address,
    input  logic [31:0]  apply_value,
    output logic         apply_done,

    // vertex state
    input  logic         vertex_empty,
    output logic         state_valid,
    output logic [2:0]   state_address,
    output logic [31:0]  state_value,

    // unit status
    input  logic         setup_idle,
    input  logic         primblock_idle,
    input  logic         walker_idle,
    input  logic [LANES-1:0] bank_idle,
    input  logic         close_done,
    input  logic         drain_done,
    input  logic         outstanding_zero,

    // completion record contents
    input  logic         primblock_overflow,
    input  logic [LANES-1:0] link_overflow,
    input  logic         slverr,
    input  logic         decerr,
    input  logic [31:0]  received,
    input  logic [31:0]  triangles_binned,
    input  logic [11:0]  blocks_written,
    input  logic [LANES*14-1:0] links_used,
    input  logic [31:0]  pieces_dropped,

    // binning state
    output logic [5:0]   grid_width_minus1,
    output logic [5:0]   grid_height_minus1,
    output logic [2:0]   cull,
    output logic [31:0]  prim_base,
    output logic [31:0]  list_base,
    output logic [13:0]  list_links,
    output logic [31:0]  tail_base,
    output logic         pass_active,
    output logic         pass_start,
    output logic         pass_wake,
    output logic         flush_all,
    output logic         close,
    output logic         drain,

    // completion record write source
    output logic         done_valid,
    input  logic         done_ready,
    output logic [39:0]  done_address,
    output logic [255:0] done_data,
    output logic [31:0]  done_strobe,

    output logic         clock_enable
);
    localparam logic [7:0] ADDRESS_GRID       = 8'h10;
    localparam logic [7:0] ADDRESS_CULL       = 8'h11;
    localparam logic [7:0] ADDRESS_PRIM_BASE  = 8'h12;
    localparam logic [7:0] ADDRESS_LIST_BASE  = 8'h13;
    localparam logic [7:0] ADDRESS_LIST_LINKS = 8'h14;
    localparam logic [7:0] ADDRESS_TAIL_BASE  = 8'h15;
    localparam logic [7:0] ADDRESS_DONE_ADDR  = 8'h16;
    localparam logic [7:0] ADDRESS_PASS_START = 8'h17;
    localparam logic [7:0] ADDRESS_PASS_END   = 8'h18;

    localparam logic [3:0] IDLE       = 4'd0;
    localparam logic [3:0] VERTEX     = 4'd1;
    localparam logic [3:0] START      = 4'd2;
    localparam logic [3:0] DONE       = 4'd3;
    localparam logic [3:0] FLUSH      = 4'd4;
    localparam logic [3:0] CLOSE      = 4'd5;
    localparam logic [3:0] CLOSE_WAIT = 4'd6;
    localparam logic [3:0] DRAIN      = 4'd7;
    localparam logic [3:0] DRAIN_WAIT = 4'd8;
    localparam logic [3:0] SETTLE     = 4'd9;
    localparam logic [3:0] RECORD     = 4'd10;
    localparam logic [3:0] RESPONSE   = 4'd11;

    logic [3:0]  state;
    logic [3:0]  state_next;
    logic        vertex_write;
    logic        binning_write;
    logic        units_idle;
    logic        binning_apply;
    logic [31:0] done_base;
    logic [31:0] pass_number;
    logic [15:0] links_sum;
    logic [15:0] links_total;

    // classify the packet at the head
    assign vertex_write  = apply_address <= 8'h05;
    assign binning_write = apply_address >= ADDRESS_GRID && apply_address <= ADDRESS_PASS_END;
    assign units_idle    = setup_idle && primblock_idle && walker_idle && &bank_idle;

    // Write a binning register in DONE, a cycle after the units were found
    // idle, so that units_idle stays off the register enables. Nothing reads
    // the registers in that cycle, because the units are still idle and the
    // head keeps the packet until DONE ends. A pass end also leaves through
    // DONE, but its address names no register.
    assign binning_apply = state == DONE && binning_write;

    // step through the write and the pass end
    always_comb begin
        state_next = state;
        case (state)
            IDLE:
                if (apply_valid) begin
                    if (vertex_write) begin
                        if (vertex_empty)
                            state_next = VERTEX;
                    end else if (!binning_write)
                        state_next = DONE;
                    else if (units_idle) begin
                        if (apply_address == ADDRESS_PASS_START && !pass_active)
                            state_next = START;
                        else if (apply_address == ADDRESS_PASS_END && pass_active)
                            state_next = FLUSH;
                        else
                            state_next = DONE;
                    end
                end
            FLUSH:
                if (&bank_idle)
                    state_next = CLOSE;
            CLOSE:
                state_next = CLOSE_WAIT;
            CLOSE_WAIT:
                if (close_done)
                    state_next = DRAIN;
            DRAIN:
                state_next = DRAIN_WAIT;
            DRAIN_WAIT:
                if (drain_done)
                    state_next = SETTLE;
            SETTLE:
                if (outstanding_zero)
                    state_next = RECORD;
            RECORD:
                if (done_ready)
                    state_next = RESPONSE;
            RESPONSE:
                if (outstanding_zero)
                    state_next = DONE;
            // VERTEX, START and DONE last one cycle
            default:
                state_next = IDLE;
        endcase
    end

    always_ff @(posedge clk)
        if (rst)
            state <= IDLE;
        else
            state <= state_next;

    // pass the vertex-state write on
    assign state_valid   = state == VERTEX;
    assign state_address = apply_address[2:0];
    assign state_value   = apply_value;

    // finish the packet
    assign apply_done = state == VERTEX || state == START || state == DONE;

    // write the binning registers
    always_ff @(posedge clk)
        if (rst) begin
            grid_width_minus1  <= 6'd0;
            grid_height_minus1 <= 6'd0;
            cull               <= 3'd0;
            prim_base          <= 32'd0;
            list_base          <= 32'd0;
            list_links         <= 14'd0;
            tail_base          <= 32'd0;
            done_base          <= 32'd0;
        end else if (binning_apply) begin
            if (apply_address == ADDRESS_GRID) begin
                grid_width_minus1  <= apply_value[5:0];
                grid_height_minus1 <= apply_value[13:8];
            end
            if (apply_address == ADDRESS_CULL)
                cull <= apply_value[2:0];
            if (apply_address == ADDRESS_PRIM_BASE)
                prim_base <= apply_value;
            if (apply_address == ADDRESS_LIST_BASE)
                list_base <= apply_value;
            if (apply_address == ADDRESS_LIST_LINKS)
                list_links <= apply_value[13:0];
            if (apply_address == ADDRESS_TAIL_BASE)
                tail_base <= apply_value;
            if (apply_address == ADDRESS_DONE_ADDR)
                done_base <= apply_value;
        end

    // open and close the pass
    always_ff @(posedge clk)
        if (rst)
            pass_active <= 1'b0;
        else if (state == START)
            pass_active <= 1'b1;
        else if (state == RESPONSE && outstanding_zero)
            pass_active <= 1'b0;

    // count the passes
    // The number trails the pass end by up to two edges of the gated clock.
    // The next record reads it only after PASS_START and PASS_END have run
    // that clock again.
    tiler_count u_pass_count (
        .clk       (clk),
        .clear     (rst),
        .increment (state == RESPONSE && outstanding_zero),
        .count     (pass_number)
    );

    // Decode the requests to the banks, the block writer, the tail table
    // and the write master from the next state into registers, so that the
    // clock-gate enables that take them start at flip-flops. flush_all is a
    // level held until every bank is idle, close and drain are one-cycle
    // pulses answered by close_done and drain_done.
    always_ff @(posedge clk)
        if (rst) begin
            flush_all  <= 1'b0;
            close      <= 1'b0;
            drain      <= 1'b0;
            done_valid <= 1'b0;
        end else begin
            flush_all  <= state_next == FLUSH;
            close      <= state_next == CLOSE;
            drain      <= state_next == DRAIN;
            done_valid <= state_next == RECORD;
        end

    // Keep a copy of pass_start for the clock-gate enables alone, away from
    // its fanout to the clears in every unit. Both are kept, so that
    // synthesis does not merge the equal registers.
    (* keep *)
    always_ff @(posedge clk)
        if (rst)
            pass_start <= 1'b0;
        else
            pass_start <= state_next == START;

    (* keep *)
    always_ff @(posedge clk)
        if (rst)
            pass_wake <= 1'b0;
        else
            pass_wake <= state_next == START;

    // Sum the banks' link counts into a register. The record is written long
    // after the last link of the pass is taken, and the sum across the banks
    // is too long a path to reach the write port in the same cycle.
    always_comb begin
        links_sum = {2'd0, links_used[13:0]};
        for (int bank = 1; bank < LANES; bank++)
            links_sum = links_sum + {2'd0, links_used[14*bank +: 14]};
    end

    always_ff @(posedge clk)
        if (rst)
            links_total <= '0;
        else
            links_total <= links_sum;

    // present the completion record

    assign done_address = {done_base, 8'd0};
    assign done_strobe  = 32'hffff_ffff;
    assign done_data    = {32'd0,
                           pass_number,
                           pieces_dropped,
                           {16'd0, links_total},
                           {20'd0, blocks_written},
                           triangles_binned,
                           received,
                           {28'd0, decerr, slverr, |link_overflow, primblock_overflow}};

    // run the clock while a packet or a pass step is in hand
    assign clock_enable = apply_valid || state != IDLE;
endmodule
