// Tile group walker

module tiler_walker #(
    parameter int EDGE_WIDTH = 52
) (
    input  logic                      clk,
    input  logic                      rst,

    input  logic                      triangle_valid,
    output logic                      triangle_ready,
    input  logic [31:0]               pointer,
    input  logic [23:0]               box,
    input  logic [74:0]               edge_dx,
    input  logic [74:0]               edge_dy,
    input  logic [3*EDGE_WIDTH-1:0]   edge_origin,

    output logic [3:0]                group_valid,
    input  logic [3:0]                group_ready,
    output logic [39:0]               group_tile,
    output logic [3:0]                group_inside,
    output logic [127:0]              group_pointer,
    output logic [12*EDGE_WIDTH-1:0]  group_edge,
    output logic [299:0]              group_dx,
    output logic [299:0]              group_dy,

    output logic                      idle,
    output logic                      clock_enable
);
    localparam int EW = EDGE_WIDTH;

    // triangle being walked
    logic                walk_valid;
    logic [31:0]         walk_pointer;
    logic [74:0]         walk_dx;
    logic [74:0]         walk_dy;
    logic [3*EW-1:0]     row_edge;
    logic [3*EW-1:0]     walk_edge;
    logic [4:0]          gx;
    logic [4:0]          gy;
    logic [4:0]          gx_first;
    logic [4:0]          gx_last;
    logic [4:0]          gy_last;
    logic                first_row;
    logic                left_odd;
    logic                right_even;
    logic                top_odd;
    logic                bottom_even;

    logic                load;
    logic                first_column;
    logic                last_column;
    logic                last_row;
    logic                issue;
    logic                finish;
    logic [1:0]          column_inside;
    logic [1:0]          row_inside;
    logic [3*EW-1:0]     next_row_edge;
    logic [3*EW-1:0]     next_column_edge;
    logic [3:0]          copy_free;

    // load as the last group issues
    assign triangle_ready = !walk_valid || finish;
    assign load           = triangle_valid && triangle_ready;

    // position in the box
    assign first_column = gx == gx_first;
    assign last_column  = gx == gx_last;
    assign last_row     = gy == gy_last;

    // issue when every copy frees
    assign copy_free = ~group_valid | group_ready;
    assign issue     = walk_valid && (&copy_free);
    assign finish    = issue && last_column && last_row;

    // step edges by one group
    for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : gen_step
        logic signed [24:0] dx;
        logic signed [24:0] dy;

        assign dx = walk_dx[25*edge_index +: 25];
        assign dy = walk_dy[25*edge_index +: 25];

        assign next_row_edge[EW*edge_index +: EW]    = row_edge[EW*edge_index +: EW] + (EW'(dx) <<< 14);
        assign next_column_edge[EW*edge_index +: EW] = walk_edge[EW*edge_index +: EW] - (EW'(dy) <<< 14);
    end

    // advance the walk
    always_ff @(posedge clk)
        if (rst)
            walk_valid <= 1'b0;
        else if (load)
            walk_valid <= 1'b1;
        else if (finish)
            walk_valid <= 1'b0;

    always_ff @(posedge clk)
        if (load) begin
            walk_pointer <= pointer;
            walk_dx      <= edge_dx;
            walk_dy      <= edge_dy;
            row_edge     <= edge_origin;
            walk_edge    <= edge_origin;
            gx           <= box[5:1];
            gx_first     <= box[5:1];
            gx_last      <= box[11:7];
            gy           <= box[17:13];
            gy_last      <= box[23:19];
            first_row    <= 1'b1;
            left_odd     <= box[0];
            right_even   <= !box[6];
            top_odd      <= box[12];
            bottom_even  <= !box[18];
        end else if (issue) begin
            if (last_column) begin
                row_edge  <= next_row_edge;
                walk_edge <= next_row_edge;
                gx        <= gx_first;
                gy        <= gy + 5'd1;
                first_row <= 1'b0;
            end else begin
                walk_edge <= next_column_edge;
                gx        <= gx + 5'd1;
            end
        end

    // trim odd edge tiles
    assign column_inside[0] = !(first_column && left_odd);
    assign column_inside[1] = !(last_column && right_even);
    assign row_inside[0]    = !(first_row && top_odd);
    assign row_inside[1]    = !(last_row && bottom_even);

    // One register copy per lane, so that the walk state drives four loads
    // and each lane's adders see their own flops. The keep attribute stops
    // synthesis from merging the copies back into one.
    for (genvar lane = 0; lane < 4; lane++) begin : gen_copy
        always_ff @(posedge clk)
            if (rst)
                group_valid[lane] <= 1'b0;
            else if (issue)
                group_valid[lane] <= 1'b1;
            else if (group_ready[lane])
                group_valid[lane] <= 1'b0;

        (* keep *)
        always_ff @(posedge clk)
            if (issue) begin
                group_tile[10*lane +: 10]     <= {gy, gx};
                group_inside[lane]            <= column_inside[lane % 2] && row_inside[lane / 2];
                group_pointer[32*lane +: 32]  <= walk_pointer;
                group_edge[3*EW*lane +: 3*EW] <= walk_edge;
                group_dx[75*lane +: 75]       <= walk_dx;
                group_dy[75*lane +: 75]       <= walk_dy;
            end
    end

    assign idle = !walk_valid && !(|group_valid);

    // run the clock while a triangle is offered, walked or held for a lane
    assign clock_enable = rst || triangle_valid || walk_valid || (|group_valid);
endmodule
