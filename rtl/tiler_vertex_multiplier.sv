// Two-stage Booth multiplier

module tiler_vertex_multiplier #(
    parameter int X_WIDTH       = 24,
    parameter bit X_SIGNED      = 1'b0,
    parameter int Y_WIDTH       = 24,
    parameter int P_WIDTH       = 48,
    parameter int ADDEND_WIDTH  = 0,
    parameter int ADDEND_SHIFT  = 0,
    parameter bit ADDEND_SIGNED = 1'b0,
    parameter int DROP          = 0
) (
    input  logic                                             clk,

    input  logic [X_WIDTH-1:0]                               x,
    input  logic [Y_WIDTH-1:0]                               y,
    input  logic                                             negate,
    // a single tied-off bit stands in when there is no addend
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [(ADDEND_WIDTH > 0 ? ADDEND_WIDTH : 1)-1:0] addend,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [P_WIDTH-DROP-1:0]                          product
);
    // recode unsigned y into radix-4 digits, one row of x each
    localparam int DIGITS    = Y_WIDTH / 2 + 1;
    localparam int ROW_WIDTH = X_SIGNED ? X_WIDTH : X_WIDTH + 1;

    localparam int ADDEND_TOP = ADDEND_SHIFT + ADDEND_WIDTH - 1;
    localparam int PREFIX_LEVELS = $clog2(P_WIDTH - 1);

    // Each row and a signed addend keep their sign bit inverted, which
    // leaves minus one sign weight each. Those weights add up to one
    // constant.
    function automatic logic [P_WIDTH-1:0] constant_row();
        logic [P_WIDTH-1:0] total;
        total = '0;
        for (int digit = 0; digit < DIGITS; digit++)
            if (2 * digit + ROW_WIDTH < P_WIDTH)
                total = total - (P_WIDTH'(1) << (2 * digit + ROW_WIDTH));
        if (ADDEND_SIGNED && ADDEND_WIDTH > 0 && ADDEND_TOP < P_WIDTH)
            total = total - (P_WIDTH'(1) << ADDEND_TOP);
        return total;
    endfunction

    localparam logic [P_WIDTH-1:0] CONSTANT = constant_row();

    // count the bits that start in each column
    function automatic int has_addend(input int column);
        return (ADDEND_WIDTH > 0 && column >= ADDEND_SHIFT && column < ADDEND_SHIFT + ADDEND_WIDTH) ? 1 : 0;
    endfunction

    function automatic int has_minus(input int column);
        return (column % 2 == 0 && column / 2 < DIGITS) ? 1 : 0;
    endfunction

    function automatic int rows_below(input int digit, input int column);
        int count;
        count = 0;
        for (int other = 0; other < digit; other++)
            if (column >= 2 * other && column <= 2 * other + ROW_WIDTH)
                count++;
        return count;
    endfunction

    function automatic int start_height(input int column);
        return int'(CONSTANT[column]) + has_addend(column) + has_minus(column) + rows_below(DIGITS, column);
    endfunction

    // list the Dadda stage limits 2, 3, 4, 6, 9 and so on
    function automatic int limit(input int index);
        int value;
        value = 2;
        for (int step = 1; step < index; step++)
            value = value * 3 / 2;
        return value;
    endfunction

    function automatic int stage_count();
        int tallest;
        int index;
        tallest = 0;
        for (int column = 0; column < P_WIDTH; column++)
            if (start_height(column) > tallest)
                tallest = start_height(column);
        index = 0;
        while (limit(index + 1) < tallest)
            index++;
        return index;
    endfunction

    localparam int STAGES = stage_count();

    // Plan the tree once. Each table has a row per stage and an entry per
    // column: the height, the full adders, the half adders, and the number
    // of bits in all lower columns (the last entry holds the total).
    localparam int ENTRIES = P_WIDTH + 1;

    typedef int table_t [(STAGES+1)*ENTRIES];

    function automatic table_t make_table(input int field);
        table_t result;
        int     height [P_WIDTH];
        int     full   [P_WIDTH];
        int     half   [P_WIDTH];
        int     total;
        int     excess;
        int     below;
        for (int column = 0; column < P_WIDTH; column++)
            height[column] = start_height(column);
        for (int stage = 0; stage <= STAGES; stage++) begin
            for (int column = 0; column < P_WIDTH; column++) begin
                total = height[column] + (column > 0 ? full[column-1] + half[column-1] : 0);
                excess = stage < STAGES ? total - limit(STAGES - stage) : 0;
                full[column] = excess > 0 ? excess / 2 : 0;
                half[column] = excess > 0 ? excess % 2 : 0;
            end
            below = 0;
            for (int column = 0; column <= P_WIDTH; column++) begin
                case (field)
                    0:       result[stage*ENTRIES+column] = column < P_WIDTH ? height[column] : 0;
                    1:       result[stage*ENTRIES+column] = column < P_WIDTH ? full[column] : 0;
                    2:       result[stage*ENTRIES+column] = column < P_WIDTH ? half[column] : 0;
                    default: result[stage*ENTRIES+column] = below;
                endcase
                if (column < P_WIDTH)
                    below = below + height[column];
            end
            for (int column = P_WIDTH - 1; column >= 0; column--)
                height[column] = height[column] - 2 * full[column] - half[column]
                               + (column > 0 ? full[column-1] + half[column-1] : 0);
        end
        return result;
    endfunction

    localparam table_t HEIGHT = make_table(0);
    localparam table_t FULL   = make_table(1);
    localparam table_t HALF   = make_table(2);
    localparam table_t OFFSET = make_table(3);

    logic [2*DIGITS:0]     y_window;
    logic [ROW_WIDTH+1:0]  x_window;
    logic [P_WIDTH-1:0]    sum;
    logic [P_WIDTH-1:0]    carry;
    // the dropped bits only pass their carry up
    /* verilator lint_off UNUSEDSIGNAL */
    logic [P_WIDTH-1:0]    total;
    /* verilator lint_on UNUSEDSIGNAL */

    // extend both operands
    assign y_window = {{(2 * DIGITS - Y_WIDTH){1'b0}}, y, 1'b0};
    assign x_window = {{(ROW_WIDTH + 1 - X_WIDTH){X_SIGNED & x[X_WIDTH-1]}}, x, 1'b0};

    // select one row per digit
    for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
        logic [2:0]         bits;
        logic               one;
        logic               two;
        logic               minus;
        logic [ROW_WIDTH:0] row;

        assign bits  = y_window[2*digit +: 3];
        assign one   = bits[1] ^ bits[0];
        assign two   = (bits == 3'b100) || (bits == 3'b011);
        assign minus = bits[2] ^ negate;
        assign row   = ({(ROW_WIDTH + 1){one}} & x_window[ROW_WIDTH+1:1]
                      | {(ROW_WIDTH + 1){two}} & x_window[ROW_WIDTH:0])
                     ^ {(ROW_WIDTH + 1){minus}};
    end

    // place the bits in columns, constant first and rows last
    for (genvar stage = 0; stage <= STAGES; stage++) begin : gen_stage
        logic [OFFSET[stage*ENTRIES+P_WIDTH]-1:0] bits;

        for (genvar column = 0; column < P_WIDTH; column++) begin : gen_column
            localparam int BASE  = OFFSET[stage*ENTRIES+column];
            localparam int COUNT = HEIGHT[stage*ENTRIES+column];

            if (stage == 0) begin : gen_start
                localparam int FIXED = int'(CONSTANT[column]);
                localparam int ADDED = has_addend(column);
                localparam int MINUS = has_minus(column);

                if (FIXED == 1) begin : gen_fixed
                    assign bits[BASE] = 1'b1;
                end
                if (ADDED == 1 && ADDEND_SIGNED && column == ADDEND_TOP) begin : gen_added_sign
                    assign bits[BASE+FIXED] = ~addend[column-ADDEND_SHIFT];
                end else if (ADDED == 1) begin : gen_added
                    assign bits[BASE+FIXED] = addend[column-ADDEND_SHIFT];
                end
                if (MINUS == 1) begin : gen_minus
                    assign bits[BASE+FIXED+ADDED] = gen_digit[column/2].minus;
                end
                for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_row
                    localparam int BIT = column - 2 * digit;
                    if (BIT >= 0 && BIT <= ROW_WIDTH) begin : gen_bit
                        localparam int SLOT = BASE + FIXED + ADDED + MINUS + rows_below(digit, column);
                        if (BIT == ROW_WIDTH) begin : gen_sign
                            assign bits[SLOT] = ~gen_digit[digit].row[BIT];
                        end else begin : gen_magnitude
                            assign bits[SLOT] = gen_digit[digit].row[BIT];
                        end
                    end
                end
            end else begin : gen_reduce
                // take the earliest bits first and pass the rest
                localparam int OLD     = OFFSET[(stage-1)*ENTRIES+column];
                localparam int ADDERS  = FULL[(stage-1)*ENTRIES+column];
                localparam int HALVES  = HALF[(stage-1)*ENTRIES+column];
                localparam int PASS    = HEIGHT[(stage-1)*ENTRIES+column] - 3 * ADDERS - 2 * HALVES;
                localparam int FULL_IN = column > 0 ? FULL[(stage-1)*ENTRIES+column-1] : 0;
                localparam int HALF_IN = column > 0 ? HALF[(stage-1)*ENTRIES+column-1] : 0;
                localparam int OLD_IN  = column > 0 ? OFFSET[(stage-1)*ENTRIES+column-1] : 0;

                for (genvar index = 0; index < PASS; index++) begin : gen_pass
                    assign bits[BASE+index] = gen_stage[stage-1].bits[OLD+3*ADDERS+2*HALVES+index];
                end
                for (genvar index = 0; index < ADDERS; index++) begin : gen_full_sum
                    logic a;
                    logic b;
                    logic c;
                    assign a = gen_stage[stage-1].bits[OLD+3*index];
                    assign b = gen_stage[stage-1].bits[OLD+3*index+1];
                    assign c = gen_stage[stage-1].bits[OLD+3*index+2];
                    assign bits[BASE+PASS+index] = a ^ b ^ c;
                end
                for (genvar index = 0; index < HALVES; index++) begin : gen_half_sum
                    assign bits[BASE+PASS+ADDERS+index] = gen_stage[stage-1].bits[OLD+3*ADDERS+2*index]
                                                      ^ gen_stage[stage-1].bits[OLD+3*ADDERS+2*index+1];
                end
                for (genvar index = 0; index < FULL_IN; index++) begin : gen_full_carry
                    logic a;
                    logic b;
                    logic c;
                    assign a = gen_stage[stage-1].bits[OLD_IN+3*index];
                    assign b = gen_stage[stage-1].bits[OLD_IN+3*index+1];
                    assign c = gen_stage[stage-1].bits[OLD_IN+3*index+2];
                    assign bits[BASE+PASS+ADDERS+HALVES+index] = (a & b) | (a & c) | (b & c);
                end
                for (genvar index = 0; index < HALF_IN; index++) begin : gen_half_carry
                    assign bits[BASE+PASS+ADDERS+HALVES+FULL_IN+index] = gen_stage[stage-1].bits[OLD_IN+3*FULL_IN+2*index]
                                                                   & gen_stage[stage-1].bits[OLD_IN+3*FULL_IN+2*index+1];
                end
            end

            // split the last two rows
            if (stage == STAGES) begin : gen_last
                if (COUNT > 0) begin : gen_sum
                    always_ff @(posedge clk)
                        sum[column] <= bits[BASE];
                end else begin : gen_no_sum
                    assign sum[column] = 1'b0;
                end
                if (COUNT > 1) begin : gen_carry
                    always_ff @(posedge clk)
                        carry[column] <= bits[BASE+1];
                end else begin : gen_no_carry
                    assign carry[column] = 1'b0;
                end
            end
        end
    end

    // add in the second cycle with a Sklansky prefix, drop the low bits
    // The prefix is spelled out because the default adder mapping is a
    // Brent-Kung tree, about twice as deep.
    for (genvar level = 0; level <= PREFIX_LEVELS; level++) begin : gen_prefix
        logic [P_WIDTH-2:0] generate_bits;
        // the last level needs no propagate
        /* verilator lint_off UNUSEDSIGNAL */
        logic [P_WIDTH-2:0] propagate_bits;
        /* verilator lint_on UNUSEDSIGNAL */

        if (level == 0) begin : gen_first
            assign generate_bits  = sum[P_WIDTH-2:0] & carry[P_WIDTH-2:0];
            assign propagate_bits = sum[P_WIDTH-2:0] ^ carry[P_WIDTH-2:0];
        end else begin : gen_combine
            localparam int SPAN = 1 << (level - 1);
            for (genvar position = 0; position < P_WIDTH - 1; position++) begin : gen_position
                localparam int LEFT = position / SPAN * SPAN - 1;
                if ((position / SPAN) % 2 == 1) begin : gen_upper
                    assign generate_bits[position]  = gen_prefix[level-1].generate_bits[position]
                                                    | gen_prefix[level-1].propagate_bits[position]
                                                    & gen_prefix[level-1].generate_bits[LEFT];
                    assign propagate_bits[position] = gen_prefix[level-1].propagate_bits[position]
                                                    & gen_prefix[level-1].propagate_bits[LEFT];
                end else begin : gen_lower
                    assign generate_bits[position]  = gen_prefix[level-1].generate_bits[position];
                    assign propagate_bits[position] = gen_prefix[level-1].propagate_bits[position];
                end
            end
        end
    end

    assign total   = (sum ^ carry) ^ {gen_prefix[PREFIX_LEVELS].generate_bits, 1'b0};
    assign product = total[P_WIDTH-1:DROP];
endmodule
