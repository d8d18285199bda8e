// Memory BIST controller

module tiler_bist #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             start,
    input  logic [4:0]       select,
    output logic             busy,
    output logic [4:0]       done,
    output logic [4:0]       pass,

    output logic [4:0]       bist_enable,
    output logic [4:0][10:0] bist_address,
    output logic [4:0]       bist_write,
    output logic [4:0]       bist_read,
    output logic [4:0]       bist_data,
    output logic [4:0]       bist_expect,
    output logic [4:0]       bist_clear,
    output logic [1:0]       data_halves,
    output logic             data_upper,

    input  logic [5:0]       fail_vcache,
    input  logic [LANES-1:0] fail_wc_data,
    input  logic [LANES-1:0] fail_wc_tag,
    input  logic [1:0]       fail_tail,
    input  logic [1:0]       fail_stage,

    output logic             clock_enable
);
    localparam int ADDRESS_BITS [5] = '{7, 7, 5, 11, 8};

    // The write-combining data group adds five elements of masked writes
    // after March C-, and its last read becomes element 10.
    localparam int LAST_ELEMENTS [5] = '{5, 10, 5, 5, 5};

    // The last read needs three wrapper stages and the fail flag before its
    // result reaches the fail inputs.
    localparam int DRAIN_CYCLES = 4;

    logic [4:0] group_fail;
    logic [4:0] pending;
    logic [4:0] running;
    logic       clock_hold;

    assign group_fail[0] = |fail_vcache;
    assign group_fail[1] = |fail_wc_data;
    assign group_fail[2] = |fail_wc_tag;
    assign group_fail[3] = |fail_tail;
    assign group_fail[4] = |fail_stage;

    assign busy = |pending;

    for (genvar group = 0; group < 5; group++) begin : gen_group
        localparam int BITS = ADDRESS_BITS[group];
        localparam logic [BITS-1:0] LAST = '1;
        localparam logic [3:0] LAST_ELEMENT = 4'(LAST_ELEMENTS[group]);

        logic [BITS-1:0]         address;
        logic [3:0]              element;
        logic                    phase;
        logic                    single;
        logic                    down;
        logic                    step;
        logic                    at_end;
        logic                    last_operation;
        logic [DRAIN_CYCLES-1:0] drain;

        logic [BITS-1:0]         address_next;
        logic [3:0]              element_next;
        logic                    phase_next;
        logic                    active_next;

        // decode the March C- element
        // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
        assign single         = (element == 4'd0) || (element == LAST_ELEMENT);
        assign down           = (element == 4'd3) || (element == 4'd4);
        assign step           = bist_enable[group] && (single || phase);
        assign at_end         = down ? (address == '0) : (address == LAST);
        assign last_operation = step && at_end && (element == LAST_ELEMENT);

        // advance operation, address and element
        always_comb begin
            phase_next   = phase;
            address_next = address;
            element_next = element;
            active_next  = bist_enable[group];

            if (start) begin
                phase_next   = 1'b0;
                address_next = '0;
                element_next = 4'd0;
                active_next  = select[group];
            end else if (bist_enable[group]) begin
                phase_next = !single && !phase;

                // Element 3 starts where element 2 ends, and element 5 where
                // element 4 ends, so the address holds at those two steps.
                if (step && !(at_end && (element == 4'd2 || element == 4'd4)))
                    address_next = down ? address - 1'b1 : address + 1'b1;

                if (step && at_end) begin
                    element_next = element + 4'd1;
                    active_next  = element != LAST_ELEMENT;
                end
            end
        end

        always_ff @(posedge clk)
            if (rst) begin
                address            <= '0;
                element            <= '0;
                phase              <= 1'b0;
                bist_enable[group] <= 1'b0;
                bist_write[group]  <= 1'b0;
                bist_read[group]   <= 1'b0;
                bist_clear[group]  <= 1'b0;
            end else begin
                address            <= address_next;
                element            <= element_next;
                phase              <= phase_next;
                bist_enable[group] <= active_next;
                bist_write[group]  <= active_next && (element_next == 4'd0 || phase_next);
                bist_read[group]   <= active_next && element_next != 4'd0 && !phase_next;
                bist_clear[group]  <= start && select[group];
            end

        // drive the solid patterns
        assign bist_address[group] = 11'(address);
        assign bist_data[group]    = element[0];

        if (group == 1) begin : gen_mask
            logic [1:0] halves_next;
            logic       upper_next;
            logic       lower_next;
            logic       expect_lower;

            // Write one half of each row with the other half masked, and read
            // both halves back. Each mask half holds a 0 and then a 1 against
            // a write of the opposite value. Reads give the upper half first.
            // 5 up r00 w1 lower, 6 up r01 w0 upper, 7 up r01 w1,
            // 8 up r11 w0 lower, 9 up r10 w1 upper, 10 up r10
            always_comb begin
                halves_next = 2'b11;
                upper_next  = !element_next[0];
                lower_next  = !element_next[0];
                case (element_next)
                    4'd5:  halves_next = 2'b01;
                    4'd6:  begin
                        halves_next = 2'b10;
                        upper_next  = 1'b0;
                    end
                    4'd7:  lower_next = 1'b1;
                    4'd8:  halves_next = 2'b01;
                    4'd9:  begin
                        halves_next = 2'b10;
                        upper_next  = 1'b1;
                    end
                    4'd10: lower_next = 1'b0;
                    default: ;
                endcase
            end

            // register the decode for the long wires to the banks
            always_ff @(posedge clk) begin
                data_halves  <= halves_next;
                data_upper   <= upper_next;
                expect_lower <= lower_next;
            end

            assign bist_expect[group] = expect_lower;
        end else begin : gen_solid
            assign bist_expect[group] = !element[0];
        end

        // wait for the last compare, then report
        always_ff @(posedge clk)
            if (rst) begin
                drain          <= '0;
                pending[group] <= 1'b0;
                done[group]    <= 1'b0;
                pass[group]    <= 1'b0;
            end else if (start) begin
                drain          <= '0;
                pending[group] <= select[group];
                done[group]    <= 1'b0;
                pass[group]    <= 1'b0;
            end else begin
                drain <= {drain[DRAIN_CYCLES-2:0], last_operation};
                if (drain[DRAIN_CYCLES-1]) begin
                    pending[group] <= 1'b0;
                    done[group]    <= 1'b1;
                    pass[group]    <= !group_fail[group];
                end
            end

        assign running[group] = bist_enable[group] || bist_clear[group] || pending[group] || (|drain);
    end

    // Run the clock from the start pulse until every group has reported.
    // The request is registered behind the gate, and only the start pulse
    // reaches the enable in its own cycle.
    always_ff @(posedge clk)
        clock_hold <= rst || start || (|running);

    assign clock_enable = start || clock_hold;
endmodule
