// Tile list bank

module tiler_listbank #(
    parameter int BANK        = 0,
    parameter int LANES       = 4,
    parameter int GROUP_WIDTH = 2,
    parameter int TILE_BITS   = 10
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         append_valid,
    output logic         append_ready,
    input  logic [TILE_BITS-1:0] append_tile,
    input  logic [31:0]  append_pointer,

    output logic         tail_request,
    input  logic         tail_ready,
    output logic         tail_write,
    output logic [TILE_BITS-1:0] tail_tile,
    output logic [32:0]  tail_entry,
    input  logic         tail_response,
    input  logic [32:0]  tail_read_entry,

    output logic         write_valid,
    output logic         write_rising,
    output logic         write_notice,
    input  logic         write_ready,
    output logic [39:0]  write_address,
    output logic [255:0] write_data,
    output logic [31:0]  write_strobe,

    input  logic [31:0]  list_base,
    input  logic [13:0]  list_links,
    input  logic         pass_start,
    input  logic         pass_wake,
    input  logic         flush_all,
    output logic         idle,
    output logic         link_overflow,
    output logic [13:0]  links_used,

    input  logic         sweep,
    output logic         ready,

    input  logic         data_bist_enable,
    input  logic [10:0]  data_bist_address,
    input  logic         data_bist_write,
    input  logic         data_bist_read,
    input  logic         data_bist_data,
    input  logic [1:0]   data_bist_halves,
    input  logic         data_bist_expect,
    input  logic         data_bist_upper,
    input  logic         data_bist_clear,
    output logic         data_bist_fail,

    input  logic         tag_bist_enable,
    input  logic [10:0]  tag_bist_address,
    input  logic         tag_bist_write,
    input  logic         tag_bist_read,
    input  logic         tag_bist_data,
    input  logic         tag_bist_expect,
    input  logic         tag_bist_clear,
    output logic         tag_bist_fail,

    output logic         clock_enable
);
    localparam int LANE_BITS    = $clog2(LANES);
    localparam int COLUMN_BITS  = $clog2(GROUP_WIDTH);
    localparam int ROW_BITS     = LANE_BITS - COLUMN_BITS;
    localparam int GX_BITS      = 6 - COLUMN_BITS;
    localparam int LINK_BITS    = 16 - LANE_BITS;
    localparam int LINK_BASE    = 4096 / LANES;

    localparam logic [LANE_BITS-1:0] BANK_BITS = LANE_BITS'(BANK);

    // Tile t is {ty, tx}, from the bank tile {gy, gx} and the bank's place
    // in the group
    function automatic logic [11:0] tile_number(input logic [TILE_BITS-1:0] tile);
        return (12'(tile[TILE_BITS-1:GX_BITS]) << (6 + ROW_BITS)) | (12'(BANK / GROUP_WIDTH) << 6)
             | (12'(tile[GX_BITS-1:0]) << COLUMN_BITS) | 12'(BANK % GROUP_WIDTH);
    endfunction

    // fold (tx / 2 + 3 (ty / 2)) mod 7
    function automatic logic [2:0] head_offset(input logic [TILE_BITS-1:0] tile);
        logic [4:0] pair_x;
        logic [4:0] pair_y;
        logic [6:0] sum;
        logic [3:0] fold;
        logic [3:0] reduced;
        pair_x  = 5'(tile_number(tile) >> 1);
        pair_y  = 5'(tile_number(tile) >> 7);
        sum     = 7'(pair_x) + 7'(pair_y) + 7'({pair_y, 1'b0});
        fold    = 4'(sum[2:0]) + 4'(sum[5:3]) + 4'(sum[6]);
        reduced = 4'(fold[2:0]) + 4'(fold[3]);
        return reduced >= 4'd7 ? 3'(reduced - 4'd7) : reduced[2:0];
    endfunction

    // input queue
    logic [TILE_BITS-1:0] queue_tile [8];
    logic [31:0] queue_pointer [8];
    logic [3:0]  queue_tail;
    logic [3:0]  queue_head;
    logic [3:0]  queue_issue;
    logic [4:0]  issue_index;

    // tag pipeline
    logic        issue;
    logic        inject;
    logic        tag_read_enable;
    logic [4:0]  tag_read_address;
    logic [45:0] tag_read_data;
    logic        replay;
    logic        replay_all;
    logic        replay_walk;
    logic        delay1_reissue;
    logic        delay2_reissue;
    logic        update_reissue;
    logic        walk;
    logic        walk_wait;
    logic        reissue;
    logic [2:0]  issue_slot;
    logic        delay1_valid;
    logic        delay1_evict;
    logic [2:0]  delay1_slot;
    logic [4:0]  delay1_index;
    logic        delay2_valid;
    logic        delay2_evict;
    logic [2:0]  delay2_slot;
    logic [4:0]  delay2_index;
    logic        delay2_started;
    logic [TILE_BITS-1:0] delay2_tile;
    logic [9:0]  delay2_tag_tile;
    logic [34:0] delay2_install;
    logic        update_valid;
    logic        update_evict;
    logic [2:0]  update_slot;
    logic [4:0]  update_index;

    // tag and data writes
    logic        tag_write_valid;
    logic [4:0]  tag_write_index;
    logic [4:0]  tag_write_index_next;
    logic        update_match;
    logic [45:0] tag_write_entry;
    logic [1:0]  history_valid;
    logic [4:0]  history_index [2];
    logic [45:0] history_entry [2];
    logic        early_forward;
    logic [45:0] early_forward_entry;
    logic        update_forward;
    logic [45:0] update_forward_entry;
    logic        data_write_valid;
    logic [6:0]  data_write_address;
    logic        data_write_upper;
    logic [31:0] data_write_pointer;

    // entry under append
    logic        update_active;
    logic [TILE_BITS-1:0] update_tile;
    logic [31:0] update_pointer;
    logic [45:0] entry;
    logic        entry_valid;
    logic [TILE_BITS-1:0] entry_tile;
    logic [9:0]  entry_tag_tile;
    logic [2:0]  entry_fill;
    logic [2:0]  entry_open;
    logic [15:0] entry_block;
    logic [12:0] entry_count;
    logic [12:0] count_next;
    logic        hit;
    logic        started;
    logic        at_head;
    logic        conflict;
    logic        miss_room;
    logic        full;
    logic        dropped;
    logic        victim_words;
    logic        hazard;
    logic        operation;
    logic        appending;
    logic        need_flush;
    logic        blocked;
    logic        retire;
    logic        miss_start;
    logic        evict;
    logic        evict_done;
    logic        link_available;
    logic        link_taken;
    logic        link_refused;
    logic [13:0] links_current;
    logic        push;
    logic [45:0] updated_entry;

    // misses in flight
    logic [3:0]  queue_miss;
    logic [3:0]  queue_return;
    logic [3:0]  queue_request;
    logic [3:0]  queue_granted;
    logic [3:0]  queue_response;
    logic [7:0]  slot_started;
    logic        miss_busy;
    logic        miss_record;
    logic        miss_advance;
    logic        request_free;
    logic        request_writeback;
    logic        request_queued;
    logic        request_last;
    logic        request_miss;
    logic [1:0]  request_record;
    logic [3:0]  record_pending;
    logic [3:0]  record_installed;
    logic [3:0]  record_victim;
    logic [4:0]  record_index [4];
    logic [TILE_BITS-1:0] record_tile [4];
    logic [31:0] record_entry [4];
    logic [34:0] record_install [4];

    // flush descriptors
    logic [1:0]  flush_valid;
    logic [TILE_BITS-1:0] flush_tile [2];
    logic [15:0] flush_block [2];
    logic [2:0]  flush_first [2];
    logic [2:0]  flush_last [2];
    logic [31:0] flush_word6 [2];
    logic        flush_link [2];
    logic [13:0] flush_link_index [2];
    logic [1:0]  flush_first_row [2];
    logic [1:0]  flush_last_row [2];
    logic [1:0]  flush_has_rows;

    // row reader
    logic        read_started;
    logic [1:0]  read_row;
    logic        slot_free;
    logic        start;
    logic        present;
    logic [1:0]  present_row;
    logic        present_last;
    logic        pop;
    logic [2:0]  head_low;
    logic [63:0] data_read_data;
    logic [2:0]  arrive_valid;
    logic [1:0]  arrive_row [3];
    logic        arrive_last [3];
    logic        arrive_slot [3];

    // beat slots
    logic        fill_slot;
    logic        drain_slot;
    logic        drain_slot_next;
    logic        beat_accept;
    logic [1:0]  slot_busy;
    logic [1:0]  slot_done;
    logic [1:0]  slot_done_next;
    logic        landing_last;
    logic [31:0] base;
    logic [13:0] base_low;
    logic [18:0] base_high_next;
    logic [34:0] slot_address [2];
    logic [2:0]  slot_first [2];
    logic [2:0]  slot_last [2];
    logic        slot_link [2];
    logic [2:0]  slot_marker [2];
    logic [31:0] slot_word [2][8];
    logic [7:0]  write_strobe_words;

    // pass end and sweep
    logic        flushing;
    logic        flush_finished;
    logic        flush_wait;
    logic [4:0]  flush_index;
    logic        sweeping;
    logic [4:0]  sweep_index;

    // clock request
    logic        macro_access;
    logic [2:0]  macro_history;
    logic        clock_hold;

    // accept appends
    assign append_ready = !((queue_tail[3] != queue_head[3]) && (queue_tail[2:0] == queue_head[2:0]));

    always_ff @(posedge clk)
        if (rst)
            queue_tail <= '0;
        else if (append_valid && append_ready)
            queue_tail <= queue_tail + 4'd1;

    always_ff @(posedge clk)
        if (append_valid && append_ready) begin
            queue_tile[queue_tail[2:0]]    <= append_tile;
            queue_pointer[queue_tail[2:0]] <= append_pointer;
        end

    // Issue tag reads ahead of the entry updates. The walk issues the
    // appends that have not missed, in queue order. A missed append is
    // issued again ahead of the walk once its tail entry has arrived and
    // its requests have all been granted, in queue order too. An append
    // that cannot complete when its tag arrives makes every younger read
    // stale. A missed append that fails rewinds both pointers. An append
    // of the walk that fails rewinds the walk alone, since the missed
    // appends in flight are older, and the walk then waits for a retire or
    // a free flush descriptor.
    assign reissue    = queue_return != queue_granted && record_installed[queue_return[1:0]];
    assign walk       = queue_issue != queue_tail && !walk_wait && !reissue;
    assign issue      = (reissue && !replay_all || walk && !replay) && !flushing;
    assign inject     = flushing && !flush_wait && !miss_busy;
    assign issue_slot = reissue ? queue_return[2:0] : queue_issue[2:0];

    assign issue_index = {queue_tile[issue_slot][GX_BITS+2:GX_BITS], queue_tile[issue_slot][1:0]};

    assign tag_read_enable  = issue || inject;
    assign tag_read_address = flushing ? flush_index : issue_index;

    always_ff @(posedge clk)
        if (rst)
            queue_issue <= '0;
        else if (replay)
            queue_issue <= queue_miss;
        else if (issue && !reissue)
            queue_issue <= queue_issue + 4'd1;

    always_ff @(posedge clk)
        if (rst)
            queue_return <= '0;
        else if (replay_all)
            queue_return <= queue_head;
        else if (issue && reissue || miss_advance)
            queue_return <= queue_return + 4'd1;

    always_ff @(posedge clk)
        if (rst)
            walk_wait <= 1'b0;
        else if (retire || pop || queue_head == queue_miss)
            walk_wait <= 1'b0;
        else if (operation && !started && !retire && !miss_start)
            walk_wait <= 1'b1;

    always_ff @(posedge clk)
        if (rst)
            queue_head <= '0;
        else if (retire)
            queue_head <= queue_head + 4'd1;

    // follow the tag read
    assign replay = replay_all || replay_walk;

    always_ff @(posedge clk)
        if (rst) begin
            delay1_valid <= 1'b0;
            delay2_valid <= 1'b0;
            update_valid <= 1'b0;
            replay_all   <= 1'b0;
            replay_walk  <= 1'b0;
        end else begin
            delay1_valid <= tag_read_enable;
            delay2_valid <= delay1_valid && !(replay_all || replay_walk && !delay1_reissue);
            update_valid <= delay2_valid && !(replay_all || replay_walk && !delay2_reissue);
            replay_all   <= operation && started && !retire;
            replay_walk  <= operation && !started && !retire && !miss_start;
        end

    always_ff @(posedge clk) begin
        delay1_evict   <= inject;
        delay1_reissue <= reissue;
        delay2_reissue <= delay1_reissue;
        update_reissue <= delay2_reissue;
        delay1_slot  <= issue_slot;
        delay1_index <= tag_read_address;
        delay2_evict <= delay1_evict;
        delay2_slot  <= delay1_slot;
        delay2_index <= delay1_index;
        update_evict <= delay2_evict;
        update_slot  <= delay2_slot;
        update_index <= delay2_index;
    end

    assign update_active  = update_valid && !(replay_all || replay_walk && !update_reissue);
    assign update_tile    = queue_tile[update_slot];
    assign update_pointer = queue_pointer[update_slot];

    // Take the youngest tag write that the read missed. All but the last
    // one are known a cycle early, so they are picked before the tag lands.
    // The last one's index is also compared a cycle early, and only its
    // valid, which comes from the append decision, is left to the update stage.
    // A missed append comes back with the tail entry that its miss fetched,
    // since the tag still holds the victim until the append retires.
    assign delay2_started = slot_started[delay2_slot];
    assign delay2_tile    = queue_tile[delay2_slot];
    assign delay2_install = record_install[delay2_slot[1:0]];

    always_comb begin
        early_forward       = 1'b0;
        early_forward_entry = tag_write_entry;
        for (int age = 1; age >= 0; age--)
            if (history_valid[age] && history_index[age] == delay2_index) begin
                early_forward       = 1'b1;
                early_forward_entry = history_entry[age];
            end
        if (tag_write_valid && tag_write_index == delay2_index) begin
            early_forward       = 1'b1;
            early_forward_entry = tag_write_entry;
        end
        if (delay2_started) begin
            early_forward       = 1'b1;
            early_forward_entry = {delay2_install, delay2_tag_tile, 1'b1};
        end
    end

    always_ff @(posedge clk) begin
        update_forward       <= early_forward;
        update_forward_entry <= early_forward_entry;
        update_match         <= tag_write_index_next == delay2_index && !delay2_started;
    end

    always_comb begin
        if (tag_write_valid && update_match)
            entry = tag_write_entry;
        else if (update_forward)
            entry = update_forward_entry;
        else
            entry = tag_read_data;
    end

    assign entry_valid = entry[0];
    assign entry_fill  = entry[13:11];
    assign entry_open  = entry[16:14];
    assign entry_block = entry[32:17];
    assign entry_count = entry[45:33];

    // The tag keeps ten tile bits. An eleven-bit tile leaves out gx[0],
    // which is bit 0 of its entry index.
    if (TILE_BITS > 10) begin : gen_short_tag
        assign entry_tile      = {entry[10:1], update_index[0]};
        assign entry_tag_tile  = entry_tile[10:1];
        assign delay2_tag_tile = delay2_tile[10:1];
    end else begin : gen_tag
        assign entry_tile      = entry[TILE_BITS:1];
        assign entry_tag_tile  = 10'(entry_tile);
        assign delay2_tag_tile = 10'(delay2_tile);
    end

    assign hit          = entry_valid && entry_tile == update_tile;
    assign full         = entry_fill == 3'd6;
    assign dropped      = entry_fill == 3'd7;
    assign victim_words = entry_valid && entry_fill != entry_open;
    assign count_next   = entry_count == 13'h1fff ? entry_count : entry_count + 13'd1;

    // An append must not write a data row that a pending flush still has to
    // read. The reader presents the head's rows on consecutive cycles, so a
    // row it presents now or next cycle is read before this write lands.
    assign head_low = present ? 3'(present_row) + 3'd2 : 3'(flush_first_row[0]);

    assign hazard = (flush_valid[0] && flush_has_rows[0] && {flush_tile[0][GX_BITS+2:GX_BITS], flush_tile[0][1:0]} == update_index
                     && 3'(entry_fill[2:1]) >= head_low && entry_fill[2:1] <= flush_last_row[0])
                 || (flush_valid[1] && flush_has_rows[1] && {flush_tile[1][GX_BITS+2:GX_BITS], flush_tile[1][1:0]} == update_index
                     && entry_fill[2:1] >= flush_first_row[1] && entry_fill[2:1] <= flush_last_row[1]);

    // Decide the append. Appends retire in queue order, so only the oldest
    // one retires. A younger append that misses starts its own miss behind
    // the older ones, unless its entry is the victim of one of them or four
    // are in flight, and any other append waits for the older ones.
    assign started    = slot_started[update_slot];
    assign at_head    = update_slot == queue_head[2:0];
    assign conflict   = |(record_pending & {record_index[3] == update_index, record_index[2] == update_index,
                                            record_index[1] == update_index, record_index[0] == update_index});
    assign miss_room  = queue_miss - queue_head < 4'd4;

    assign operation  = update_active && !update_evict;
    assign appending  = !update_evict && hit;
    assign need_flush = hit ? full : victim_words;
    assign blocked    = (need_flush && flush_valid[1]) || (hit && entry_fill < 3'd6 && hazard);
    assign retire     = operation && hit && at_head && !blocked;
    assign miss_start = operation && !hit && !started && !conflict && miss_room && !blocked;

    assign evict      = update_active && update_evict;
    assign evict_done = evict && !(victim_words && flush_valid[1]);

    assign push = (retire && full) || ((miss_start || evict_done) && victim_words);

    // Count a link one cycle after it is taken, so that the late fill
    // decision only sets a flag. The next fill adds the flag back in. A
    // refused link reaches the overflow flag a cycle late in the same way,
    // and the tag write that follows the refusal runs the clock for it.
    assign links_current  = links_used + 14'(link_taken);
    assign link_available = links_current < list_links;

    always_ff @(posedge clk)
        if (rst || pass_start) begin
            links_used    <= '0;
            link_taken    <= 1'b0;
            link_refused  <= 1'b0;
            link_overflow <= 1'b0;
        end else begin
            links_used    <= links_current;
            link_taken    <= retire && full && link_available;
            link_refused  <= retire && full && !link_available;
            link_overflow <= link_overflow || link_refused;
        end

    // build the new tag
    always_comb begin
        if (evict)
            updated_entry = '0;
        else if (dropped)
            updated_entry = entry;
        else if (full && link_available)
            updated_entry = {count_next, LINK_BITS'(links_current) + LINK_BITS'(LINK_BASE), BANK_BITS, 3'd0, 3'd0, entry_tag_tile, 1'b1};
        else if (full)
            updated_entry = {count_next, entry_block, 3'd7, 3'd7, entry_tag_tile, 1'b1};
        else
            updated_entry = {count_next, entry_block, entry_open, entry_fill + 3'd1, entry_tag_tile, 1'b1};
    end

    // Write the tag. A missed tile's entry goes in when its append retires,
    // and a dropped append writes its entry back unchanged for that reason.
    always_ff @(posedge clk)
        if (rst)
            tag_write_valid <= 1'b0;
        else
            tag_write_valid <= sweeping || retire || (evict_done && entry_valid);

    assign tag_write_index_next = sweeping ? sweep_index : update_index;

    always_ff @(posedge clk)
        if (sweeping)
            tag_write_entry <= '0;
        else
            tag_write_entry <= updated_entry;

    always_ff @(posedge clk)
        tag_write_index <= tag_write_index_next;

    always_ff @(posedge clk)
        if (rst)
            history_valid <= '0;
        else
            history_valid <= {history_valid[0], tag_write_valid};

    always_ff @(posedge clk) begin
        history_index[0] <= tag_write_index;
        history_entry[0] <= tag_write_entry;
        history_index[1] <= history_index[0];
        history_entry[1] <= history_entry[0];
    end

    // Write the pointer into its data word. The seventh pointer of a block
    // goes straight into the flush beat, so row 3 of an entry is never used.
    always_ff @(posedge clk)
        if (rst)
            data_write_valid <= 1'b0;
        else
            data_write_valid <= retire && entry_fill < 3'd6;

    always_ff @(posedge clk) begin
        data_write_address <= {update_index, entry_fill[2:1]};
        data_write_upper   <= entry_fill[0];
        data_write_pointer <= update_pointer;
    end

    tiler_sram_rf32x46 u_tag (
        .clk           (clk),
        .rst           (rst),
        .read_enable   (tag_read_enable),
        .read_address  (tag_read_address),
        .read_data     (tag_read_data),
        .write_enable  (tag_write_valid),
        .write_address (tag_write_index),
        .write_data    (tag_write_entry),
        .bist_enable   (tag_bist_enable),
        .bist_address  (tag_bist_address),
        .bist_write    (tag_bist_write),
        .bist_read     (tag_bist_read),
        .bist_data     (tag_bist_data),
        .bist_expect   (tag_bist_expect),
        .bist_clear    (tag_bist_clear),
        .bist_fail     (tag_bist_fail)
    );

    tiler_sram_rf128x64 u_data (
        .clk           (clk),
        .rst           (rst),
        .read_enable   (present),
        .read_address  ({flush_tile[0][GX_BITS+2:GX_BITS], flush_tile[0][1:0], present_row}),
        .read_data     (data_read_data),
        .write_enable  (data_write_valid),
        .write_address (data_write_address),
        .write_data    ({data_write_pointer, data_write_pointer}),
        .write_mask    ({{32{data_write_upper}}, {32{!data_write_upper}}}),
        .bist_enable   (data_bist_enable),
        .bist_address  (data_bist_address),
        .bist_write    (data_bist_write),
        .bist_read     (data_bist_read),
        .bist_data     (data_bist_data),
        .bist_halves   (data_bist_halves),
        .bist_expect   (data_bist_expect),
        .bist_upper    (data_bist_upper),
        .bist_clear    (data_bist_clear),
        .bist_fail     (data_bist_fail)
    );

    // track misses in flight
    assign miss_advance = retire && !started;

    always_ff @(posedge clk)
        if (rst) begin
            queue_miss     <= '0;
            queue_request  <= '0;
            queue_granted  <= '0;
            queue_response <= '0;
            slot_started   <= '0;
            record_pending <= '0;
        end else begin
            if (miss_start || miss_advance)
                queue_miss <= queue_miss + 4'd1;
            if (request_free && !request_writeback && (request_queued || miss_start) || miss_advance)
                queue_request <= queue_request + 4'd1;
            if (tail_request && tail_ready && request_miss && request_last || miss_advance)
                queue_granted <= queue_granted + 4'd1;
            if (tail_response || miss_advance)
                queue_response <= queue_response + 4'd1;
            if (miss_start) begin
                slot_started[update_slot]        <= 1'b1;
                record_pending[update_slot[1:0]] <= 1'b1;
            end
            if (retire) begin
                slot_started[update_slot]        <= 1'b0;
                record_pending[update_slot[1:0]] <= 1'b0;
            end
        end

    // Fill the next free record from every append that could start a miss,
    // which keeps the late miss decision off the enables. A fresh tile opens
    // with its head block unless the tail entry says otherwise.
    assign miss_record = update_active && !update_evict && !started && miss_room;

    for (genvar record = 0; record < 4; record++) begin : gen_record
        logic claim;
        logic install;

        assign claim   = miss_record && update_slot[1:0] == 2'(record);
        assign install = tail_response && tail_read_entry[32] && queue_response[1:0] == 2'(record);

        always_ff @(posedge clk)
            if (claim) begin
                record_victim[record] <= entry_valid;
                record_index[record]  <= update_index;
                record_tile[record]   <= entry_tile;
                record_entry[record]  <= {entry_count, entry_fill, entry_block};
            end

        always_ff @(posedge clk)
            if (claim)
                record_install[record] <= {13'd0, 4'd0, tile_number(update_tile), 3'd0, head_offset(update_tile)};
            else if (install)
                record_install[record] <= {tail_read_entry[31:19], tail_read_entry[15:0],
                                           tail_read_entry[18:16], tail_read_entry[18:16]};
    end

    always_ff @(posedge clk)
        if (rst)
            record_installed <= '0;
        else begin
            if (miss_record)
                record_installed[update_slot[1:0]] <= 1'b0;
            if (tail_response)
                record_installed[queue_response[1:0]] <= 1'b1;
        end

    // Request tail entries in queue order, each read followed by the write
    // back of its victim. An evicted entry at the pass end is written back
    // alone, with no miss in flight.
    assign request_free      = !tail_request || tail_ready;
    assign request_writeback = tail_request && !tail_write && request_miss && record_victim[request_record];
    assign request_queued    = queue_request != queue_miss;

    always_ff @(posedge clk)
        if (rst)
            tail_request <= 1'b0;
        else if (request_free)
            tail_request <= request_writeback || request_queued || miss_start || (evict_done && entry_valid);

    always_ff @(posedge clk)
        if (request_free) begin
            if (request_writeback) begin
                tail_write   <= 1'b1;
                tail_tile    <= record_tile[request_record];
                tail_entry   <= {1'b1, record_entry[request_record]};
                request_last <= 1'b1;
            end else if (request_queued) begin
                tail_write     <= 1'b0;
                tail_tile      <= queue_tile[queue_request[2:0]];
                request_last   <= !record_victim[queue_request[1:0]];
                request_miss   <= 1'b1;
                request_record <= queue_request[1:0];
            end else begin
                tail_write     <= update_evict;
                tail_tile      <= update_evict ? entry_tile : update_tile;
                tail_entry     <= {1'b1, entry_count, entry_fill, entry_block};
                request_last   <= update_evict || !entry_valid;
                request_miss   <= !update_evict;
                request_record <= update_slot[1:0];
            end
        end

    assign miss_busy = tail_request || queue_head != queue_miss;

    // queue flush descriptors
    always_ff @(posedge clk)
        if (rst)
            flush_valid <= '0;
        else if (pop)
            flush_valid <= {push && flush_valid[1], push || flush_valid[1]};
        else if (push)
            flush_valid <= {flush_valid[0], 1'b1};

    for (genvar position = 0; position < 2; position++) begin : gen_flush
        logic shift;
        logic load;

        // Load the free position every cycle, whether or not a descriptor
        // is pushed, which keeps the late push decision off the enables.
        assign shift = pop && position == 0;
        assign load  = (pop ? flush_valid[1] : flush_valid[0]) == (position == 1) && (pop || !flush_valid[1]);

        always_ff @(posedge clk)
            if (load) begin
                flush_tile[position]       <= entry_tile;
                flush_block[position]      <= entry_block;
                flush_first[position]      <= entry_open;
                flush_last[position]       <= appending ? entry_fill : entry_fill - 3'd1;
                flush_word6[position]      <= update_pointer;
                flush_link[position]       <= appending && link_available;
                flush_link_index[position] <= links_current;
            end else if (shift) begin
                flush_tile[position]       <= flush_tile[1];
                flush_block[position]      <= flush_block[1];
                flush_first[position]      <= flush_first[1];
                flush_last[position]       <= flush_last[1];
                flush_word6[position]      <= flush_word6[1];
                flush_link[position]       <= flush_link[1];
                flush_link_index[position] <= flush_link_index[1];
            end

        // find the rows to read
        assign flush_first_row[position] = flush_first[position][2:1];
        assign flush_last_row[position]  = flush_last[position] == 3'd6 ? 2'd2 : flush_last[position][2:1];
        assign flush_has_rows[position]  = flush_first[position] != 3'd6;
    end

    // read the head's rows
    assign slot_free    = !slot_busy[fill_slot];
    assign start        = flush_valid[0] && !read_started && slot_free;
    assign present      = flush_valid[0] && flush_has_rows[0] && (read_started || slot_free);
    assign present_row  = read_started ? read_row : flush_first_row[0];
    assign present_last = present_row == flush_last_row[0];
    assign pop          = (start && !flush_has_rows[0]) || (present && present_last);

    always_ff @(posedge clk)
        if (rst)
            read_started <= 1'b0;
        else
            read_started <= present && !present_last;

    always_ff @(posedge clk)
        read_row <= present_row + 2'd1;

    always_ff @(posedge clk)
        if (rst)
            fill_slot <= 1'b0;
        else if (pop)
            fill_slot <= !fill_slot;

    // follow reads to the array
    always_ff @(posedge clk)
        if (rst)
            arrive_valid <= '0;
        else
            arrive_valid <= {arrive_valid[1:0], present};

    always_ff @(posedge clk) begin
        arrive_row[0]  <= present_row;
        arrive_last[0] <= present_last;
        arrive_slot[0] <= fill_slot;
        for (int stage = 1; stage < 3; stage++) begin
            arrive_row[stage]  <= arrive_row[stage-1];
            arrive_last[stage] <= arrive_last[stage-1];
            arrive_slot[stage] <= arrive_slot[stage-1];
        end
    end

    // Copy the list base into the bank, so that the address adder starts at
    // a local register. LIST_BASE is written only outside a pass and
    // pass_start runs the bank clock, so the copy is current before the
    // first flush of a pass.
    // The high part plus one is copied too. Computed after the copy, area
    // mapping folds the carry select into a ripple through the high bits.
    always_ff @(posedge clk) begin
        base           <= list_base;
        base_high_next <= list_base[31:13] + 19'd1;
    end

    // Add the block to the list base in two parts, so that only a short
    // carry chain sits behind the head descriptor.
    assign base_low = 14'(base[12:0]) + 14'(flush_block[0][15:3]);

    // fill slots in turn
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
        logic claim;
        logic land;
        logic drain;
        logic done_next;

        assign claim = start && fill_slot == slot;
        assign land  = arrive_valid[2] && arrive_slot[2] == slot;
        assign drain = beat_accept && drain_slot == slot;

        always_comb
            if (claim)
                done_next = !flush_has_rows[0];
            else if (drain)
                done_next = 1'b0;
            else if (land && arrive_last[2])
                done_next = 1'b1;
            else
                done_next = slot_done[slot];

        assign slot_done_next[slot] = done_next;

        always_ff @(posedge clk)
            if (rst) begin
                slot_busy[slot] <= 1'b0;
                slot_done[slot] <= 1'b0;
            end else begin
                if (claim)
                    slot_busy[slot] <= 1'b1;
                else if (drain)
                    slot_busy[slot] <= 1'b0;
                slot_done[slot] <= done_next;
            end

        always_ff @(posedge clk)
            if (claim) begin
                slot_address[slot] <= {base_low[13] ? base_high_next : base[31:13], base_low[12:0], flush_block[0][2:0]};
                slot_first[slot]   <= flush_first[0];
                slot_last[slot]    <= flush_last[0];
                slot_link[slot]    <= flush_link[0];
                slot_marker[slot]  <= flush_block[0][15:12] == 4'd0 ? head_offset(flush_tile[0]) : 3'd0;
                slot_word[slot][6] <= flush_word6[0];
                slot_word[slot][7] <= {16'd0, LINK_BITS'(flush_link_index[0]) + LINK_BITS'(LINK_BASE), BANK_BITS};
            end

        // land rows, marking below o(t)
        for (genvar word = 0; word < 6; word++) begin : gen_word
            always_ff @(posedge clk)
                if (land && arrive_row[2] == 2'(word / 2))
                    slot_word[slot][word] <= 3'(word) < slot_marker[slot] ? 32'hffff_ffff
                                                                          : data_read_data[32*(word % 2) +: 32];
        end
    end

    // Drain slots in turn. write_valid is a register that follows the done
    // flag of the slot that drains next, so that the write master's arbiter
    // starts from a flip-flop.
    assign beat_accept     = write_valid && write_ready;
    assign drain_slot_next = drain_slot ^ beat_accept;

    always_ff @(posedge clk)
        if (rst) begin
            drain_slot  <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            drain_slot  <= drain_slot_next;
            write_valid <= slot_done_next[drain_slot_next];
        end

    // Tell the master a cycle ahead that write_valid rises, so that its
    // registered grant meets the beat in its first cycle. The last row of
    // the slot to drain is seen a stage early and registered. A flush without
    // rows is claimed into the slot to drain only when both slots are free.
    always_ff @(posedge clk)
        if (rst)
            landing_last <= 1'b0;
        else
            landing_last <= arrive_valid[1] && arrive_last[1] && arrive_slot[1] == drain_slot_next;

    assign write_rising = landing_last || (flush_valid[0] && !read_started && slot_busy == 2'b00 && !flush_has_rows[0]);

    // Warn the write master's clock gate from registers alone. Both terms of
    // write_rising come with one of them.
    assign write_notice = landing_last || flush_valid[0];

    assign write_address = {slot_address[drain_slot], 5'd0};

    // strobe flushed words
    assign write_strobe_words = ((8'hff << slot_first[drain_slot]) & (8'hff >> (3'd7 - slot_last[drain_slot])))
                              | {slot_link[drain_slot], 7'd0};

    for (genvar word = 0; word < 8; word++) begin : gen_beat
        assign write_data[32*word +: 32] = slot_word[drain_slot][word];
        assign write_strobe[4*word +: 4] = {4{write_strobe_words[word]}};
    end

    // Flush every entry while config holds flush_all. The bank stays busy
    // from the first cycle of the request until the last entry is cleared.
    assign flushing = flush_all && !flush_finished;

    always_ff @(posedge clk)
        if (rst || !flush_all) begin
            flush_finished <= 1'b0;
            flush_wait     <= 1'b0;
        end else begin
            if (inject)
                flush_wait <= 1'b1;
            else if (evict)
                flush_wait <= 1'b0;
            if (evict_done && flush_index == 5'd31)
                flush_finished <= 1'b1;
        end

    always_ff @(posedge clk)
        if (!flush_all)
            flush_index <= '0;
        else if (evict_done)
            flush_index <= flush_index + 5'd1;

    // clear tags after reset and BIST
    always_ff @(posedge clk)
        if (rst || sweep) begin
            sweeping    <= 1'b1;
            sweep_index <= '0;
        end else if (sweeping) begin
            sweeping    <= sweep_index != 5'd31;
            sweep_index <= sweep_index + 5'd1;
        end

    assign ready = !sweeping;

    assign idle = !append_valid && queue_head == queue_tail && !miss_busy && !flushing
               && !flush_valid[0] && slot_busy == 2'b00;

    // The tag and data wrappers finish an access or a BIST read up to three
    // cycles after it is presented, so the clock runs on for three cycles after each.
    assign macro_access = tag_read_enable || tag_write_valid || present || data_write_valid
                       || tag_bist_enable || tag_bist_clear || data_bist_enable || data_bist_clear;

    always_ff @(posedge clk)
        if (rst)
            macro_history <= '0;
        else
            macro_history <= {macro_history[1:0], macro_access};

    // Run the clock while any stage holds work. The request is registered
    // behind the gate, and only the requests from other units reach the
    // enable in their own cycle.
    always_ff @(posedge clk)
        clock_hold <= rst || sweep || sweeping || pass_start
                   || flush_all || flush_finished || flush_wait || (|flush_index)
                   || append_valid || queue_head != queue_tail || queue_issue != queue_tail
                   || delay1_valid || delay2_valid || update_valid || replay
                   || tag_write_valid || (|history_valid) || data_write_valid || link_taken
                   || tail_request || tail_response
                   || (|flush_valid) || read_started || (|arrive_valid) || (|slot_busy) || (|slot_done)
                   || tag_bist_enable || tag_bist_clear || data_bist_enable || data_bist_clear
                   || (|macro_history);

    assign clock_enable = clock_hold || sweep || pass_wake || flush_all || append_valid || tail_response
                       || tag_bist_enable || tag_bist_clear || data_bist_enable || data_bist_clear;
endmodule
