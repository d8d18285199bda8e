// Tile lane

module tiler_lane #(
    parameter int TILE_BITS = 10
) (
    input  logic            clk,
    input  logic            rst,

    input  logic            group_valid,
    output logic            group_ready,
    output logic            group_ready_next,
    input  logic [TILE_BITS-1:0] group_tile,
    input  logic [31:0]     group_pointer,
    input  logic [2:0]      group_carry,
    input  logic [2:0][1:0] group_sign,

    output logic            append_valid,
    input  logic            append_ready,
    output logic [TILE_BITS-1:0] append_tile,
    output logic [31:0]     append_pointer,

    output logic            clock_enable
);
    logic [2:0]  outside;
    logic        pass;
    logic        append_free;
    logic        skid_valid;
    logic        skid_valid_next;
    logic [TILE_BITS-1:0] skid_tile;
    logic [31:0] skid_pointer;

    // pick each edge's sign by the low half's carry
    for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : gen_edge
        assign outside[edge_index] = group_carry[edge_index] ? group_sign[edge_index][1] : group_sign[edge_index][0];
    end

    assign pass = group_valid && !(|outside);

    // The ready is a register, so that the bank's room never reaches the
    // walker's enables. A tile that arrives while the bank holds the append
    // register waits in the skid registers. The walker also takes the next
    // cycle's ready, to register its own advance.
    assign append_free     = !append_valid || append_ready;
    assign skid_valid_next = !append_free && (skid_valid || pass);

    always_ff @(posedge clk)
        if (rst)
            skid_valid <= 1'b0;
        else
            skid_valid <= skid_valid_next;

    assign group_ready      = !skid_valid;
    assign group_ready_next = !skid_valid_next;

    // fill the skid while it is free
    always_ff @(posedge clk)
        if (!skid_valid) begin
            skid_tile    <= group_tile;
            skid_pointer <= group_pointer;
        end

    // send the skid first
    always_ff @(posedge clk)
        if (rst)
            append_valid <= 1'b0;
        else if (append_free)
            append_valid <= skid_valid || pass;

    always_ff @(posedge clk)
        if (append_free) begin
            append_tile    <= skid_valid ? skid_tile : group_tile;
            append_pointer <= skid_valid ? skid_pointer : group_pointer;
        end

    // run the clock while a tile is offered or held
    assign clock_enable = group_valid || append_valid;
endmodule
