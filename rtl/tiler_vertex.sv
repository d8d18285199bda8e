// Vertex stage

module tiler_vertex (
    input  logic         clk,
    input  logic         rst,

    // vertex port
    input  logic         vtx_valid,
    output logic         vtx_ready,
    input  logic [127:0] vtx_data,
    input  logic [6:0]   vtx_slot,

    // setup and configuration
    input  logic         hold,
    input  logic         park_open,
    input  logic         queued_valid,
    input  logic [2:0]   queued_address,
    input  logic [31:0]  queued_value,
    input  logic         state_valid,
    input  logic [2:0]   state_address,
    input  logic [31:0]  state_value,
    output logic         empty,

    // vertex cache
    output logic         accept_valid,
    output logic [6:0]   accept_slot,
    output logic         write_valid,
    output logic [6:0]   write_slot,
    output logic [127:0] write_entry,
    output logic         write_clip,
    output logic [5:0]   write_outcode
);
    // A vertex starts only in a cycle with phase high, so every step of the
    // pipeline falls on a fixed phase. Each multiplier serves two steps of
    // opposite phase, and its operand registers select by phase one cycle
    // ahead.
    localparam int STEPS = 14;

    function automatic logic [15:0] seed_entry(input int index);
        return 16'((1 << 24) / (257 + 2 * index));
    endfunction

    typedef logic [15:0] seed_table_t [128];

    function automatic seed_table_t seed_table();
        seed_table_t entries;
        for (int index = 0; index < 128; index++)
            entries[index] = seed_entry(index);
        return entries;
    endfunction

    localparam seed_table_t SEEDS = seed_table();

    // compare a < b exactly from the signs and the magnitude order
    function automatic logic less(input logic a_sign, input logic b_sign,
                                  input logic a_above, input logic a_below);
        if (a_sign != b_sign)
            return a_sign;
        else if (a_sign)
            return a_above;
        else
            return a_below;
    endfunction

    // vertex-state registers
    logic [31:0]  scale_x;
    logic [31:0]  scale_y;
    logic [31:0]  scale_z;
    logic [31:0]  offset_x;
    logic [31:0]  offset_y;
    logic [31:0]  offset_z;

    // vertex state after every accepted write, and its copy for a parked
    // vertex, by register address
    logic [31:0]  queued_state [6];
    logic [31:0]  park_state [6];

    // acceptance and start
    logic         ready;
    logic         phase;
    logic         input_valid;
    logic [127:0] input_data;
    logic [6:0]   input_slot;

    // vertex parked behind a vertex-state write
    logic         park_window;
    logic         park_waiting;
    logic         park_opened;
    logic         park_busy;
    logic         input_park;

    // vertex at each step, odd steps stored inverted
    logic [STEPS:1] step_valid;
    logic [12:1]    step_park;
    logic [134:0]   step_store [1:STEPS];
    logic [127:0]   step_data [1:STEPS];
    logic [6:0]     step_slot [1:STEPS];

    // reciprocal
    logic [15:0]  seed [1:2];
    logic [23:0]  error_x;
    logic [23:0]  error_y;
    logic [17:0]  error_product;
    logic [24:0]  refine_x;
    logic [15:0]  refine_y;
    logic [23:0]  refine_addend;
    logic [30:0]  refine_product;
    logic [23:0]  first [5:7];
    logic         low_clamp;
    logic [22:0]  mantissa_next;
    logic [22:0]  mantissa;
    logic [15:0]  rate_fraction [12:14];

    // divide x and y
    logic [1:0]   divide_w_exponent;
    logic [1:0]   divide_exponent;
    logic [22:0]  divide_fraction;
    logic [1:0]   divide_align;
    logic [26:0]  divide_x;
    logic [27:0]  divide_product;
    logic [7:0]   position_w_exponent;
    logic [7:0]   position_exponent;
    logic [8:0]   position_shift;
    logic [26:0]  quotient;

    // divide and scale z
    logic [31:0]  depth_x;
    logic [23:0]  depth_y;
    logic [31:0]  depth_addend;
    logic [40:0]  depth_product;
    logic [8:0]   depth_shift;
    logic [23:0]  depth_quotient;
    logic [16:0]  depth_high;
    logic [23:0]  depth;

    // scale x and y
    logic [31:0]  viewport_scale;
    logic [31:0]  viewport_offset;
    logic         viewport_negate;
    logic [27:0]  viewport_product;
    logic [23:0]  position;
    logic [23:0]  position_x;
    logic [3:0]   position_high;
    logic [23:0]  position_y;

    // outcodes and the cache entry
    logic         w_zero;
    logic         w_negative;
    logic [31:0]  w_magnitude;
    logic [31:0]  guard_magnitude;
    logic [31:0]  x_magnitude;
    logic [31:0]  y_magnitude;
    logic [31:0]  z_magnitude;
    logic         x_negative;
    logic         y_negative;
    logic         z_negative;
    logic         x_above;
    logic         x_below;
    logic         y_above;
    logic         y_below;
    logic         z_above;
    logic         z_below;
    logic [5:0]   outcode;
    logic [5:0]   outcode_held;
    logic [7:0]   rate_exponent;
    logic [23:0]  rate;
    logic [127:0] entry;

    // write the vertex-state registers
    always_ff @(posedge clk)
        if (rst) begin
            scale_x  <= '0;
            scale_y  <= '0;
            scale_z  <= '0;
            offset_x <= '0;
            offset_y <= '0;
            offset_z <= '0;
        end else if (state_valid)
            case (state_address)
                3'd0:    scale_x  <= state_value;
                3'd1:    scale_y  <= state_value;
                3'd2:    scale_z  <= state_value;
                3'd3:    offset_x <= state_value;
                3'd4:    offset_y <= state_value;
                3'd5:    offset_z <= state_value;
                default: ;
            endcase

    // track the state that every accepted write gives
    // A write is taken a cycle after its acceptance and applied to the
    // registers above only once it reaches the head of setup, in order.
    always_ff @(posedge clk)
        for (int address = 0; address < 6; address++)
            if (rst)
                queued_state[address] <= '0;
            else if (queued_valid && queued_address == 3'(address))
                queued_state[address] <= queued_value;

    // accept at most every second cycle
    assign vtx_ready    = ready && !hold;
    assign accept_valid = vtx_valid && vtx_ready;
    assign accept_slot  = vtx_slot;

    always_ff @(posedge clk)
        if (rst) begin
            ready       <= 1'b0;
            phase       <= 1'b0;
            input_valid <= 1'b0;
        end else begin
            ready       <= !accept_valid;
            phase       <= !phase;
            input_valid <= accept_valid || (input_valid && !phase);
        end

    // A vertex accepted with phase high waits here one cycle.
    always_ff @(posedge clk)
        if (accept_valid) begin
            input_data <= vtx_data;
            input_slot <= vtx_slot;
            input_park <= park_window;
        end

    // park the front end's vertex as a clip begins
    // A vertex that waits behind a vertex-state write when the hold is lifted
    // for a clip cannot be withdrawn, and it needs the new state. It is
    // accepted in the clip's first cycle, or in the next one when the port
    // accepted a vertex in the cycle before, and runs through the stage at
    // once on a copy of that state. It must not wait for the writes, which
    // can sit behind packets that wait for it.
    assign park_window = (park_open || park_waiting) && !park_busy;
    assign park_busy   = (input_valid && input_park) || step_park != '0;

    always_ff @(posedge clk)
        if (rst) begin
            park_waiting <= 1'b0;
            park_opened  <= 1'b0;
        end else begin
            park_waiting <= park_window && vtx_valid && !vtx_ready;
            park_opened  <= park_open && !park_busy;
        end

    // copy the state for the parked vertex
    // The copy is taken in the cycle after the clip opens, when the writes
    // accepted up to the cycle before it are in and a write accepted as it
    // opens is not. A vertex taken one cycle later was already on the port
    // then, so that write follows it too. A window that takes no vertex
    // leaves a copy that nothing reads.
    always_ff @(posedge clk)
        if (park_opened)
            park_state <= queued_state;

    // carry the vertex along
    always_ff @(posedge clk)
        if (rst) begin
            step_valid <= '0;
            step_park  <= '0;
        end else begin
            step_valid <= {step_valid[STEPS-1:1], input_valid && phase};
            step_park  <= {step_park[11:1], input_valid && phase && input_park};
        end

    // The kit's flip-flop has only an inverted output, so a plain copy from
    // one register to the next costs an inverter per bit. Copies alternate
    // polarity instead, here and in the shorter chains below.
    always_ff @(posedge clk) begin
        step_store[1] <= ~{input_slot, input_data};
        for (int step = 2; step <= STEPS; step++)
            step_store[step] <= ~step_store[step-1];
    end

    // undo the inversion of the odd steps
    for (genvar step = 1; step <= STEPS; step++) begin : gen_step
        assign {step_slot[step], step_data[step]} = step % 2 == 1 ? ~step_store[step] : step_store[step];
    end

    assign empty = !input_valid && step_valid == '0;

    // look up the seed
    always_ff @(posedge clk) begin
        seed[1] <= SEEDS[input_data[118:112]];
        seed[2] <= seed[1];
    end

    // form the errors of the seed and of the first refinement
    // The products come out negated, so the error bits 2^39 - A S0 and
    // 2^47 - A S1 that the refinement needs are read off directly.
    always_ff @(posedge clk) begin
        error_x <= phase ? {8'd0, SEEDS[input_data[118:112]]} : first[5];
        error_y <= {1'b1, phase ? input_data[118:96] : step_data[5][118:96]};
    end

    tiler_vertex_multiplier #(
        .X_WIDTH (24),
        .Y_WIDTH (24),
        .P_WIDTH (33),
        .DROP    (15)
    ) u_error (
        .clk     (clk),
        .x       (error_x),
        .y       (error_y),
        .negate  (1'b1),
        .addend  (1'b0),
        .product (error_product)
    );

    // refine the seed twice
    // Each error is within 2^16 of its nominal value, so D1 >> 15 and
    // D2 >> 23 are rebuilt from the low error bits.
    always_ff @(posedge clk)
        if (phase) begin
            refine_x      <= {~error_product[17], {6{error_product[17]}}, error_product};
            refine_y      <= seed[2];
            refine_addend <= '0;
        end else begin
            refine_x      <= {1'b0, first[7]};
            refine_y      <= {7'd0, error_product[16:8]};
            refine_addend <= first[7];
        end

    tiler_vertex_multiplier #(
        .X_WIDTH      (25),
        .Y_WIDTH      (16),
        .P_WIDTH      (47),
        .ADDEND_WIDTH (24),
        .ADDEND_SHIFT (24),
        .DROP         (16)
    ) u_refine (
        .clk     (clk),
        .x       (refine_x),
        .y       (refine_y),
        .negate  (1'b0),
        .addend  (refine_addend),
        .product (refine_product)
    );

    // hold S1 for the second refinement
    always_ff @(posedge clk) begin
        first[5] <= refine_product[23:0];
        first[6] <= ~first[5];
        first[7] <= ~first[6];
    end

    // S2 drops below 2^23 only for an all-ones fraction of w, and never
    // reaches 2^24, so its top bit is not formed. The clamp keys on the
    // fraction, which is known early.
    assign low_clamp     = step_data[9][118:96] == '1;
    assign mantissa_next = low_clamp ? '0 : refine_product[30:8];

    always_ff @(posedge clk)
        if (!phase)
            mantissa <= mantissa_next;

    // keep the fraction of 1/w for the record
    always_ff @(posedge clk) begin
        rate_fraction[12] <= mantissa[22:7];
        rate_fraction[13] <= ~rate_fraction[12];
        rate_fraction[14] <= ~rate_fraction[13];
    end

    // divide x and y by w
    // The significand goes in shifted left by 3 - (shift mod 4), so the
    // shift after the multiply moves whole nibbles only.
    assign divide_w_exponent = phase ? step_data[10][120:119] : step_data[9][120:119];
    assign divide_exponent   = phase ? step_data[10][56:55] : step_data[9][24:23];
    assign divide_fraction   = phase ? step_data[10][54:32] : step_data[9][22:0];
    assign divide_align      = divide_w_exponent - divide_exponent + 2'd3;

    always_ff @(posedge clk)
        divide_x <= 27'({1'b1, divide_fraction}) << ~divide_align;

    tiler_vertex_multiplier #(
        .X_WIDTH (27),
        .Y_WIDTH (24),
        .P_WIDTH (51),
        .DROP    (23)
    ) u_divide (
        .clk     (clk),
        .x       (divide_x),
        .y       ({1'b1, mantissa}),
        .negate  (1'b0),
        .addend  (1'b0),
        .product (divide_product)
    );

    // finish the shift by e_w + 23 - e, zero for a zero input or a shift past 47
    assign position_w_exponent = phase ? step_data[12][126:119] : step_data[11][126:119];
    assign position_exponent   = phase ? step_data[12][62:55] : step_data[11][30:23];
    assign position_shift      = {1'b0, position_w_exponent} + 9'd3 - {1'b0, position_exponent};

    always_ff @(posedge clk)
        if (position_exponent == 8'd0 || position_shift >= 9'd28)
            quotient <= '0;
        else
            quotient <= 27'(divide_product >> {position_shift[4:2], 2'b00});

    // divide z by w, then scale it
    // The state is read at step 12, from the copy for a parked vertex.
    always_ff @(posedge clk)
        if (phase) begin
            depth_x      <= step_park[12] ? park_state[2] : scale_z;
            depth_y      <= depth_quotient;
            depth_addend <= step_park[12] ? park_state[5] : offset_z;
        end else begin
            depth_x      <= {9'd1, mantissa_next};
            depth_y      <= {1'b1, step_data[9][86:64]};
            depth_addend <= '0;
        end

    tiler_vertex_multiplier #(
        .X_WIDTH       (32),
        .X_SIGNED      (1'b1),
        .Y_WIDTH       (24),
        .P_WIDTH       (57),
        .ADDEND_WIDTH  (32),
        .ADDEND_SHIFT  (24),
        .ADDEND_SIGNED (1'b1),
        .DROP          (16)
    ) u_depth (
        .clk     (clk),
        .x       (depth_x),
        .y       (depth_y),
        .negate  (1'b0),
        .addend  (depth_addend),
        .product (depth_product)
    );

    assign depth_shift = {1'b0, step_data[11][126:119]} - {1'b0, step_data[11][94:87]};

    always_ff @(posedge clk)
        if (step_data[11][94:87] == 8'd0 || depth_shift >= 9'd25)
            depth_quotient <= '0;
        else
            depth_quotient <= 24'(depth_product[31:7] >> depth_shift[4:0]);

    // scale x and y, the sign of x or y negates the product
    // The state is read at steps 11 and 12, from the copy for a parked vertex.
    always_ff @(posedge clk)
        if (phase) begin
            viewport_scale  <= step_park[12] ? park_state[1] : scale_y;
            viewport_offset <= step_park[12] ? park_state[4] : offset_y;
            viewport_negate <= step_data[12][63];
        end else begin
            viewport_scale  <= step_park[11] ? park_state[0] : scale_x;
            viewport_offset <= step_park[11] ? park_state[3] : offset_x;
            viewport_negate <= step_data[11][31];
        end

    tiler_vertex_multiplier #(
        .X_WIDTH       (32),
        .X_SIGNED      (1'b1),
        .Y_WIDTH       (27),
        .P_WIDTH       (60),
        .ADDEND_WIDTH  (32),
        .ADDEND_SHIFT  (24),
        .ADDEND_SIGNED (1'b1),
        .DROP          (32)
    ) u_viewport (
        .clk     (clk),
        .x       (viewport_scale),
        .y       (quotient),
        .negate  (viewport_negate),
        .addend  (viewport_offset),
        .product (viewport_product)
    );

    // clamp x to signed 24 bits
    always_comb
        if (viewport_product[27:23] == '0 || viewport_product[27:23] == '1)
            position = viewport_product[23:0];
        else
            position = {viewport_product[27], {23{!viewport_product[27]}}};

    always_ff @(posedge clk)
        position_x <= position;

    // compare against the guard band, 8w is three exponent steps up
    assign w_zero          = step_data[13][126:119] == 8'd0;
    assign w_negative      = step_data[13][127] && !w_zero;
    assign w_magnitude     = w_zero ? '0 : {1'b0, step_data[13][126:96]};
    assign guard_magnitude = w_zero ? '0 : {9'(step_data[13][126:119]) + 9'd3, step_data[13][118:96]};
    assign x_magnitude     = step_data[13][30:23] == 8'd0 ? '0 : {1'b0, step_data[13][30:0]};
    assign y_magnitude     = step_data[13][62:55] == 8'd0 ? '0 : {1'b0, step_data[13][62:32]};
    assign z_magnitude     = step_data[13][94:87] == 8'd0 ? '0 : {1'b0, step_data[13][94:64]};
    assign x_negative      = step_data[13][31] && x_magnitude != '0;
    assign y_negative      = step_data[13][63] && y_magnitude != '0;
    assign z_negative      = step_data[13][95] && z_magnitude != '0;

    // order the magnitudes
    assign x_above = x_magnitude > guard_magnitude;
    assign x_below = x_magnitude < guard_magnitude;
    assign y_above = y_magnitude > guard_magnitude;
    assign y_below = y_magnitude < guard_magnitude;
    assign z_above = z_magnitude > w_magnitude;
    assign z_below = z_magnitude < w_magnitude;

    // test x < -8w, 8w < x, the same for y, then z and w
    assign outcode[0] = less(x_negative, !w_negative && !w_zero, x_above, x_below);
    assign outcode[1] = less(w_negative, x_negative, x_below, x_above);
    assign outcode[2] = less(y_negative, !w_negative && !w_zero, y_above, y_below);
    assign outcode[3] = less(w_negative, y_negative, y_below, y_above);
    assign outcode[4] = z_negative || w_negative || w_zero;
    assign outcode[5] = less(w_negative, z_negative, z_below, z_above);

    always_ff @(posedge clk)
        outcode_held <= outcode;

    // form RW from the exponent 253 - e_w and 16 fraction bits of 1/w
    assign rate_exponent = 8'd253 - step_data[14][126:119];
    assign rate          = step_data[14][126:119] <= 8'd252 ? {rate_exponent, rate_fraction[14]} : '0;

    // register the cache entry
    // Y and Z are registered before their clamps, which follow the
    // register, since the last multiply leaves no room for them.
    always_ff @(posedge clk)
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= step_valid[STEPS];

    always_ff @(posedge clk) begin
        write_slot    <= step_slot[STEPS];
        write_clip    <= outcode_held != '0;
        write_outcode <= outcode_held;
        depth_high    <= depth_product[40:24];
        position_high <= viewport_product[27:24];
        if (outcode_held != '0)
            entry <= step_data[STEPS];
        else
            entry <= {32'd0, rate, depth_product[23:0], viewport_product[23:0], position_x};
    end

    // clamp Z to unsigned and Y to signed 24 bits
    always_comb
        if (depth_high[16])
            depth = '0;
        else if (depth_high[15:0] != '0)
            depth = '1;
        else
            depth = entry[71:48];

    always_comb
        if ({position_high, entry[47]} == '0 || {position_high, entry[47]} == '1)
            position_y = entry[47:24];
        else
            position_y = {position_high[3], {23{!position_high[3]}}};

    assign write_entry = write_clip ? entry : {entry[127:72], depth, position_y, entry[23:0]};
endmodule
