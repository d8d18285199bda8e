// Tile group walker

module tiler_walker #(
    parameter int EDGE_WIDTH   = 52,
    parameter int GROUP_WIDTH  = 2,
    parameter int GROUP_HEIGHT = 2,
    localparam int LANES     = GROUP_WIDTH * GROUP_HEIGHT,
    localparam int GX_BITS   = 6 - $clog2(GROUP_WIDTH),
    localparam int GY_BITS   = 6 - $clog2(GROUP_HEIGHT),
    localparam int TILE_BITS = GX_BITS + GY_BITS
) (
    input  logic                       clk,
    input  logic                       rst,

    input  logic                       triangle_valid,
    input  logic                       triangle_notice,
    output logic                       triangle_ready,
    input  logic [31:0]                pointer,
    input  logic [23:0]                box,
    input  logic [74:0]                edge_dx,
    input  logic [74:0]                edge_dy,
    input  logic [3*EDGE_WIDTH-1:0]    edge_origin,

    output logic [LANES-1:0]           group_valid,
    input  logic [LANES-1:0]           group_ready,
    input  logic [LANES-1:0]           group_ready_next,
    output logic [TILE_BITS-1:0]       group_tile,
    output logic [31:0]                group_pointer,
    output logic [LANES-1:0][2:0]      group_carry,
    output logic [LANES-1:0][2:0][1:0] group_sign,

    output logic                       idle,
    output logic                       clock_enable
);
    localparam int EW  = EDGE_WIDTH;
    localparam int HW  = EDGE_WIDTH - 14;
    localparam int LOW = 22;

    // top bits of tx_lo, tx_hi, ty_lo and ty_hi in the box
    localparam int TX_LO = 5;
    localparam int TX_HI = 11;
    localparam int TY_LO = 17;
    localparam int TY_HI = 23;

    // triangle waiting behind the walk
    logic                 spare_valid;
    logic [31:0]          spare_pointer;
    logic [23:0]          spare_box;
    logic [74:0]          spare_dx;
    logic [74:0]          spare_dy;
    logic [3*EW-1:0]      spare_origin;

    logic                 take;
    logic                 waiting;
    logic                 two_left;
    logic                 next_single;
    logic [31:0]          next_pointer;
    logic [23:0]          next_box;
    logic [74:0]          next_dx;
    logic [74:0]          next_dy;
    logic [3*EW-1:0]      next_origin;

    // triangle being walked
    logic               walk_valid;
    logic [31:0]        walk_pointer;
    logic [74:0]        walk_dx;
    logic [74:0]        walk_dy;
    logic [2:0][HW-1:0] row_edge;
    logic [2:0][HW-1:0] walk_edge;
    logic [2:0]         edge_half;
    logic [2:0]         edge_rest;
    logic [2:0][23:0]   upper_step;
    logic [2:0][25:0]   lower_step;
    logic [2:0][24:0]   left_step;
    logic [2:0][25:0]   right_step;
    logic [GX_BITS-1:0] gx;
    logic [GY_BITS-1:0] gy;
    logic [GX_BITS-1:0] gx_first;
    logic [GX_BITS-1:0] gx_last;
    logic [GY_BITS-1:0] gy_last;
    logic               first_row;
    logic               last_column;
    logic               last_row;
    logic               last_group;
    logic               left_odd;
    logic               right_even;
    logic               top_odd;
    logic               bottom_even;

    logic                              first_column;
    logic                              lanes_free;
    logic                              issue;
    logic [GROUP_WIDTH-1:0]            column_inside;
    logic [GROUP_HEIGHT-1:0]           row_inside;
    logic [LANES-1:0]                  tile_inside;
    logic [LANES-1:0]                  group_valid_next;
    logic [LANES-1:0][2:0]             corner_carry;
    logic [LANES-1:0][2:0][1:0]        corner_sign;
    logic [GROUP_WIDTH-1:0][2:0][HW:0] column_step;

    // The ready is registered, so that the lanes never reach the primitive
    // block writer. A triangle taken while the walk is busy waits in the spare
    // registers and loads as the last group issues. The walk registers load
    // whenever the walk ends, so that their enables do not wait for
    // triangle_valid.
    assign take    = !walk_valid || (lanes_free && last_group);
    assign issue   = walk_valid && lanes_free;
    assign waiting = spare_valid || (triangle_valid && triangle_ready);

    always_ff @(posedge clk)
        if (rst)
            spare_valid <= 1'b0;
        else
            spare_valid <= !take && waiting;

    // Take the next triangle only once the walk can end within a cycle, so
    // that the spare does not lengthen the queue of triangles behind a long
    // walk. The walk can end in the next cycle when it is idle, when it loads
    // a single group, or when at most two groups are left now.
    assign two_left    = last_row ? (GX_BITS+1)'(gx) + (GX_BITS+1)'(1) >= (GX_BITS+1)'(gx_last)
                                  : last_column && gx_first == gx_last && gy + GY_BITS'(1) == gy_last;
    assign next_single = next_box[TX_HI -: GX_BITS] == next_box[TX_LO -: GX_BITS]
                      && next_box[TY_HI -: GY_BITS] == next_box[TY_LO -: GY_BITS];

    always_ff @(posedge clk)
        if (rst)
            triangle_ready <= 1'b1;
        else
            triangle_ready <= take ? !waiting || next_single : !waiting && two_left;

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

    // Register whether every copy can be replaced in the next cycle, from the
    // lanes' next ready, so that the walk advances on registers alone.
    // lanes_free needs no reset, because it settles in the second reset cycle.
    always_ff @(posedge clk)
        lanes_free <= &(~group_valid_next | group_ready_next);

    // load a waiting triangle as the walk ends
    always_ff @(posedge clk)
        if (rst)
            walk_valid <= 1'b0;
        else
            walk_valid <= !take || waiting;

    // Keep the last column, row and group as registers, so that take decodes
    // no coordinates.
    always_ff @(posedge clk)
        if (take) begin
            walk_pointer <= next_pointer;
            walk_dx      <= next_dx;
            walk_dy      <= next_dy;
            gx           <= next_box[TX_LO -: GX_BITS];
            gx_first     <= next_box[TX_LO -: GX_BITS];
            gx_last      <= next_box[TX_HI -: GX_BITS];
            gy           <= next_box[TY_LO -: GY_BITS];
            gy_last      <= next_box[TY_HI -: GY_BITS];
            first_row    <= 1'b1;
            last_column  <= next_box[TX_HI -: GX_BITS] == next_box[TX_LO -: GX_BITS];
            last_row     <= next_box[TY_HI -: GY_BITS] == next_box[TY_LO -: GY_BITS];
            last_group   <= next_single;
            left_odd     <= next_box[0];
            right_even   <= !next_box[6];
            top_odd      <= next_box[12];
            bottom_even  <= !next_box[18];
        end else if (issue) begin
            if (last_column) begin
                gx          <= gx_first;
                gy          <= gy + GY_BITS'(1);
                first_row   <= 1'b0;
                last_column <= gx_first == gx_last;
                last_row    <= gy + GY_BITS'(1) == gy_last;
                last_group  <= gx_first == gx_last && gy + GY_BITS'(1) == gy_last;
            end else begin
                gx          <= gx + GX_BITS'(1);
                last_column <= gx + GX_BITS'(1) == gx_last;
                last_group  <= last_row && gx + GX_BITS'(1) == gx_last;
            end
        end

    // Walk bits 51 to 14 of each edge value, which the group steps change.
    // Bit 13 and whether bits 12 to 0 are nonzero stay fixed for the triangle.
    // Setup gives the edge values at the first 2x2 group's corner. A
    // four-wide walk moves them to its own group corner as it loads. A
    // one-tall walk keeps the 2x2 row corner, steps it every second row, and
    // moves each lane's corner by the row's parity instead.
    for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : gen_edge
        logic signed [24:0] load_dx;
        logic signed [24:0] load_dy;
        logic signed [24:0] dx;
        logic signed [24:0] dy;
        logic [HW-1:0]      load_edge;
        logic [HW-1:0]      next_row_edge;

        assign load_dx = next_dx[25*edge_index +: 25];
        assign load_dy = next_dy[25*edge_index +: 25];
        assign dx      = walk_dx[25*edge_index +: 25];
        assign dy      = walk_dy[25*edge_index +: 25];

        // move an odd first column pair to the four-wide group corner
        if (GROUP_WIDTH == 4) begin : gen_wide_load
            assign load_edge = next_origin[EW*edge_index+14 +: HW] + (next_box[1] ? HW'(load_dy) : '0);
        end else begin : gen_load
            assign load_edge = next_origin[EW*edge_index+14 +: HW];
        end

        // step a one-tall walk's rows in pairs
        if (GROUP_HEIGHT == 1) begin : gen_row_pair
            assign next_row_edge = row_edge[edge_index] + (gy[0] ? HW'(dx) : '0);
        end else begin : gen_row
            assign next_row_edge = row_edge[edge_index] + HW'(dx);
        end

        // step edges by one group
        always_ff @(posedge clk)
            if (take) begin
                row_edge[edge_index]  <= load_edge;
                walk_edge[edge_index] <= load_edge;
                edge_half[edge_index] <= next_origin[EW*edge_index+13];
                edge_rest[edge_index] <= |next_origin[EW*edge_index +: 13];
            end else if (issue) begin
                if (last_column) begin
                    row_edge[edge_index]  <= next_row_edge;
                    walk_edge[edge_index] <= next_row_edge;
                end else begin
                    walk_edge[edge_index] <= walk_edge[edge_index] - (HW'(dy) <<< (GROUP_WIDTH / 2 - 1));
                end
            end

        // A zero slope adds nothing at either corner, so the sign bit alone
        // can pick the corner furthest inside the edge. The steps are in units
        // of 2^13 from the group corner.
        always_ff @(posedge clk)
            if (take) begin
                upper_step[edge_index] <= load_dx[24] ? '0 : load_dx[23:0];
                lower_step[edge_index] <= load_dx[24] ? 26'(load_dx) : 26'(load_dx) <<< 1;
                left_step[edge_index]  <= load_dy[24] ? load_dy : '0;
                right_step[edge_index] <= load_dy[24] ? 26'(load_dy) <<< 1 : 26'(load_dy);
            end

        assign column_step[0][edge_index] = (HW+1)'($signed(left_step[edge_index]));
        assign column_step[1][edge_index] = (HW+1)'($signed(right_step[edge_index]));

        // step columns 2 and 3 of a four-wide group
        if (GROUP_WIDTH == 4) begin : gen_wide_step
            logic signed [26:0] double_dy;
            logic signed [26:0] triple_dy;
            logic signed [26:0] third_step;
            logic signed [26:0] fourth_step;

            assign double_dy = 27'(load_dy) <<< 1;
            assign triple_dy = 27'(load_dy) + double_dy;

            always_ff @(posedge clk)
                if (take) begin
                    third_step  <= load_dy[24] ? triple_dy : double_dy;
                    fourth_step <= load_dy[24] ? 27'(load_dy) <<< 2 : triple_dy;
                end

            assign column_step[2][edge_index] = (HW+1)'(third_step);
            assign column_step[3][edge_index] = (HW+1)'(fourth_step);
        end
    end

    // trim odd edge tiles
    assign first_column     = gx == gx_first;

    if (GROUP_WIDTH == 4) begin : gen_wide_columns
        logic [1:0] left_column;
        logic [1:0] right_column;
        logic [3:0] left_outside;
        logic [3:0] right_outside;

        always_ff @(posedge clk)
            if (take) begin
                left_column  <= next_box[1:0];
                right_column <= next_box[7:6];
            end

        assign left_outside  = (4'd1 << left_column) - 4'd1;
        assign right_outside = ~((4'd2 << right_column) - 4'd1);
        assign column_inside = ~({4{first_column}} & left_outside) & ~({4{last_column}} & right_outside);
    end else begin : gen_columns
        assign column_inside[0] = !(first_column && left_odd);
        assign column_inside[1] = !(last_column && right_even);
    end

    if (GROUP_HEIGHT == 1) begin : gen_single_row
        assign row_inside[0] = 1'b1;
    end else begin : gen_rows
        assign row_inside[0] = !(first_row && top_odd);
        assign row_inside[1] = !(last_row && bottom_even);
    end

    // Sum E - 1 at each lane's tile corner from bit 13 up. The inverted x step
    // subtracts the step and the one together, and bits 12 to 0 carry into
    // bit 13 exactly when they are nonzero.
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_corner
        localparam int COLUMN = lane % GROUP_WIDTH;
        localparam int ROW    = lane / GROUP_WIDTH;

        for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : gen_edge
            logic [HW:0]       corner;
            logic [HW:0]       step_y;
            logic [HW:0]       step_x;
            logic [HW:0]       inverse_x;
            logic [HW:0]       sum_bits;
            logic [HW-1:0]     majority;
            logic [HW:0]       carry_bits;
            logic [LOW:0]      low_sum;
            logic [HW-LOW:0]   high_sum;
            logic [HW-LOW+1:0] high_sum_carry;

            if (GROUP_HEIGHT == 1) begin : gen_alternate
                assign step_y = gy[0] ? (HW+1)'($signed(lower_step[edge_index])) : (HW+1)'(upper_step[edge_index]);
            end else if (ROW == 1) begin : gen_lower
                assign step_y = (HW+1)'($signed(lower_step[edge_index]));
            end else begin : gen_upper
                assign step_y = (HW+1)'(upper_step[edge_index]);
            end

            assign step_x = column_step[COLUMN][edge_index];

            assign corner    = {walk_edge[edge_index], edge_half[edge_index]};
            assign inverse_x = ~step_x;

            // add three terms in carry-save form
            assign sum_bits   = corner ^ step_y ^ inverse_x;
            assign majority   = (corner[HW-1:0] & step_y[HW-1:0]) | (corner[HW-1:0] & inverse_x[HW-1:0])
                              | (step_y[HW-1:0] & inverse_x[HW-1:0]);
            assign carry_bits = {majority, edge_rest[edge_index]};

            // Cut the carry chain in two. The lane picks the high half's sign
            // by the low half's carry, so that neither stage holds all 39 bits.
            assign low_sum        = (LOW+1)'(sum_bits[LOW-1:0]) + (LOW+1)'(carry_bits[LOW-1:0]);
            assign high_sum       = sum_bits[HW:LOW] + carry_bits[HW:LOW];
            assign high_sum_carry = {sum_bits[HW:LOW], 1'b1} + {carry_bits[HW:LOW], 1'b1};

            assign corner_carry[lane][edge_index]   = low_sum[LOW];
            assign corner_sign[lane][edge_index][0] = high_sum[HW-LOW];
            assign corner_sign[lane][edge_index][1] = high_sum_carry[HW-LOW+1];
        end

        assign tile_inside[lane] = column_inside[COLUMN] && row_inside[ROW];
    end

    // offer each tile inside the box to its lane
    assign group_valid_next = issue ? tile_inside : group_valid & ~group_ready;

    always_ff @(posedge clk)
        if (rst)
            group_valid <= '0;
        else
            group_valid <= group_valid_next;

    always_ff @(posedge clk)
        if (issue) begin
            group_tile    <= {gy, gx};
            group_pointer <= walk_pointer;
            group_carry   <= corner_carry;
            group_sign    <= corner_sign;
        end

    assign idle = !spare_valid && !walk_valid && !(|group_valid);

    // Run the clock while a triangle may be offered, waits, is walked or is
    // held for a lane. The writer's notice covers triangle_valid from its own
    // registers, because the valid itself comes late out of the commit.
    assign clock_enable = triangle_notice || spare_valid || walk_valid || (|group_valid);
endmodule
