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

    // triangle waiting behind the walk
    logic                spare_valid;
    logic [31:0]         spare_pointer;
    logic [23:0]         spare_box;
    logic [74:0]         spare_dx;
    logic [74:0]         spare_dy;
    logic [3*EW-1:0]     spare_origin;

    logic                take;
    logic                spare_valid_next;
    logic                ending;
    logic                two_left;
    logic                next_single;
    logic [31:0]         next_pointer;
    logic [23:0]         next_box;
    logic [74:0]         next_dx;
    logic [74:0]         next_dy;
    logic [3*EW-1:0]     next_origin;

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

    // The ready is registered, so that the lanes never reach the primitive
    // block writer. A triangle taken while the walk is busy waits in the spare
    // registers and loads as the last group issues. The walk registers load
    // whenever the walk ends, so that their enables do not wait for
    // triangle_valid.
    assign take = !walk_valid || finish;
    assign load = take && (spare_valid || (triangle_valid && triangle_ready));

    assign spare_valid_next = spare_valid ? !take : triangle_valid && triangle_ready && !take;

    always_ff @(posedge clk)
        if (rst)
            spare_valid <= 1'b0;
        else
            spare_valid <= spare_valid_next;

    // Take the next triangle only once the walk can end within a cycle, so
    // that the spare does not lengthen the queue of triangles behind a long
    // walk. The walk can end in the next cycle when it is idle, when it loads
    // a single group, or when at most two groups are left now.
    assign two_left    = last_row ? 6'(gx) + 6'd1 >= 6'(gx_last)
                                  : last_column && gx_first == gx_last && gy + 5'd1 == gy_last;
    assign next_single = next_box[11:7] == next_box[5:1] && next_box[23:19] == next_box[17:13];
    assign ending      = take ? !load || next_single : two_left;

    always_ff @(posedge clk)
        if (rst)
            triangle_ready <= 1'b1;
        else
            triangle_ready <= !spare_valid_next && ending;

    // fill the spare while it is free
    always_ff @(posedge clk)
        if (!spare_valid) begin
            spare_pointer <= pointer;
            spare_box     <= box;
            spare_dx      <= edge_dx;
            spare_dy      <= edge_dy;
            spare_origin  <= edge_origin;
        end

    // load the spare first
    assign next_pointer = spare_valid ? spare_pointer : pointer;
    assign next_box     = spare_valid ? spare_box : box;
    assign next_dx      = spare_valid ? spare_dx : edge_dx;
    assign next_dy      = spare_valid ? spare_dy : edge_dy;
    assign next_origin  = spare_valid ? spare_origin : edge_origin;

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
        if (take) begin
            walk_pointer <= next_pointer;
            walk_dx      <= next_dx;
            walk_dy      <= next_dy;
            row_edge     <= next_origin;
            walk_edge    <= next_origin;
            gx           <= next_box[5:1];
            gx_first     <= next_box[5:1];
            gx_last      <= next_box[11:7];
            gy           <= next_box[17:13];
            gy_last      <= next_box[23:19];
            first_row    <= 1'b1;
            left_odd     <= next_box[0];
            right_even   <= !next_box[6];
            top_odd      <= next_box[12];
            bottom_even  <= !next_box[18];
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

    assign idle = !spare_valid && !walk_valid && !(|group_valid);

    // run the clock while a triangle is offered, waiting, walked or held for a lane
    assign clock_enable = rst || triangle_valid || spare_valid || walk_valid || (|group_valid);
endmodule
