// Tile lane

module tiler_lane #(
    parameter int LANE       = 0,
    parameter int EDGE_WIDTH = 52
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic                    group_valid,
    output logic                    group_ready,
    input  logic [9:0]              group_tile,
    input  logic                    group_inside,
    input  logic [31:0]             group_pointer,
    input  logic [3*EDGE_WIDTH-1:0] group_edge,
    input  logic [74:0]             group_dx,
    input  logic [74:0]             group_dy,

    output logic                    append_valid,
    input  logic                    append_ready,
    output logic [9:0]              append_tile,
    output logic [31:0]             append_pointer,

    output logic                    clock_enable
);
    localparam int COLUMN = LANE % 2;
    localparam int ROW    = LANE / 2;

    logic [2:0] above;
    logic       pass;

    // test the three edges
    for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : gen_edge
        logic signed [24:0]           dx;
        logic signed [24:0]           dy;
        logic                         dx_negative;
        logic                         dy_negative;
        logic signed [EDGE_WIDTH-1:0] step_y;
        logic signed [EDGE_WIDTH-1:0] step_x;
        logic signed [EDGE_WIDTH-1:0] less_one;

        assign dx = group_dx[25*edge_index +: 25];
        assign dy = group_dy[25*edge_index +: 25];

        // A zero slope adds nothing at either corner, so the sign bit alone
        // can pick the corner furthest inside the edge.
        assign dx_negative = dx[24];
        assign dy_negative = dy[24];

        if (ROW == 1) begin : gen_lower
            assign step_y = dx_negative ? EDGE_WIDTH'(dx) <<< 13 : EDGE_WIDTH'(dx) <<< 14;
        end else begin : gen_upper
            assign step_y = dx_negative ? '0 : EDGE_WIDTH'(dx) <<< 13;
        end

        if (COLUMN == 1) begin : gen_right
            assign step_x = dy_negative ? EDGE_WIDTH'(dy) <<< 14 : EDGE_WIDTH'(dy) <<< 13;
        end else begin : gen_left
            assign step_x = dy_negative ? EDGE_WIDTH'(dy) <<< 13 : '0;
        end

        // Test E - 1 >= 0 rather than E > 0. Adding the inverted x step
        // subtracts it and the one together, so only the sign bit is needed.
        assign less_one = group_edge[EDGE_WIDTH*edge_index +: EDGE_WIDTH] + step_y + ~step_x;

        assign above[edge_index] = !less_one[EDGE_WIDTH-1];
    end

    assign pass = group_inside && (&above);

    // hold until the bank takes it
    assign group_ready = !append_valid || append_ready;

    always_ff @(posedge clk)
        if (rst)
            append_valid <= 1'b0;
        else if (group_ready)
            append_valid <= group_valid && pass;

    always_ff @(posedge clk)
        if (group_ready && group_valid) begin
            append_tile    <= group_tile;
            append_pointer <= group_pointer;
        end

    // run the clock while a group is offered or a tile is held
    assign clock_enable = rst || group_valid || append_valid;
endmodule
