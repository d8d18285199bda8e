// Two-stage cross product

module tiler_setup_cross (
    input  logic        clk,
    input  logic        advance,
    input  logic [23:0] a_x,
    input  logic [35:0] a_digits,
    input  logic [23:0] b_x,
    input  logic [35:0] b_digits,
    output logic [47:0] product
);
    localparam int ROWS   = 26;
    localparam int LEVELS = 5;
    localparam int LEVEL_ROWS [LEVELS + 1] = '{26, 18, 12, 8, 6, 4};

    // Every row keeps its sign bit inverted in place of a sign extension,
    // which leaves -2^(24 + 2i) per row. The 24 rows sum to this constant,
    // modulo 2^48.
    localparam logic [47:0] SIGN_CONSTANT = 48'h5555_5600_0000;

    logic [24:0] multiplicand [2];
    logic [35:0] digits       [2];
    logic [11:0] negative     [2];
    logic [24:0] digit_row    [2][12];
    logic [47:0] tree [LEVELS + 1][ROWS];
    logic [47:0] partial [4];
    logic [47:0] last_sum;
    logic [47:0] last_carry;
    logic [47:0] total;

    // a_x b_y - b_x a_y, the second product with every digit negated
    assign multiplicand[0] = {a_x[23], a_x};
    assign multiplicand[1] = {b_x[23], b_x};
    assign digits[0]       = b_digits;
    assign digits[1]       = a_digits;

    // select the Booth multiple of each digit, given as two, one and sign
    always_comb
        for (int p = 0; p < 2; p++)
            for (int i = 0; i < 12; i++) begin
                negative[p][i]  = digits[p][3*i] ^ p[0];
                digit_row[p][i] = (({25{digits[p][3*i + 1]}} & multiplicand[p])
                                 | ({25{digits[p][3*i + 2]}} & {multiplicand[p][23:0], 1'b0}))
                                ^ {25{negative[p][i]}};
            end

    // place the rows and the carry-in of each negative digit
    always_comb begin
        for (int level = 0; level <= LEVELS; level++)
            for (int row = 0; row < ROWS; row++)
                tree[level][row] = 48'd0;

        for (int p = 0; p < 2; p++)
            for (int i = 0; i < 12; i++) begin
                tree[0][12*p + i] = {23'd0, ~digit_row[p][i][24], digit_row[p][i][23:0]} << (2 * i);
                if (i > 0)
                    tree[0][12*p + i][2*i - 2] = negative[p][i - 1];
            end
        tree[0][24]     = SIGN_CONSTANT;
        tree[0][24][22] = negative[0][11];
        tree[0][25][22] = negative[1][11];

        // reduce three rows to two per adder
        for (int level = 0; level < LEVELS; level++) begin
            for (int k = 0; k < LEVEL_ROWS[level] / 3; k++) begin
                tree[level + 1][2*k]     = tree[level][3*k] ^ tree[level][3*k + 1] ^ tree[level][3*k + 2];
                tree[level + 1][2*k + 1] = {(tree[level][3*k][46:0] & tree[level][3*k + 1][46:0])
                                          | (tree[level][3*k][46:0] & tree[level][3*k + 2][46:0])
                                          | (tree[level][3*k + 1][46:0] & tree[level][3*k + 2][46:0]), 1'b0};
            end
            for (int k = 0; k < LEVEL_ROWS[level] % 3; k++)
                tree[level + 1][2*(LEVEL_ROWS[level] / 3) + k] = tree[level][3*(LEVEL_ROWS[level] / 3) + k];
        end
    end

    // keep four rows between the stages
    always_ff @(posedge clk)
        if (advance)
            for (int k = 0; k < 4; k++)
                partial[k] <= tree[LEVELS][k];

    // reduce the four rows to two and add them
    always_comb begin
        logic [47:0] sum_low;
        logic [47:0] carry_low;
        sum_low    = partial[0] ^ partial[1] ^ partial[2];
        carry_low  = {(partial[0][46:0] & partial[1][46:0]) | (partial[0][46:0] & partial[2][46:0])
                    | (partial[1][46:0] & partial[2][46:0]), 1'b0};
        last_sum   = sum_low ^ carry_low ^ partial[3];
        last_carry = {(sum_low[46:0] & carry_low[46:0]) | (sum_low[46:0] & partial[3][46:0])
                    | (carry_low[46:0] & partial[3][46:0]), 1'b0};
    end

    tiler_setup_adder #(
        .WIDTH (48)
    ) u_adder (
        .a     (last_sum),
        .b     (last_carry),
        .carry (1'b0),
        .sum   (total)
    );

    always_ff @(posedge clk)
        if (advance)
            product <= total;
endmodule
