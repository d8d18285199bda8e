// Triangle setup

module tiler_setup (
    input  logic         clk,
    input  logic         rst,
    input  logic         enable,

    // primitive port
    input  logic         prim_valid,
    output logic         prim_ready,
    // packet bits outside kind, slots, register and value are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  prim_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // clip port
    output logic         clip_valid,
    input  logic         clip_ready,
    output logic [127:0] clip_data,
    output logic         clip_format,
    output logic         clip_last,

    // vertex stage
    input  logic         accept_valid,
    input  logic [6:0]   accept_slot,
    input  logic         write_valid,
    input  logic [6:0]   write_slot,
    output logic         vertex_hold,
    output logic         vertex_park,
    output logic         queued_state_valid,
    output logic [2:0]   queued_state_address,
    output logic [31:0]  queued_state_value,

    // vertex cache
    output logic [20:0]  lookup_slot,
    input  logic [11:0]  lookup_pending,
    output logic         read_valid,
    output logic         read_queued,
    output logic [20:0]  read_slot,
    input  logic [383:0] read_entry,
    input  logic [2:0]   read_clip,
    input  logic [17:0]  read_outcode,
    input  logic [2:0]   read_fresh,

    // configuration
    output logic         apply_valid,
    output logic [7:0]   apply_address,
    output logic [31:0]  apply_value,
    input  logic         apply_done,
    input  logic [5:0]   grid_width_minus1,
    input  logic [5:0]   grid_height_minus1,
    input  logic [2:0]   cull,
    input  logic         pass_active,
    input  logic         pass_start,
    output logic         idle,
    output logic [31:0]  received,
    output logic [31:0]  pieces_dropped,

    // primitive block writer
    output logic         triangle_valid,
    input  logic         triangle_ready,
    output logic         triangle_bin,
    output logic [2:0]   triangle_fresh,
    output logic [2:0]   triangle_stale,
    output logic         triangle_piece,
    output logic [2:0]   triangle_held_present,
    output logic [20:0]  triangle_held_index,

    // records reported by the block writer
    input  logic         held_done,
    input  logic         held_piece,
    input  logic         held_opens,
    input  logic [2:0]   held_present,
    input  logic [20:0]  held_index,
    output logic [20:0]  triangle_slot,
    output logic [287:0] triangle_record,
    output logic [23:0]  triangle_box,
    output logic [74:0]  triangle_edge_dx,
    output logic [74:0]  triangle_edge_dy,
    output logic [155:0] triangle_edge_origin
);
    localparam logic [2:0] KIND_TRIANGLE = 3'd0;
    localparam logic [2:0] KIND_PIECE    = 3'd1;
    localparam logic [2:0] KIND_LAST     = 3'd2;
    localparam logic [2:0] KIND_MARKER   = 3'd3;
    localparam logic [2:0] KIND_CONFIG   = 3'd4;

    localparam int PREREAD_DEPTH  = 3;
    localparam int POST_DEPTH     = 8;
    localparam int QUEUE_DEPTH    = POST_DEPTH - 1;
    localparam int PIECE_DEPTH    = 2;
    localparam int ADVANCE_COPIES = 7;
    localparam int AREA_GROUPS    = 7;
    localparam int FLAT_PARTS     = 10;

    // Every vertex of a queued or head triangle names a version class. At
    // most eight posts are owed at a time, and three free classes are kept in
    // reserve.
    localparam int CLASSES        = 27;

    // packet as the post-read queue holds it
    typedef struct packed {
        logic [383:0] entry;
        logic [2:0]   clip;
        logic         reject;
        logic [2:0]   fresh;
        logic [20:0]  slot;
        logic         configuration;
        logic [9:0]   low_x;
        logic [9:0]   low_y;
    } post_t;

    // piece as the piece buffer holds it
    typedef struct packed {
        logic [287:0] record;
        logic [2:0]   fresh;
        logic [20:0]  slot;
        logic         reject;
        logic         clip;
        logic [1:0]   kind;
        logic [9:0]   low_x;
        logic [9:0]   low_y;
    } piece_t;

    // radix-4 Booth digits of y, each as two, one and sign
    function automatic logic [35:0] booth_digits(input logic [23:0] value);
        logic [24:0] extended;
        logic [2:0]  triple;
        extended = {value, 1'b0};
        for (int i = 0; i < 12; i++) begin
            triple                = extended[2*i +: 3];
            booth_digits[3*i]     = triple[2];
            booth_digits[3*i + 1] = triple[1] ^ triple[0];
            booth_digits[3*i + 2] = (triple[2] && !triple[1] && !triple[0]) || (!triple[2] && triple[1] && triple[0]);
        end
    endfunction

    // smallest of three signed tiles, compared in parallel
    function automatic logic [10:0] minimum(input logic [32:0] tiles);
        logic first_second;
        logic first_third;
        logic second_third;
        first_second = $signed(tiles[10:0]) < $signed(tiles[21:11]);
        first_third  = $signed(tiles[10:0]) < $signed(tiles[32:22]);
        second_third = $signed(tiles[21:11]) < $signed(tiles[32:22]);
        if (first_second && first_third)
            return tiles[10:0];
        else if (!first_second && second_third)
            return tiles[21:11];
        else
            return tiles[32:22];
    endfunction

    // which of three signed coordinates is the largest, one-hot
    function automatic logic [2:0] largest(input logic [71:0] values);
        logic first_second;
        logic first_third;
        logic second_third;
        first_second = $signed(values[23:0]) > $signed(values[47:24]);
        first_third  = $signed(values[23:0]) > $signed(values[71:48]);
        second_third = $signed(values[47:24]) > $signed(values[71:48]);
        largest[0]   = first_second && first_third;
        largest[1]   = !first_second && second_third;
        largest[2]   = !largest[0] && !largest[1];
    endfunction

    // full adders over three words, carry word above the sum word
    function automatic logic [99:0] compress(input logic [49:0] a, input logic [49:0] b, input logic [49:0] c);
        return {(a[48:0] & b[48:0]) | (a[48:0] & c[48:0]) | (b[48:0] & c[48:0]), 1'b0, a ^ b ^ c};
    endfunction

    // carry out of seven bits from their generate and propagate bits, as a
    // tree of spans
    function automatic logic carry_out(input logic [6:0] generated, input logic [6:1] propagated);
        logic [6:0] spans_generate;
        logic [6:1] spans_propagate;
        spans_generate  = generated;
        spans_propagate = propagated;
        for (int width = 1; width < 7; width = 2 * width) begin
            spans_generate[0] = spans_generate[width] || (spans_propagate[width] && spans_generate[0]);
            for (int i = 2 * width; i + width < 7; i = i + 2 * width) begin
                spans_generate[i]  = spans_generate[i + width] || (spans_propagate[i + width] && spans_generate[i]);
                spans_propagate[i] = spans_propagate[i + width] && spans_propagate[i];
            end
        end
        return spans_generate[0];
    endfunction

    // acceptance
    logic         packet_accept;
    logic [2:0]   incoming_kind;
    logic         kind_last;
    logic         kind_state;
    logic         state_offer;
    logic         state_register;
    logic         incoming_last;
    logic         incoming_state;

    logic         packet_valid;
    logic [2:0]   packet_kind;
    logic [39:0]  packet_payload;
    logic         packet_post;
    logic         packet_piece;
    logic         packet_keep;
    logic         packet_state;

    logic         accept_last;
    logic [6:0]   accept_last_slot;
    logic [11:0]  packet_target;
    logic [11:0]  packet_writes;

    // pre-read queue
    logic [1:0]   preread_count;
    logic [1:0]   preread_insert;
    logic [2:0]   preread_kind    [PREREAD_DEPTH];
    logic [39:0]  preread_payload [PREREAD_DEPTH];
    logic [11:0]  preread_target  [PREREAD_DEPTH];
    logic [11:0]  preread_writes  [PREREAD_DEPTH];
    logic [11:0]  preread_written [PREREAD_DEPTH];
    logic         preread_reads;
    logic         preread_pop;

    // cache read in flight
    logic [2:0]   flight_valid;
    logic [2:0]   flight_kind    [3];
    logic [39:0]  flight_payload [3];

    logic [2:0]   arrive_kind;
    logic [39:0]  arrive_payload;
    logic         arrive_config;
    logic         arrive_post;
    logic         arrive_piece;
    logic         arrive_reader;
    logic [2:0]   arrive_taken;
    logic [2:0]   arrive_repeat;
    logic [2:0][4:0] arrive_class;
    logic         arrive_reject;
    logic [32:0]  arrive_tiles_x;
    logic [32:0]  arrive_tiles_y;
    logic [10:0]  arrive_first_x;
    logic [10:0]  arrive_first_y;
    post_t        arrive_word;
    piece_t       arrive_piece_word;

    // post-read queue
    post_t        queue [QUEUE_DEPTH];
    logic [2:0]   queue_read;
    logic [2:0]   queue_write;
    logic [2:0]   queue_count;
    logic         queue_empty;
    logic         queue_take;
    logic         post_pop;
    logic [2:0][4:0] queue_class [QUEUE_DEPTH];

    // version classes
    logic [4:0]   class_count [CLASSES];
    logic [1:0]   class_added [CLASSES];
    logic [4:0]   class_total [CLASSES];
    logic [6:0]   class_slot [CLASSES];
    logic [CLASSES-1:0] class_alive;
    logic [CLASSES-1:0] class_open;
    logic [CLASSES-1:0] class_stale;
    logic [CLASSES-1:0] class_unrecorded;
    logic [CLASSES-1:0] class_present;
    logic [6:0]   class_index [CLASSES];
    logic [CLASSES-1:0] class_await;
    logic [3:0]   class_tag [CLASSES];
    logic [1:0]   class_vertex [CLASSES];
    logic [2:0][CLASSES-1:0] class_hits;
    logic [2:0][CLASSES-1:0] class_hits_early;
    logic [2:0][CLASSES-1:0] class_written;
    logic [2:0][2:0] slot_again;
    logic [CLASSES-1:0] class_free;
    logic [2:0][CLASSES-1:0] class_pick;
    logic [2:0][CLASSES-1:0] class_spare;
    logic [2:0]   class_below [CLASSES];
    logic [CLASSES-1:0] class_emptied;
    logic [2:0]   class_taken;
    logic [2:0]   class_join;
    logic [2:0][CLASSES-1:0] class_member;
    logic [CLASSES-1:0] class_new;
    logic [CLASSES-1:0] class_close;
    logic [CLASSES-1:0] class_overtaken;
    logic [CLASSES-1:0] class_handed;
    logic [CLASSES-1:0] class_awaits;
    logic [1:0]   class_await_vertex [CLASSES];
    logic [2:0][CLASSES-1:0] class_leave;
    logic         class_post;
    logic [3:0]   arrive_sequence;
    logic [3:0]   done_sequence;
    logic [3:0]   in_flight;
    logic         update_pending;
    logic [2:0]   update_enable;
    logic [2:0][4:0] update_class;
    logic [2:0]   head_shared;

    // piece buffer
    piece_t       pieces [PIECE_DEPTH];
    piece_t       piece_first;
    post_t        piece_word;
    logic         piece_read;
    logic         piece_write;
    logic [1:0]   piece_count;
    logic         pieces_empty;
    logic         piece_take;
    logic         piece_pop;

    // head register, the next post-read packet or, in clip mode, the next
    // piece
    logic         head_valid;
    post_t        head;
    logic [2:0]   head_stale;
    logic [1:0]   head_kind;
    logic         head_piece;
    logic [2:0][4:0] head_class;
    logic [2:0][4:0] head_class_held;
    logic [2:0][4:0] arrive_class_last;
    logic         head_recent;
    logic         head_drain;
    logic         head_clip;
    logic         head_marker;
    logic         head_used;
    logic         head_take;
    logic         head_free;
    logic         head_side;
    logic         post_turn;
    logic         piece_turn;

    // consumer
    logic         clip_mode;
    logic         piece_phase;
    logic         clip_opening;
    logic         phase_next;
    logic         issue_triangle;
    logic         issue_piece;
    logic         issue;
    logic         clip_entry;
    logic         clip_exit;
    logic         clip_step;
    logic         clip_done;
    logic         clip_release;
    logic [1:0]   clip_beat;
    logic [1:0]   clip_index;

    logic [287:0] source_record;

    // stall copies, 0 for issue and stage 0, 1 to 3 for stages 1 to 3, 4 to 6
    // for the cross products
    logic [ADVANCE_COPIES-1:0] advance;
    logic         advance_next;
    logic         m3_valid_next;

    // admission
    logic [3:0]   post_owed;
    logic [3:0]   post_level;
    logic [1:0]   piece_owed;
    logic [1:0]   piece_level;
    logic [1:0]   preread_count_next;
    logic [3:0]   state_pending;
    logic [3:0]   state_pending_next;
    logic         state_applied;
    logic         clip_finishing;
    logic         phase_held;
    logic [1:0]   post_release;
    logic         preread_room_idle;
    logic         preread_room_taken;
    logic         piece_room_idle;
    logic         piece_room_taken;
    logic [1:0]   post_room_idle;
    logic [1:0]   post_room_taken;
    logic [1:0]   ready_idle;
    logic [1:0]   ready_last;
    logic [1:0]   ready_other;
    logic         ready_idle_clip;
    logic         ready_last_clip;
    logic         ready_other_clip;
    logic [2:0]   inverted_kind;
    logic         select_idle;
    logic         select_last;
    logic         select_other;
    logic         ready_next;
    logic         hold_idle;
    logic         state_waiting;
    logic         hold_state;
    logic         hold_last;
    logic         hold_next;

    // math stage 0
    logic [71:0]  moved_x;
    logic [71:0]  moved_y;
    logic [107:0] moved_digits;

    logic         m0_valid;
    logic         m0_bin;
    logic [2:0]   m0_fresh;
    logic [2:0]   m0_stale;
    logic         m0_piece;
    logic [2:0]   m0_held_present;
    logic [20:0]  m0_held_index;
    logic [20:0]  m0_slot;
    logic [287:0] m0_record;
    logic [9:0]   m0_low_x;
    logic [9:0]   m0_low_y;
    logic [71:0]  m0_x;
    logic [71:0]  m0_y;

    // math stage 1
    logic [74:0]  delta_x;
    logic [74:0]  delta_y;

    logic         m1_valid;
    logic         m1_bin;
    logic [2:0]   m1_fresh;
    logic [2:0]   m1_stale;
    logic         m1_piece;
    logic [2:0]   m1_held_present;
    logic [20:0]  m1_held_index;
    logic [20:0]  m1_slot;
    logic [287:0] m1_record;
    logic [74:0]  m1_dx;
    logic [74:0]  m1_dy;
    logic [9:0]   m1_low_x;
    logic [2:0]   m1_largest_x;
    logic [9:0]   m1_low_y;
    logic [2:0]   m1_largest_y;

    // math stage 2
    logic [23:0]  max_x;
    logic [23:0]  max_y;
    logic [5:0]   last_x;
    logic [5:0]   last_y;
    logic [5:0]   tile_x_high;
    logic [5:0]   tile_y_high;
    logic         box_empty;

    logic         m2_valid;
    logic         m2_bin;
    logic [2:0]   m2_fresh;
    logic [2:0]   m2_stale;
    logic         m2_piece;
    logic [2:0]   m2_held_present;
    logic [20:0]  m2_held_index;
    logic [20:0]  m2_slot;
    logic [287:0] m2_record;
    logic [74:0]  m2_dx;
    logic [74:0]  m2_dy;
    logic [23:0]  m2_box;
    logic [149:0] m2_cross_sum;
    logic [149:0] m2_cross_carry;

    // math stage 3
    logic [143:0] edge_origin;
    logic [49:0]  area_sum;
    logic [49:0]  area_carry;
    logic [49:0]  area_generate;
    logic [49:0]  area_propagate;
    logic [49:0]  area_match;

    logic         m3_valid;
    logic         m3_bin;
    logic [2:0]   m3_fresh;
    logic [2:0]   m3_stale;
    logic         m3_piece;
    logic [2:0]   m3_held_present;
    logic [20:0]  m3_held_index;
    logic [20:0]  m3_slot;
    logic [287:0] m3_record;
    logic [74:0]  m3_dx;
    logic [74:0]  m3_dy;
    logic [23:0]  m3_box;
    logic [143:0] m3_origin;
    logic [AREA_GROUPS-1:0] m3_area_generate;
    logic [AREA_GROUPS-1:1] m3_area_propagate;
    logic         m3_area_top;
    logic [FLAT_PARTS-1:0] m3_flat_parts;

    // stage 4
    logic         area_negative;
    logic         area_flat;
    logic         area_front;
    logic         area_culled;
    logic [74:0]  negated_dx;
    logic [74:0]  negated_dy;
    logic [143:0] negated_origin;
    logic         out_bin;
    logic [74:0]  out_dx;
    logic [74:0]  out_dy;
    logic [143:0] out_origin;
    logic [143:0] origin_out;

    // triangle held for the writer
    logic         spare_valid;
    logic         spare_valid_next;
    logic         spare_bin;
    logic [287:0] spare_record;
    logic [23:0]  spare_box;
    logic [74:0]  spare_dx;
    logic [74:0]  spare_dy;
    logic [143:0] spare_origin;

    // decode the packet being accepted
    assign packet_accept  = prim_valid && prim_ready;
    assign incoming_kind  = prim_data[63:61];
    assign kind_last      = incoming_kind == KIND_LAST || incoming_kind == KIND_MARKER;
    assign state_register = prim_data[55:48] <= 8'd5;
    assign kind_state     = incoming_kind == KIND_CONFIG && state_register;
    assign incoming_last  = packet_accept && kind_last;
    assign incoming_state = packet_accept && kind_state;

    // register the packet, keeping register and value
    always_ff @(posedge clk)
        if (rst) begin
            packet_valid <= 1'b0;
            packet_state <= 1'b0;
        end else begin
            packet_valid <= packet_accept;
            packet_state <= incoming_state;
        end

    always_ff @(posedge clk) begin
        packet_kind    <= incoming_kind;
        packet_payload <= {prim_data[55:48], prim_data[31:0]};
    end

    assign packet_post  = packet_valid && (packet_kind == KIND_TRIANGLE || packet_kind == KIND_CONFIG);
    assign packet_piece = packet_valid && (packet_kind == KIND_PIECE || packet_kind == KIND_LAST || packet_kind == KIND_MARKER);
    assign packet_keep  = packet_post || packet_piece;

    // remember the vertex accepted with the packet
    always_ff @(posedge clk)
        if (rst)
            accept_last <= 1'b0;
        else
            accept_last <= accept_valid;

    always_ff @(posedge clk)
        accept_last_slot <= accept_slot;

    // look up the vertex counts
    // The lookup runs a cycle after acceptance, so a vertex accepted in the
    // acceptance cycle is taken back out of the pending count, and a write in
    // this cycle is already counted as done. The target and the writes seen
    // are kept apart, rather than their difference, so that the late lookup
    // passes through a single increment or decrement. A vertex is ready once
    // the two match.
    assign lookup_slot = packet_payload[20:0];

    always_comb
        for (int p = 0; p < 3; p++) begin
            packet_target[4*p +: 4] = lookup_pending[4*p +: 4]
                                    - {3'd0, accept_last && accept_last_slot == packet_payload[7*p +: 7]};
            packet_writes[4*p +: 4] = {3'd0, write_valid && write_slot == packet_payload[7*p +: 7]};
        end

    // count writes behind the lookup
    always_comb
        for (int i = 0; i < PREREAD_DEPTH; i++)
            for (int p = 0; p < 3; p++)
                preread_written[i][4*p +: 4] = preread_writes[i][4*p +: 4]
                                             + {3'd0, write_valid && write_slot == preread_payload[i][7*p +: 7]};

    // read the head once its vertices are written
    assign preread_reads = preread_kind[0] == KIND_TRIANGLE || preread_kind[0] == KIND_PIECE || preread_kind[0] == KIND_LAST;
    assign preread_pop   = preread_count != 2'd0 && (!preread_reads || preread_writes[0] == preread_target[0]);
    assign read_valid    = preread_pop && preread_reads;
    assign read_slot     = preread_payload[0][20:0];

    // shift the pre-read queue and append behind the survivors
    assign preread_insert = preread_count - {1'b0, preread_pop};

    generate
        for (genvar i = 0; i < PREREAD_DEPTH; i++) begin : gen_preread
            localparam int NEXT = (i + 1 < PREREAD_DEPTH) ? i + 1 : i;

            always_ff @(posedge clk)
                if (packet_keep && preread_insert == 2'(i)) begin
                    preread_kind[i]    <= packet_kind;
                    preread_payload[i] <= packet_payload;
                    preread_target[i]  <= packet_target;
                    preread_writes[i]  <= packet_writes;
                end else if (preread_pop) begin
                    preread_kind[i]    <= preread_kind[NEXT];
                    preread_payload[i] <= preread_payload[NEXT];
                    preread_target[i]  <= preread_target[NEXT];
                    preread_writes[i]  <= preread_written[NEXT];
                end else begin
                    preread_writes[i]  <= preread_written[i];
                end
        end
    endgenerate

    always_ff @(posedge clk)
        if (rst)
            preread_count <= 2'd0;
        else
            preread_count <= preread_count_next;

    assign preread_count_next = preread_count + {1'b0, packet_keep} - {1'b0, preread_pop};

    // Flag a non-empty queue from a register for the cache's clock gate,
    // because read_valid settles late behind the write counts.
    always_ff @(posedge clk)
        if (rst)
            read_queued <= 1'b0;
        else
            read_queued <= preread_count_next != 2'd0;

    // carry the packet alongside its cache read
    always_ff @(posedge clk)
        if (rst)
            flight_valid <= 3'd0;
        else
            flight_valid <= {flight_valid[1:0], preread_pop};

    always_ff @(posedge clk) begin
        flight_kind[0]    <= preread_kind[0];
        flight_payload[0] <= preread_payload[0];
        flight_kind[1]    <= flight_kind[0];
        flight_payload[1] <= flight_payload[0];
        flight_kind[2]    <= flight_kind[1];
        flight_payload[2] <= flight_payload[1];
    end

    // route by kind when the read data arrives
    assign arrive_kind    = flight_kind[2];
    assign arrive_payload = flight_payload[2];
    assign arrive_config  = arrive_kind == KIND_CONFIG;
    assign arrive_post    = flight_valid[2] && (arrive_kind == KIND_TRIANGLE || arrive_config);
    assign arrive_piece   = flight_valid[2] && !(arrive_kind == KIND_TRIANGLE || arrive_config);
    assign arrive_reject  = |(read_outcode[5:0] & read_outcode[11:6] & read_outcode[17:12]);

    // find the first tile of the box
    // X >> 13 is monotonic, so the first tile is the smallest of the
    // per-vertex tiles.
    always_comb
        for (int v = 0; v < 3; v++) begin
            arrive_tiles_x[11*v +: 11] = read_entry[128*v + 13 +: 11];
            arrive_tiles_y[11*v +: 11] = read_entry[128*v + 37 +: 11];
        end

    assign arrive_first_x = minimum(arrive_tiles_x);
    assign arrive_first_y = minimum(arrive_tiles_y);

    // pack the arriving packet
    // A configuration packet has no vertices, so its register and value
    // take the low bits of the first entry.
    always_comb begin
        arrive_word.entry         = {read_entry[383:40], arrive_config ? arrive_payload : read_entry[39:0]};
        arrive_word.clip          = read_clip;
        arrive_word.reject        = arrive_reject;
        arrive_word.fresh         = read_fresh | arrive_taken;
        arrive_word.slot          = arrive_payload[20:0];
        arrive_word.configuration = arrive_config;
        arrive_word.low_x         = arrive_first_x[10] ? 10'd0 : arrive_first_x[9:0];
        arrive_word.low_y         = arrive_first_y[10] ? 10'd0 : arrive_first_y[9:0];
    end

    always_comb begin
        arrive_piece_word.record = {read_entry[351:256], read_entry[223:128], read_entry[95:0]};
        arrive_piece_word.fresh  = read_fresh | arrive_taken;
        arrive_piece_word.slot   = arrive_payload[20:0];
        arrive_piece_word.reject = arrive_reject;
        arrive_piece_word.clip   = |read_clip;
        arrive_piece_word.kind   = arrive_kind[1:0];
        arrive_piece_word.low_x  = arrive_word.low_x;
        arrive_piece_word.low_y  = arrive_word.low_y;
    end

    // append every arriving packet to its queue
    // A packet that goes straight to the head passes through the queue in
    // the same cycle, so that the write enables and pointers wait for no
    // consumer signal.
    always_ff @(posedge clk)
        for (int i = 0; i < QUEUE_DEPTH; i++)
            if (arrive_post && queue_write == 3'(i))
                queue[i] <= arrive_word;

    // sort the arriving vertices into version classes
    // A class holds the queued vertices that read one cache write of a slot,
    // so that a triangle held behind a clip can find the record of the vertex
    // that it read after the clip's pieces have written newer vertices of the
    // slot. A vertex joins the open class of its slot when its read was not
    // fresh, and starts a class otherwise. A slot named twice in one packet
    // shares the first vertex's class. A fresh read closes the slot's
    // classes, since every later read returns a newer vertex.
    assign arrive_reader = arrive_piece && arrive_kind != KIND_MARKER;
    assign class_post    = arrive_post && !arrive_config;

    // The last arrival's members are counted a cycle late, off the arrival's
    // path, so the total adds them back.
    always_comb
        for (int c = 0; c < CLASSES; c++) begin
            class_total[c] = class_count[c] + 5'(class_added[c]);
            class_alive[c] = class_count[c] != 5'd0 || class_added[c] != 2'd0;
        end

    // compare the slots with the classes a cycle ahead of the arrival
    // A class whose slot is written in that cycle takes the compare with the
    // slot written instead.
    always_ff @(posedge clk) begin
        for (int p = 0; p < 3; p++) begin
            for (int c = 0; c < CLASSES; c++)
                class_hits_early[p][c] <= class_slot[c] == flight_payload[1][7*p +: 7];
            for (int q = 0; q < 3; q++)
                slot_again[p][q] <= flight_payload[1][7*p +: 7] == arrive_payload[7*q +: 7];
        end
        for (int q = 0; q < 3; q++)
            class_written[q] <= class_post ? class_pick[q] : '0;
    end

    always_comb begin
        arrive_repeat[0] = 1'b0;
        arrive_repeat[1] = arrive_payload[13:7] == arrive_payload[6:0];
        arrive_repeat[2] = arrive_payload[20:14] == arrive_payload[6:0] || arrive_payload[20:14] == arrive_payload[13:7];
        for (int p = 0; p < 3; p++)
            for (int c = 0; c < CLASSES; c++)
                if (class_written[0][c] || class_written[1][c] || class_written[2][c])
                    class_hits[p][c] = (class_written[0][c] && slot_again[p][0]) || (class_written[1][c] && slot_again[p][1])
                                    || (class_written[2][c] && slot_again[p][2]);
                else
                    class_hits[p][c] = class_hits_early[p][c];
    end

    // keep a free class in reserve for each vertex
    // Each reserve is refilled from registers with one of the lowest free
    // classes, so that an arriving triangle takes its new classes without a
    // search, and a reserve's slot is written whether or not it is taken.
    assign class_free = ~class_alive & ~class_pick[0] & ~class_pick[1] & ~class_pick[2];

    // count the free classes below each, up to three, as a parallel prefix
    always_comb begin
        for (int c = 0; c < CLASSES; c++)
            class_below[c] = {2'b00, class_free[c]};
        for (int span = 1; span < CLASSES; span = 2 * span)
            for (int c = CLASSES - 1; c >= span; c--)
                class_below[c] = {class_below[c][2] | class_below[c - span][2] | (class_below[c][1] & class_below[c - span][0])
                                      | (class_below[c][0] & class_below[c - span][1]),
                                  class_below[c][1] | class_below[c - span][1] | (class_below[c][0] & class_below[c - span][0]),
                                  class_below[c][0] | class_below[c - span][0]};
        for (int c = 0; c < CLASSES; c++) begin
            class_spare[0][c] = class_free[c] && (c == 0 || !class_below[c - 1][0]);
            class_spare[1][c] = class_free[c] && c > 0 && class_below[c - 1][0] && !class_below[c - 1][1];
            class_spare[2][c] = class_free[c] && c > 0 && class_below[c - 1][1] && !class_below[c - 1][2];
        end
    end

    always_ff @(posedge clk)
        if (rst) begin
            class_pick[0] <= CLASSES'(1);
            class_pick[1] <= CLASSES'(2);
            class_pick[2] <= CLASSES'(4);
        end else if (class_post) begin
            if (class_taken[0])
                class_pick[0] <= class_spare[0];
            if (class_taken[1])
                class_pick[1] <= class_spare[class_taken[0] ? 1 : 0];
            if (class_taken[2])
                class_pick[2] <= class_spare[2'(class_taken[0]) + 2'(class_taken[1])];
        end

    always_comb begin
        class_new   = '0;
        class_close = '0;
        for (int p = 0; p < 3; p++) begin
            class_join[p]  = !read_fresh[p] && |(class_hits[p] & class_open);
            class_taken[p] = !arrive_repeat[p] && !class_join[p];
        end
        class_member[0] = class_join[0] ? class_hits[0] & class_open : class_pick[0];
        if (arrive_repeat[1])
            class_member[1] = class_member[0];
        else
            class_member[1] = class_join[1] ? class_hits[1] & class_open : class_pick[1];
        if (arrive_repeat[2])
            class_member[2] = arrive_payload[20:14] == arrive_payload[6:0] ? class_member[0] : class_member[1];
        else
            class_member[2] = class_join[2] ? class_hits[2] & class_open : class_pick[2];
        for (int p = 0; p < 3; p++)
            if (class_post && !arrive_repeat[p]) begin
                if (!class_join[p])
                    class_new = class_new | class_member[p];
                if (read_fresh[p])
                    class_close = class_close | class_hits[p];
            end
        for (int p = 0; p < 3; p++) begin
            arrive_class[p] = '0;
            for (int c = 0; c < CLASSES; c++)
                if (class_member[p][c])
                    arrive_class[p] = arrive_class[p] | 5'(c);
        end
    end

    // mark the classes that a piece overtakes with a newer vertex
    // Pieces arrive only in clip mode, while the queue waits, and they reach
    // the block writer ahead of every queued triangle. A piece that reads a
    // newer vertex of a class's slot makes the class stale, so its members
    // may neither reuse the slot's record nor change the slot table. If the
    // class's vertex may have a record by then, the block writer reports
    // what the slot held before that piece, and the class keeps it. A piece
    // that reads a class's vertex before any of the class's members has been
    // passed on takes over the first read, since it binds first.
    always_comb begin
        arrive_taken    = '0;
        class_overtaken = '0;
        class_handed    = '0;
        class_awaits    = '0;
        for (int c = 0; c < CLASSES; c++)
            class_await_vertex[c] = 2'd0;
        for (int p = 2; p >= 0; p--)
            for (int c = 0; c < CLASSES; c++)
                if (arrive_reader && class_hits[p][c]) begin
                    if (class_open[c] && !read_fresh[p]) begin
                        if (class_unrecorded[c] && !arrive_repeat[p]) begin
                            class_handed[c] = 1'b1;
                            arrive_taken[p] = 1'b1;
                        end
                    end else if (!class_stale[c]) begin
                        class_overtaken[c] = 1'b1;
                        if (!class_unrecorded[c]) begin
                            class_awaits[c]       = 1'b1;
                            class_await_vertex[c] = 2'(p);
                        end
                    end
                end
    end

    // release the classes of a triangle as it leaves the head
    always_comb
        for (int v = 0; v < 3; v++)
            for (int c = 0; c < CLASSES; c++)
                class_leave[v][c] = issue_triangle && head_class[v] == 5'(c);

    // close a class as its last member leaves, so that a free class is never
    // open and the arrival needs no live bits
    always_comb
        for (int c = 0; c < CLASSES; c++)
            class_emptied[c] = |{class_leave[2][c], class_leave[1][c], class_leave[0][c]}
                            && class_total[c] == 5'(class_leave[0][c]) + 5'(class_leave[1][c]) + 5'(class_leave[2][c])
                            && !(class_post && |{class_member[2][c], class_member[1][c], class_member[0][c]});

    // count the members of each class
    always_ff @(posedge clk)
        for (int c = 0; c < CLASSES; c++)
            if (rst) begin
                class_count[c] <= 5'd0;
                class_added[c] <= 2'd0;
            end else begin
                class_count[c] <= class_total[c] - 5'(class_leave[0][c]) - 5'(class_leave[1][c]) - 5'(class_leave[2][c]);
                class_added[c] <= class_post ? 2'(class_member[0][c]) + 2'(class_member[1][c]) + 2'(class_member[2][c]) : 2'd0;
            end

    // keep each class's state
    // The block writer reports each commit a cycle later. An opened block
    // holds none of the kept records. A piece's report goes to the classes
    // that wait for it, by the order of the pieces, and a stale member's
    // report to its class while other members remain.
    always_ff @(posedge clk)
        for (int c = 0; c < CLASSES; c++) begin
            if (rst) begin
                class_open[c]       <= 1'b0;
                class_stale[c]      <= 1'b0;
                class_unrecorded[c] <= 1'b0;
                class_present[c]    <= 1'b0;
                class_await[c]      <= 1'b0;
            end else if (class_post && class_new[c]) begin
                class_open[c]       <= 1'b1;
                class_stale[c]      <= 1'b0;
                class_unrecorded[c] <= (class_pick[0][c] && read_fresh[0]) || (class_pick[1][c] && read_fresh[1])
                                    || (class_pick[2][c] && read_fresh[2]);
                class_present[c]    <= 1'b0;
                class_await[c]      <= 1'b0;
            end else begin
                if (class_close[c] || class_overtaken[c] || class_emptied[c])
                    class_open[c] <= 1'b0;
                if (class_overtaken[c])
                    class_stale[c] <= 1'b1;
                if (class_handed[c] || |{class_leave[2][c], class_leave[1][c], class_leave[0][c]})
                    class_unrecorded[c] <= 1'b0;
                if (class_awaits[c])
                    class_await[c] <= 1'b1;
                else if (held_done && held_piece && class_await[c] && class_tag[c] == done_sequence)
                    class_await[c] <= 1'b0;
                if (pass_start || (held_done && held_opens))
                    class_present[c] <= 1'b0;
                if (held_done && held_piece && class_await[c] && class_tag[c] == done_sequence)
                    class_present[c] <= held_present[class_vertex[c]];
                for (int v = 0; v < 3; v++)
                    if (held_done && !held_piece && update_pending && update_enable[v] && update_class[v] == 5'(c))
                        class_present[c] <= held_present[v];
            end
        end

    always_ff @(posedge clk)
        for (int c = 0; c < CLASSES; c++) begin
            for (int p = 0; p < 3; p++)
                if (class_post && class_pick[p][c])
                    class_slot[c] <= arrive_payload[7*p +: 7];
            if (class_awaits[c]) begin
                class_tag[c]    <= arrive_sequence;
                class_vertex[c] <= class_await_vertex[c];
            end
            if (held_done && held_piece && class_await[c] && class_tag[c] == done_sequence)
                class_index[c] <= held_index[7*class_vertex[c] +: 7];
            for (int v = 0; v < 3; v++)
                if (held_done && !held_piece && update_pending && update_enable[v] && update_class[v] == 5'(c))
                    class_index[c] <= held_index[7*v +: 7];
        end

    // number the pieces as they arrive and as the block writer reports them
    always_ff @(posedge clk)
        if (rst) begin
            arrive_sequence <= 4'd0;
            done_sequence   <= 4'd0;
        end else begin
            if (arrive_reader)
                arrive_sequence <= arrive_sequence + 4'd1;
            if (held_done && held_piece)
                done_sequence <= done_sequence + 4'd1;
        end

    // count the packets between the head and the block writer's report
    // A triangle with a stale vertex leaves the head only once every packet
    // ahead of it has been reported, so that it carries its class's record
    // as the commits ahead of it left it. In flight are at most the four
    // stages, the spare, the writer's entry and its report.
    always_ff @(posedge clk)
        if (rst)
            in_flight <= 4'd0;
        else
            in_flight <= in_flight + 4'(issue) - 4'(held_done);

    // note where a stale member's report goes
    // The report is the next one, and is dropped for a class that the member
    // leaves empty, which a new packet may take before the report.
    always_comb
        for (int v = 0; v < 3; v++)
            head_shared[v] = class_total[head_class[v]] > 5'(1) + 5'(head_class[v] == head_class[(v + 1) % 3])
                                                              + 5'(head_class[v] == head_class[(v + 2) % 3]);

    always_ff @(posedge clk)
        if (rst)
            update_pending <= 1'b0;
        else if (issue_triangle && head_drain)
            update_pending <= 1'b1;
        else if (held_done)
            update_pending <= 1'b0;

    always_ff @(posedge clk)
        if (issue_triangle && head_drain) begin
            update_enable <= head_stale & head_shared;
            update_class  <= head_class;
        end

    // append every arriving triangle's classes
    always_ff @(posedge clk)
        for (int i = 0; i < QUEUE_DEPTH; i++)
            if (arrive_post && queue_write == 3'(i))
                queue_class[i] <= arrive_class;

    always_ff @(posedge clk)
        if (arrive_piece)
            pieces[piece_write] <= arrive_piece_word;

    // load the head from its side's queue, or straight from the cache when
    // that queue is empty
    // In clip mode the head serves pieces once the clipped triangle has left
    // it, and the post-read queue waits.
    assign head_free    = !head_valid || head_take;
    assign head_side    = clip_mode && !clip_exit;
    assign queue_empty  = queue_count == 3'd0;
    assign pieces_empty = piece_count == 2'd0;
    assign queue_take   = head_free && !head_side && (!queue_empty || arrive_post);
    assign piece_take   = head_free && head_side && (!pieces_empty || arrive_piece);

    always_ff @(posedge clk)
        if (rst)
            head_valid <= 1'b0;
        else
            head_valid <= !head_free || queue_take || piece_take;

    always_ff @(posedge clk)
        if (head_free) begin
            head_piece <= head_side;
            head_kind  <= head_side && !pieces_empty ? piece_first.kind : arrive_kind[1:0];
            head_recent <= queue_empty;
            if (!queue_empty)
                head_class_held <= queue_class[queue_read];
            if (head_side && !pieces_empty)
                head <= piece_word;
            else if (!head_side && !queue_empty) begin
                head <= queue[queue_read];
                for (int v = 0; v < 3; v++)
                    head.fresh[v] <= queue[queue_read].fresh[v] && class_unrecorded[queue_class[queue_read][v]];
            end else
                head <= arrive_word;
            for (int v = 0; v < 3; v++)
                head_stale[v] <= !head_side && !queue_empty && class_stale[queue_class[queue_read][v]];
            head_drain <= !head_side && !queue_empty && |{class_stale[queue_class[queue_read][2]],
                                                          class_stale[queue_class[queue_read][1]],
                                                          class_stale[queue_class[queue_read][0]]};
        end else if (head_recent) begin
            head_class_held <= arrive_class_last;
            head_recent     <= 1'b0;
        end

    // take a packet's classes a cycle after it went straight to the head
    // The classes settle late in the arrival cycle, so they reach the head
    // through a register of their own rather than through its load mux.
    always_ff @(posedge clk)
        arrive_class_last <= arrive_class;

    assign head_class = head_recent ? arrive_class_last : head_class_held;

    // widen the oldest piece to the head's layout
    always_comb begin
        piece_first               = pieces[piece_read];
        piece_word                = '0;
        piece_word.entry[95:0]    = piece_first.record[95:0];
        piece_word.entry[223:128] = piece_first.record[191:96];
        piece_word.entry[351:256] = piece_first.record[287:192];
        piece_word.clip[0]        = piece_first.clip;
        piece_word.reject         = piece_first.reject;
        piece_word.fresh          = piece_first.fresh;
        piece_word.slot           = piece_first.slot;
        piece_word.low_x          = piece_first.low_x;
        piece_word.low_y          = piece_first.low_y;
    end

    // move the pointers, wrapping after the last entry
    always_ff @(posedge clk)
        if (rst) begin
            queue_read  <= 3'd0;
            queue_write <= 3'd0;
            queue_count <= 3'd0;
            piece_read  <= 1'b0;
            piece_write <= 1'b0;
            piece_count <= 2'd0;
        end else begin
            if (queue_take)
                queue_read <= queue_read == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_read + 3'd1;
            if (arrive_post)
                queue_write <= queue_write == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_write + 3'd1;
            if (piece_take)
                piece_read <= !piece_read;
            if (arrive_piece)
                piece_write <= !piece_write;
            queue_count <= queue_count + {2'd0, arrive_post} - {2'd0, queue_take};
            piece_count <= piece_count + {1'b0, arrive_piece} - {1'b0, piece_take};
        end

    // look at the head
    assign head_clip   = |head.clip && !head.reject;
    assign head_marker = head_kind == KIND_MARKER[1:0];
    assign post_turn   = !clip_mode && head_valid;
    assign piece_turn  = clip_mode && head_valid && head_piece;

    // pick the next packet
    assign issue_triangle = post_turn && !head.configuration && advance[0] && !(head_drain && in_flight != 4'd0);
    assign issue_piece    = piece_turn && !head_marker && advance[0];
    assign issue          = issue_triangle || issue_piece;
    assign clip_entry     = issue_triangle && head_clip;
    assign piece_pop      = issue_piece || (piece_turn && head_marker);
    assign clip_exit      = piece_pop && head_kind != KIND_PIECE[1:0];

    // hand configuration packets over in order
    assign apply_valid   = post_turn && head.configuration;
    assign apply_address = head.entry[39:32];
    assign apply_value   = head.entry[31:0];

    // release the head once it has been used
    // A clipped triangle leaves the owed count once its last beat is loaded,
    // and the head register a cycle later, so that clip_ready does not reach
    // the head's load enable. No packet can arrive for the freed place in
    // that cycle.
    assign clip_step = clip_valid && clip_ready && !clip_last;
    assign clip_done = clip_step && clip_beat == 2'd1;
    assign head_used = (issue_triangle && !head_clip) || (apply_valid && apply_done);
    assign post_pop  = head_used || clip_done;
    assign head_take = head_used || clip_release || piece_pop;

    // track clip mode and the piece phase of the front end
    // The piece phase ends as soon as the last piece or marker is accepted,
    // because the front end may present any packet after that.
    assign phase_next = (piece_phase || clip_entry) && !incoming_last;

    always_ff @(posedge clk)
        if (rst) begin
            clip_mode    <= 1'b0;
            piece_phase  <= 1'b0;
            clip_opening <= 1'b0;
            clip_release <= 1'b0;
        end else begin
            clip_mode    <= (clip_mode || clip_entry) && !clip_exit;
            piece_phase  <= phase_next;
            clip_opening <= clip_entry;
            clip_release <= clip_done;
        end

    // send the clipped triangle as three beats
    assign clip_index = clip_valid ? clip_beat + 2'd1 : 2'd0;
    assign clip_last  = clip_beat[1];

    always_ff @(posedge clk)
        if (rst) begin
            clip_valid <= 1'b0;
            clip_beat  <= 2'd0;
        end else if (clip_entry) begin
            clip_valid <= 1'b1;
            clip_beat  <= 2'd0;
        end else if (clip_valid && clip_ready) begin
            clip_valid <= !clip_last;
            clip_beat  <= clip_beat + 2'd1;
        end

    always_ff @(posedge clk)
        if (clip_entry || clip_step) begin
            clip_data   <= head.entry[128*clip_index +: 128];
            clip_format <= head.clip[clip_index];
        end

    // count what the pass received and dropped
    // Counting runs outside a pass too, since pass_start clears the counts
    // before the completion record can read them. The counts trail the issue
    // by up to two cycles, and the record is written long after the pass end
    // has left the head.
    tiler_count u_received_count (
        .clk       (clk),
        .clear     (rst || pass_start),
        .increment (issue),
        .count     (received)
    );

    tiler_count u_dropped_count (
        .clk       (clk),
        .clear     (rst || pass_start),
        .increment (issue_piece && |head.clip && !head.reject),
        .count     (pieces_dropped)
    );

    // count packets owed to each queue
    assign post_level  = post_owed + {3'd0, packet_post};
    assign piece_level = piece_owed + {1'b0, packet_piece};

    always_ff @(posedge clk)
        if (rst) begin
            post_owed  <= 4'd0;
            piece_owed <= 2'd0;
        end else begin
            post_owed  <= post_level - {3'd0, post_pop};
            piece_owed <= piece_level - {1'b0, piece_pop};
        end

    // admit a packet only when every queue can absorb it
    // Each count is compared with a limit that the late events of the cycle
    // pick, a release raising it by one and an acceptance lowering it by one.
    // Outside the piece phase one post-read entry stays free for the packet
    // that the front end may already be presenting when clip_valid rises.
    assign clip_finishing = clip_valid && clip_beat == 2'd1;
    assign phase_held     = piece_phase || clip_entry;
    assign post_release   = {head_used || clip_finishing, head_used};

    assign preread_room_idle  = preread_count_next <= 2'(PREREAD_DEPTH - 1);
    assign preread_room_taken = preread_count_next <= 2'(PREREAD_DEPTH - 2);
    assign piece_room_idle    = piece_pop ? piece_level <= 2'(PIECE_DEPTH) : piece_level <= 2'(PIECE_DEPTH - 1);
    assign piece_room_taken   = piece_pop ? piece_level <= 2'(PIECE_DEPTH - 1) : piece_level <= 2'(PIECE_DEPTH - 2);

    // work out the ready for each outcome of the ports
    // The candidates are indexed by clip_done and cover no packet, the last
    // piece or marker, and any other packet. The reset is folded in here, so
    // that no gate follows the port select.
    always_comb
        for (int c = 0; c < 2; c++) begin
            post_room_idle[c]  = post_release[c] ? post_level <= 4'(POST_DEPTH - 1) : post_level <= 4'(POST_DEPTH - 2);
            post_room_taken[c] = post_release[c] ? post_level <= 4'(POST_DEPTH - 2) : post_level <= 4'(POST_DEPTH - 3);
            ready_idle[c]      = !rst && enable && preread_room_idle && (phase_held ? piece_room_idle : post_room_idle[c]);
            ready_last[c]      = prim_ready ? !rst && enable && preread_room_taken && post_room_taken[c] : ready_idle[c];
            ready_other[c]     = prim_ready ? !rst && enable && preread_room_taken && (phase_held ? piece_room_taken : post_room_taken[c]) : ready_idle[c];
        end

    // decode the port selects
    // The kind bits are inverted in kit cells, so that each select maps to
    // one gate and is not shared with the deeper kind decode.
    INVx1_ASAP7_75t_R u_kind_high (
        .A (incoming_kind[2]),
        .Y (inverted_kind[2])
    );

    INVx1_ASAP7_75t_R u_kind_middle (
        .A (incoming_kind[1]),
        .Y (inverted_kind[1])
    );

    INVx1_ASAP7_75t_R u_kind_low (
        .A (incoming_kind[0]),
        .Y (inverted_kind[0])
    );

    assign select_idle  = !prim_valid;
    assign select_last  = prim_valid && incoming_kind[1] && inverted_kind[2];
    assign select_other = prim_valid && (incoming_kind[2] || inverted_kind[1]);
    assign state_offer  = prim_valid && incoming_kind[2] && inverted_kind[1] && inverted_kind[0];

    // pick the ready with the ports in kit cells
    // Kit cells keep synthesis from merging the pick back into the compares.
    // A clip release only adds room, so the clip_done candidate is ORed in
    // rather than selected, and clip_ready needs no inverter.
    AO21x1_ASAP7_75t_R u_ready_idle (
        .A1 (clip_ready),
        .A2 (ready_idle[1]),
        .B  (ready_idle[0]),
        .Y  (ready_idle_clip)
    );

    AO21x1_ASAP7_75t_R u_ready_last (
        .A1 (clip_ready),
        .A2 (ready_last[1]),
        .B  (ready_last[0]),
        .Y  (ready_last_clip)
    );

    AO21x1_ASAP7_75t_R u_ready_other (
        .A1 (clip_ready),
        .A2 (ready_other[1]),
        .B  (ready_other[0]),
        .Y  (ready_other_clip)
    );

    AO222x2_ASAP7_75t_R u_ready (
        .A1 (select_idle),
        .A2 (ready_idle_clip),
        .B1 (select_last),
        .B2 (ready_last_clip),
        .C1 (select_other),
        .C2 (ready_other_clip),
        .Y  (ready_next)
    );

    always_ff @(posedge clk)
        prim_ready <= ready_next;

    // hold vertices behind an unapplied vertex-state write
    // The hold is registered from the accepting cycle, so that vtx_ready does
    // not wait for the packet decode. The clipper's vertices use the old
    // state, so the hold is lifted for the piece phase.
    assign state_applied      = apply_valid && apply_done && apply_address <= 8'd5;
    assign state_pending_next = state_pending + {3'd0, packet_state} - {3'd0, state_applied};

    always_ff @(posedge clk)
        if (rst)
            state_pending <= 4'd0;
        else
            state_pending <= state_pending_next;

    // work out the hold for each packet kind
    // In the piece phase only a last piece or marker can raise the hold, and
    // such a packet is never a state write, so each kind needs one candidate.
    assign state_waiting = state_pending_next != 4'd0;
    assign hold_idle     = !rst && !phase_held;
    assign hold_state    = hold_idle && prim_ready;
    assign hold_last     = !rst && phase_held && prim_ready && state_waiting;

    AO322x2_ASAP7_75t_R u_hold (
        .A1 (state_offer),
        .A2 (state_register),
        .A3 (hold_state),
        .B1 (select_last),
        .B2 (hold_last),
        .C1 (hold_idle),
        .C2 (state_waiting),
        .Y  (hold_next)
    );

    always_ff @(posedge clk)
        vertex_hold <= hold_next;

    // park a waiting vertex as the hold is lifted for a clip
    // The hold drops in the first cycle of clip_valid. A vertex that the
    // front end presents up to then is its own, and it follows the writes
    // counted here, none of which can be applied before the clip ends.
    assign vertex_park = clip_opening && (state_pending != 4'd0 || packet_state);

    // pass each vertex-state write on as it is accepted, for the parked
    // vertex's copy of the state
    // The value has a register of its own, so that the slot lookup on the
    // packet register keeps its load.
    always_ff @(posedge clk) begin
        queued_state_address <= prim_data[50:48];
        queued_state_value   <= prim_data[31:0];
    end

    assign queued_state_valid = packet_state;

    // stage 0, move the vertices to the first group corner
    // The corner (2^14 gx, 2^14 gy) is zero or no higher than the smallest
    // coordinate, so the moved vertices still fit 24 bits, and their cross
    // products are the edge values at the corner.
    assign source_record = {head.entry[351:256], head.entry[223:128], head.entry[95:0]};

    generate
        for (genvar v = 0; v < 3; v++) begin : gen_move
            assign moved_x[24*v +: 14] = source_record[96*v +: 14];
            assign moved_y[24*v +: 14] = source_record[96*v + 24 +: 14];

            tiler_setup_adder #(
                .WIDTH (10)
            ) u_move_x (
                .a     (source_record[96*v + 14 +: 10]),
                .b     (~{5'd0, head.low_x[5:1]}),
                .carry (1'b1),
                .sum   (moved_x[24*v + 14 +: 10])
            );

            tiler_setup_adder #(
                .WIDTH (10)
            ) u_move_y (
                .a     (source_record[96*v + 38 +: 10]),
                .b     (~{5'd0, head.low_y[5:1]}),
                .carry (1'b1),
                .sum   (moved_y[24*v + 14 +: 10])
            );

            assign moved_digits[36*v +: 36] = booth_digits(moved_y[24*v +: 24]);
        end
    endgenerate

    // stage 0, issue
    always_ff @(posedge clk)
        if (rst)
            m0_valid <= 1'b0;
        else if (advance[0])
            m0_valid <= issue;

    always_ff @(posedge clk)
        if (advance[0]) begin
            m0_bin    <= pass_active && !head.reject && !(|head.clip);
            m0_fresh  <= head.fresh;
            m0_stale  <= head_stale;
            m0_piece  <= head_piece;
            for (int v = 0; v < 3; v++) begin
                m0_held_present[v]     <= class_present[head_class[v]];
                m0_held_index[7*v +: 7] <= class_index[head_class[v]];
            end
            m0_slot   <= head.slot;
            m0_record <= source_record;
            m0_low_x  <= head.low_x;
            m0_low_y  <= head.low_y;
        end

    always_comb
        for (int v = 0; v < 3; v++) begin
            m0_x[24*v +: 24] = m0_record[96*v +: 24];
            m0_y[24*v +: 24] = m0_record[96*v + 24 +: 24];
        end

    // stage 1, edge deltas and the vertices with the largest coordinates
    // subtract as b + ~a + 1
    generate
        for (genvar e = 0; e < 3; e++) begin : gen_delta
            tiler_setup_adder #(
                .WIDTH (25)
            ) u_delta_x (
                .a     ({m0_x[24*((e+1)%3) + 23], m0_x[24*((e+1)%3) +: 24]}),
                .b     (~{m0_x[24*e + 23], m0_x[24*e +: 24]}),
                .carry (1'b1),
                .sum   (delta_x[25*e +: 25])
            );

            tiler_setup_adder #(
                .WIDTH (25)
            ) u_delta_y (
                .a     ({m0_y[24*((e+1)%3) + 23], m0_y[24*((e+1)%3) +: 24]}),
                .b     (~{m0_y[24*e + 23], m0_y[24*e +: 24]}),
                .carry (1'b1),
                .sum   (delta_y[25*e +: 25])
            );
        end
    endgenerate

    always_ff @(posedge clk)
        if (rst)
            m1_valid <= 1'b0;
        else if (advance[1])
            m1_valid <= m0_valid;

    always_ff @(posedge clk)
        if (advance[1]) begin
            m1_bin       <= m0_bin;
            m1_fresh     <= m0_fresh;
            m1_stale     <= m0_stale;
            m1_piece     <= m0_piece;
            m1_held_present <= m0_held_present;
            m1_held_index   <= m0_held_index;
            m1_slot      <= m0_slot;
            m1_record    <= m0_record;
            m1_dx        <= delta_x;
            m1_dy        <= delta_y;
            m1_low_x     <= m0_low_x;
            m1_low_y     <= m0_low_y;
            m1_largest_x <= largest(m0_x);
            m1_largest_y <= largest(m0_y);
        end

    // stages 0 to 2, cross products of the moved edges v0 v1, v1 v2 and
    // v2 v0, left in carry-save form
    generate
        for (genvar e = 0; e < 3; e++) begin : gen_cross
            tiler_setup_cross u_cross (
                .clk      (clk),
                .advance  (advance[4 + e]),
                .a_x      (moved_x[24*e +: 24]),
                .a_digits (moved_digits[36*e +: 36]),
                .b_x      (moved_x[24*((e+1)%3) +: 24]),
                .b_digits (moved_digits[36*((e+1)%3) +: 36]),
                .sum      (m2_cross_sum[50*e +: 50]),
                .carry    (m2_cross_carry[50*e +: 50])
            );
        end
    endgenerate

    // stage 2, clamp the box to the grid
    // The last tile (max - 1) >> 13 is below a tile t exactly when
    // max <= 2^13 t, which avoids a decrement before the comparisons.
    always_comb begin
        max_x = '0;
        max_y = '0;
        for (int v = 0; v < 3; v++) begin
            max_x = max_x | (m1_record[96*v +: 24] & {24{m1_largest_x[v]}});
            max_y = max_y | (m1_record[96*v + 24 +: 24] & {24{m1_largest_y[v]}});
        end
    end

    assign last_x      = 6'((max_x[18:0] - 19'd1) >> 13);
    assign last_y      = 6'((max_y[18:0] - 19'd1) >> 13);
    assign tile_x_high = $signed(max_x) <= $signed({5'd0, grid_width_minus1, 13'd0}) ? last_x : grid_width_minus1;
    assign tile_y_high = $signed(max_y) <= $signed({5'd0, grid_height_minus1, 13'd0}) ? last_y : grid_height_minus1;
    assign box_empty   = $signed(max_x) <= $signed({1'b0, m1_low_x, 13'd0}) || m1_low_x > {4'd0, grid_width_minus1}
                      || $signed(max_y) <= $signed({1'b0, m1_low_y, 13'd0}) || m1_low_y > {4'd0, grid_height_minus1};

    always_ff @(posedge clk)
        if (rst)
            m2_valid <= 1'b0;
        else if (advance[2])
            m2_valid <= m1_valid;

    always_ff @(posedge clk)
        if (advance[2]) begin
            m2_bin    <= m1_bin && !box_empty;
            m2_fresh  <= m1_fresh;
            m2_stale  <= m1_stale;
            m2_piece  <= m1_piece;
            m2_held_present <= m1_held_present;
            m2_held_index   <= m1_held_index;
            m2_slot   <= m1_slot;
            m2_record <= m1_record;
            m2_dx     <= m1_dx;
            m2_dy     <= m1_dy;
            m2_box    <= {tile_y_high, m1_low_y[5:0], tile_x_high, m1_low_x[5:0]};
        end

    // stage 3, resolve the edge values
    // Each edge value fits 48 bits, because the moved coordinates keep within
    // 24 bits.
    generate
        for (genvar e = 0; e < 3; e++) begin : gen_origin
            tiler_setup_adder #(
                .WIDTH (48)
            ) u_adder (
                .a     (m2_cross_sum[50*e +: 48]),
                .b     (m2_cross_carry[50*e +: 48]),
                .carry (1'b0),
                .sum   (edge_origin[48*e +: 48])
            );
        end
    endgenerate

    // stage 3, reduce the area to two words
    // The area is the sum of the three edge values, and each carry-save pair
    // adds to its edge value modulo 2^50.
    always_comb begin
        logic [99:0] first_low;
        logic [99:0] first_high;
        logic [99:0] second;
        first_low  = compress(m2_cross_sum[49:0], m2_cross_carry[49:0], m2_cross_sum[99:50]);
        first_high = compress(m2_cross_carry[99:50], m2_cross_sum[149:100], m2_cross_carry[149:100]);
        second     = compress(first_low[49:0], first_low[99:50], first_high[49:0]);
        {area_carry, area_sum} = compress(second[49:0], second[99:50], first_high[99:50]);
    end

    // stage 3, start the area's sign and zero test
    // The sign needs the carry into bit 49, taken over seven-bit groups here
    // and across the groups in stage 4. Two words add to zero exactly when
    // their XOR equals their OR shifted up by one.
    assign area_generate  = area_sum & area_carry;
    assign area_propagate = area_sum | area_carry;
    assign area_match     = ~(area_sum ^ area_carry ^ {area_propagate[48:0], 1'b0});

    always_ff @(posedge clk)
        if (rst)
            m3_valid <= 1'b0;
        else if (advance[3])
            m3_valid <= m2_valid;

    always_ff @(posedge clk)
        if (advance[3]) begin
            m3_bin      <= m2_bin;
            m3_fresh    <= m2_fresh;
            m3_stale    <= m2_stale;
            m3_piece    <= m2_piece;
            m3_held_present <= m2_held_present;
            m3_held_index   <= m2_held_index;
            m3_slot     <= m2_slot;
            m3_record   <= m2_record;
            m3_dx       <= m2_dx;
            m3_dy       <= m2_dy;
            m3_box      <= m2_box;
            m3_origin   <= edge_origin;
            m3_area_top <= area_sum[49] ^ area_carry[49];
            for (int k = 0; k < AREA_GROUPS; k++)
                m3_area_generate[k] <= carry_out(area_generate[7*k +: 7], area_propagate[7*k + 1 +: 6]);
            for (int k = 1; k < AREA_GROUPS; k++)
                m3_area_propagate[k] <= &area_propagate[7*k +: 7];
            for (int k = 0; k < FLAT_PARTS; k++)
                m3_flat_parts[k] <= &area_match[5*k +: 5];
        end

    // stage 4, finish the area and cull on it
    assign area_negative = m3_area_top ^ carry_out(m3_area_generate, m3_area_propagate);
    assign area_flat     = &m3_flat_parts;
    assign area_front    = area_negative == cull[2];
    assign area_culled   = area_flat || (area_front ? cull[1] : cull[0]);
    assign out_bin       = m3_bin && !area_culled;

    // stage 4, reverse the edges of a negative triangle
    // Exchanging v1 and v2 turns the edges into v2 v0, v1 v2 and v0 v1 run
    // backwards, which negates dX, dY and E.
    generate
        for (genvar e = 0; e < 3; e++) begin : gen_negate
            tiler_setup_adder #(
                .WIDTH (25)
            ) u_negate_dx (
                .a     (~m3_dx[25*e +: 25]),
                .b     (25'd0),
                .carry (1'b1),
                .sum   (negated_dx[25*e +: 25])
            );

            tiler_setup_adder #(
                .WIDTH (25)
            ) u_negate_dy (
                .a     (~m3_dy[25*e +: 25]),
                .b     (25'd0),
                .carry (1'b1),
                .sum   (negated_dy[25*e +: 25])
            );

            tiler_setup_adder #(
                .WIDTH (48)
            ) u_negate_origin (
                .a     (~m3_origin[48*e +: 48]),
                .b     (48'd0),
                .carry (1'b1),
                .sum   (negated_origin[48*e +: 48])
            );
        end
    endgenerate

    always_comb
        for (int e = 0; e < 3; e++)
            if (area_negative) begin
                out_dx[25*e +: 25]     = negated_dx[25*(2-e) +: 25];
                out_dy[25*e +: 25]     = negated_dy[25*(2-e) +: 25];
                out_origin[48*e +: 48] = negated_origin[48*(2-e) +: 48];
            end else begin
                out_dx[25*e +: 25]     = m3_dx[25*e +: 25];
                out_dy[25*e +: 25]     = m3_dy[25*e +: 25];
                out_origin[48*e +: 48] = m3_origin[48*e +: 48];
            end

    // The stall is registered a cycle ahead, in copies that each enable one
    // group of stages, so that triangle_ready reaches none of them. A triangle
    // that the writer does not take as it leaves stage 3 waits in the spare
    // registers, and the stages stall while both hold one.
    assign spare_valid_next = (spare_valid || m3_valid) && !triangle_ready;
    assign m3_valid_next    = advance[3] ? m2_valid : m3_valid;
    assign advance_next     = !(spare_valid_next && m3_valid_next);

    for (genvar copy = 0; copy < ADVANCE_COPIES; copy++) begin : gen_advance
        (* keep *)
        always_ff @(posedge clk)
            if (rst)
                advance[copy] <= 1'b1;
            else
                advance[copy] <= advance_next;
    end

    always_ff @(posedge clk)
        if (rst)
            spare_valid <= 1'b0;
        else
            spare_valid <= spare_valid_next;

    // Register the slots, fresh, stale and piece bits that the writer looks up in
    // the same cycle, from the next spare and stage 3 values, so that its
    // lookup starts at a flip-flop. They hold the spare's triangle while it
    // waits.
    always_ff @(posedge clk)
        if (spare_valid_next) begin
            if (!spare_valid) begin
                triangle_fresh <= m3_fresh;
                triangle_stale <= m3_stale;
                triangle_piece <= m3_piece;
                triangle_held_present <= m3_held_present;
                triangle_held_index   <= m3_held_index;
                triangle_slot  <= m3_slot;
            end
        end else if (advance[3]) begin
            triangle_fresh <= m2_fresh;
            triangle_stale <= m2_stale;
            triangle_piece <= m2_piece;
            triangle_held_present <= m2_held_present;
            triangle_held_index   <= m2_held_index;
            triangle_slot  <= m2_slot;
        end else begin
            triangle_fresh <= m3_fresh;
            triangle_stale <= m3_stale;
            triangle_piece <= m3_piece;
            triangle_held_present <= m3_held_present;
            triangle_held_index   <= m3_held_index;
            triangle_slot  <= m3_slot;
        end

    // fill the spare while it is free
    always_ff @(posedge clk)
        if (!spare_valid) begin
            spare_bin    <= out_bin;
            spare_record <= m3_record;
            spare_box    <= m3_box;
            spare_dx     <= out_dx;
            spare_dy     <= out_dy;
            spare_origin <= out_origin;
        end

    // offer the spare first
    assign triangle_valid   = spare_valid || m3_valid;
    assign triangle_bin     = spare_valid ? spare_bin : out_bin;
    assign triangle_record  = spare_valid ? spare_record : m3_record;
    assign triangle_box     = spare_valid ? spare_box : m3_box;
    assign triangle_edge_dx = spare_valid ? spare_dx : out_dx;
    assign triangle_edge_dy = spare_valid ? spare_dy : out_dy;
    assign origin_out       = spare_valid ? spare_origin : out_origin;

    // widen the edge values to the interface
    always_comb
        for (int e = 0; e < 3; e++)
            triangle_edge_origin[52*e +: 52] = {{4{origin_out[48*e + 47]}}, origin_out[48*e +: 48]};

    // nothing ahead of the head packet
    assign idle = !(m0_valid || m1_valid || m2_valid || m3_valid || spare_valid);
endmodule
