// Vertex port park rule

module tiler_vertex_rule (
    input  logic         clk,
    input  logic         rst_n,

    // vertex port
    input  logic         vtx_valid,
    input  logic         vtx_ready,
    input  logic [127:0] vtx_data,
    input  logic [6:0]   vtx_slot,

    // primitive port
    input  logic         prim_valid,
    input  logic         prim_ready,
    input  logic [63:0]  prim_data,

    // clip port
    input  logic         clip_valid,
    input  logic         clip_ready,
    input  logic         clip_last,

    // front end
    input  logic         own_vertex
);
    // widen FP32 to a double, denormals read as zero
    function automatic real value(input logic [31:0] bits);
        if (bits[30:23] == 8'd0)
            return 0.0;
        return $bitstoreal({bits[31], 11'(bits[30:23]) + 11'd896, bits[22:0], 29'd0});
    endfunction

    // outcode bits 5 to 0: far, near, top, bottom, right, left
    function automatic logic [5:0] outcode(input logic [127:0] data);
        real x, y, z, w;
        x = value(data[31:0]);
        y = value(data[63:32]);
        z = value(data[95:64]);
        w = value(data[127:96]);
        return {z > w, z < 0.0 || w <= 0.0, y > 8.0 * w, y < -8.0 * w, x > 8.0 * w, x < -8.0 * w};
    endfunction

    // transfers
    logic       vertex_taken;
    logic       packet_taken;
    logic [2:0] packet_kind;
    logic       state_write;
    logic       answer;

    assign vertex_taken = vtx_valid && vtx_ready;
    assign packet_taken = prim_valid && prim_ready;
    assign packet_kind  = prim_data[63:61];
    assign state_write  = packet_taken && packet_kind == 3'd4 && prim_data[55:48] <= 8'h05;
    assign answer       = packet_taken && (packet_kind == 3'd2 || packet_kind == 3'd3);

    // keep each slot's outcode and find the clipped triangles
    logic [5:0] slot_outcode [128];
    logic [5:0] code0;
    logic [5:0] code1;
    logic [5:0] code2;
    logic       clipped;

    assign code0   = slot_outcode[prim_data[6:0]];
    assign code1   = slot_outcode[prim_data[13:7]];
    assign code2   = slot_outcode[prim_data[20:14]];
    assign clipped = packet_taken && packet_kind == 3'd0 &&
                     (code0 | code1 | code2) != '0 && (code0 & code1 & code2) == '0;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            slot_outcode <= '{default: '0};
        else if (vertex_taken)
            slot_outcode[vtx_slot] <= outcode(vtx_data);

    // count clipped triangles, clips and answers
    // Clips open in the order of their triangles. state_ahead is the number
    // of clipped triangles accepted ahead of the latest vertex-state write,
    // so that write is still pending as clip k opens exactly when state_ahead
    // is k or more. Every earlier write has been applied by then.
    int   clipped_count;
    int   clip_count;
    int   answer_count;
    int   answers_next;
    int   state_ahead;
    logic clip_open;
    logic clip_start;

    assign clip_start   = clip_valid && !clip_open;
    assign answers_next = answer && answer_count < clip_count ? answer_count + 1 : answer_count;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            clipped_count <= 0;
            clip_count    <= 0;
            answer_count  <= 0;
            state_ahead   <= -1;
            clip_open     <= 1'b0;
        end else begin
            if (clipped)
                clipped_count <= clipped_count + 1;
            if (clip_start)
                clip_count <= clip_count + 1;
            answer_count <= answers_next;
            if (state_write)
                state_ahead <= clipped_count;
            clip_open <= clip_valid && !(clip_ready && clip_last);
        end

    // track the parked vertex
    // A vertex on the port as a clip opens, with a vertex-state write
    // pending, is parked when it is taken in that cycle or the next. The
    // front end then owes every answer up to that of the last clipped
    // triangle ahead of the pending writes.
    logic       waiting;
    logic       park_candidate;
    logic       park_take;
    logic       parked;
    logic [6:0] parked_slot;
    int         owed_answers;

    assign waiting   = clip_start && vtx_valid && state_ahead > clip_count && !parked;
    assign park_take = vertex_taken && (waiting || park_candidate);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            park_candidate <= 1'b0;
            parked         <= 1'b0;
            parked_slot    <= '0;
            owed_answers   <= 0;
        end else begin
            park_candidate <= waiting && !vertex_taken;
            if (waiting)
                owed_answers <= state_ahead;
            if (park_take) begin
                parked      <= 1'b1;
                parked_slot <= vtx_slot;
            end else if (answers_next >= owed_answers)
                parked <= 1'b0;
        end

    // report each offending vertex once
    logic reported;
    logic offence;

    assign offence = parked && vtx_valid && own_vertex && !reported;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            reported <= 1'b0;
        else
            reported <= vtx_valid && !vertex_taken && (reported || offence);

    park_rule: assert property (@(posedge clk) disable iff (!rst_n) !offence)
        else $error("tiler_vertex_rule: own vertex for slot %0d presented while the vertex for slot %0d is parked, with %0d clipped triangles ahead of its writes unanswered",
                    vtx_slot, parked_slot, owed_answers - answer_count);

    // Fail a clip that opens with no clipped triangle left to answer, since
    // the counts can no longer decide the rule.
    clip_order: assert property (@(posedge clk) disable iff (!rst_n)
            clip_start |-> clip_count < clipped_count)
        else $error("tiler_vertex_rule: clip_valid rose with %0d clips and %0d clipped triangles counted, so the park rule cannot be decided",
                    clip_count + 1, clipped_count);

    // count parks and offences over the run, across resets
    int parks;
    int offences;

    always @(posedge clk)
        if (rst_n) begin
            parks    <= parks + (park_take ? 1 : 0);
            offences <= offences + (offence ? 1 : 0);
        end

    final
        $display("tiler_vertex_rule: %0d clipped triangles, %0d clips and %0d answers since the last reset, %0d vertices parked, %0d offending vertices",
                 clipped_count, clip_count, answer_count, parks, offences);
endmodule
