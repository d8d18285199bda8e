// Primitive block writer

module tiler_primblock #(
    parameter int ORIGIN_WIDTH = 52
) (
    input  logic                         clk,
    input  logic                         rst,

    input  logic                         setup_valid,
    output logic                         setup_ready,
    input  logic                         setup_bin,
    input  logic [2:0]                   setup_fresh,
    input  logic [2:0]                   setup_stale,
    input  logic                         setup_piece,
    input  logic [2:0]                   setup_held_present,
    input  logic [2:0][6:0]              setup_held_index,
    input  logic [2:0][6:0]              setup_slot,
    input  logic [2:0][95:0]             setup_record,
    input  logic [3:0][5:0]              setup_box,
    input  logic [2:0][24:0]             setup_edge_dx,
    input  logic [2:0][24:0]             setup_edge_dy,
    input  logic [2:0][ORIGIN_WIDTH-1:0] setup_edge_origin,

    output logic                         held_done,
    output logic                         held_piece,
    output logic                         held_opens,
    output logic [2:0]                   held_present,
    output logic [2:0][6:0]              held_index,

    output logic                         walk_valid,
    output logic                         walk_notice,
    input  logic                         walk_ready,
    output logic [31:0]                  walk_pointer,
    output logic [3:0][5:0]              walk_box,
    output logic [2:0][24:0]             walk_edge_dx,
    output logic [2:0][24:0]             walk_edge_dy,
    output logic [2:0][ORIGIN_WIDTH-1:0] walk_edge_origin,

    output logic                         write_valid,
    input  logic                         write_ready,
    output logic [39:0]                  write_address,
    output logic [255:0]                 write_data,
    output logic [31:0]                  write_strobe,

    input  logic [31:0]                  prim_base,
    input  logic                         pass_active,
    input  logic                         pass_start,
    input  logic                         pass_wake,
    input  logic                         close,
    output logic                         close_done,
    output logic                         overflow,
    output logic [11:0]                  blocks_written,
    output logic [31:0]                  triangles_binned,
    output logic                         idle,

    input  logic                         bist_enable,
    input  logic [10:0]                  bist_address,
    input  logic                         bist_write,
    input  logic                         bist_read,
    input  logic                         bist_data,
    input  logic                         bist_expect,
    input  logic                         bist_clear,
    output logic [1:0]                   bist_fail,

    output logic                         clock_enable
);
    localparam int ROWS  = 3;
    localparam int DEPTH = 3 * ROWS;

    // slot table
    logic [127:0]                 slot_valid;
    logic [6:0]                   slot_index [128];
    logic [127:0]                 touched;

    // entry being committed
    logic                         entry_valid;
    logic                         entry_bin;
    logic [2:0]                   entry_fresh;
    logic [2:0]                   entry_stale;
    logic [2:0]                   entry_new;
    logic                         entry_piece;
    logic [2:0]                   entry_held_present;
    logic [2:0][6:0]              entry_held_index;
    logic [2:0][6:0]              entry_slot;
    logic [2:0][95:0]             entry_record;
    logic [3:0][5:0]              entry_box;
    logic [2:0][24:0]             entry_edge_dx;
    logic [2:0][24:0]             entry_edge_dy;
    logic [2:0][ORIGIN_WIDTH-1:0] entry_edge_origin;
    logic [2:0]                   entry_present;
    logic [2:0][6:0]              entry_index;
    logic [2:0][2:0]              entry_match;
    logic [2:0]                   entry_matched;
    logic [2:0]                   entry_cleared;
    logic                         entry_follows;
    logic                         entry_valid_next;

    logic                         load;
    logic [2:0]                   lookup_present;
    logic [2:0][6:0]              lookup_index;
    logic [2:0][2:0]              lookup_match;
    logic [2:0]                   lookup_cleared;

    // last commit, written to the table one cycle later
    logic                         last_pending;
    logic [2:0][6:0]              last_slot;
    logic [2:0][6:0]              last_index;
    logic [2:0]                   last_touch;
    logic                         last_take;
    logic                         last_opens;
    logic [2:0]                   last_stale;

    // open block
    logic [10:0]                  block;
    logic [7:0]                   record_count;

    // triangle held for the walker
    logic                         spare_valid;
    logic [31:0]                  spare_pointer;
    logic [3:0][5:0]              spare_box;
    logic [2:0][24:0]             spare_edge_dx;
    logic [2:0][24:0]             spare_edge_dy;
    logic [2:0][ORIGIN_WIDTH-1:0] spare_edge_origin;
    logic                         spare_valid_next;

    logic                         hand;
    logic [31:0]                  pointer;
    logic                         commit;
    logic                         binning;
    logic [2:0]                   found;
    logic [2:0]                   kept;
    logic [2:0][6:0]              found_index;
    logic [1:0]                   new_count;
    logic                         fits;
    logic                         block_change;
    logic                         drop;
    logic                         take;
    logic                         opens;
    logic [2:0]                   append;
    logic [2:0]                   touch;
    logic [2:0]                   new_record;
    logic [2:0][6:0]              open_index;
    logic [10:0]                  next_block;
    logic [2:0][6:0]              index;
    logic [7:0]                   next_count;

    // record queue, three banks filled and emptied in turn
    logic [95:0]                  queue_record [3][ROWS];
    logic [2:0]                   write_bank;
    logic [ROWS-1:0]              write_row [3];
    logic [2:0]                   read_bank;
    logic [ROWS-1:0]              read_row [3];
    logic [3:0]                   queue_count;
    logic [3:0]                   queue_count_next;
    logic [1:0]                   append_count;
    logic [2:0][1:0]              rank;
    logic [2:0][1:0]              bank_offset;
    logic [2:0]                   bank_push;
    logic [2:0][2:0]              bank_select;
    logic [2:0][95:0]             bank_record;

    // staging writer
    logic [95:0]                  head_record;
    logic                         head_valid;
    logic                         boundary;
    logic [7:0]                   boundary_word;
    logic [7:0]                   opening_word;
    logic [7:0]                   write_word;
    logic [7:0]                   write_word_next;
    logic                         half;
    logic [31:0]                  hold;
    logic                         write_buffer;
    logic                         closing;
    logic                         closing_next;
    logic                         close_wanted;
    logic                         close_block;
    logic                         pop;
    logic                         odd;
    logic                         shared_write;
    logic [7:0]                   own_word;
    logic                         own_buffer;
    logic [63:0]                  own_data;
    logic [63:0]                  shared_data;

    // drain
    logic                         draining;
    logic                         reading;
    logic [7:0]                   read_word;
    logic                         last_read;
    logic [1:0]                   beats_out;
    logic [1:0]                   beats_held;
    logic                         issue_first;
    logic                         issue_second;
    logic                         issue_final;
    logic [1:0][2:0]              arrive_delay;
    logic [1:0][2:0]              upper_delay;
    logic [255:0]                 gather;
    logic                         waiting;
    logic                         beat_arrive;
    logic                         beat_open;
    logic                         beat_load;
    logic [5:0]                   load_beat;
    logic [39:0]                  beat_address;
    logic [5:0]                   beat_index;
    logic [5:0]                   final_beat;
    logic [2:0]                   tail_groups;
    logic                         last_beat;
    logic                         beat_accept;

    logic [1:0]                   shared_select;
    logic [1:0]                   own_select;
    logic [1:0]                   drain_select;
    logic [1:0]                   writer_busy;
    logic [1:0]                   drain_upper;
    logic [1:0][7:0]              drain_address;
    logic [1:0]                   stage_enable;
    logic [1:0][7:0]              stage_address;
    logic [1:0][63:0]             stage_write_data;
    logic [1:0][63:0]             stage_read_data;

    // clock request
    logic                         stage_access;
    logic [2:0]                   stage_history;
    logic                         clock_hold;

    // decide the committing entry
    assign commit = entry_valid && !spare_valid && (queue_count <= 4'(DEPTH - 3));

    // resolve the lookup against the last commit
    // The lookup ran while the previous entry committed. A slot of that commit
    // is kept only when it was binned, and a block that it opened holds none
    // of the looked-up records. A matched slot takes the index that the commit
    // carried. A stale vertex was read before a piece that overtook its
    // triangle with a newer vertex of the slot, so it takes the record that
    // setup carried for its class in place of the slot table's.
    always_comb
        for (int vertex = 0; vertex < 3; vertex++) begin
            found_index[vertex] = entry_index[vertex];
            for (int other = 0; other < 3; other++)
                if (entry_match[vertex][other])
                    found_index[vertex] = last_index[other];

            if (entry_stale[vertex])
                kept[vertex] = entry_held_present[vertex];
            else if (entry_matched[vertex])
                kept[vertex] = last_take || (entry_present[vertex] && !entry_cleared[vertex]);
            else
                kept[vertex] = entry_present[vertex] && !(entry_follows && last_opens);
            if (entry_stale[vertex])
                found_index[vertex] = entry_held_index[vertex];
            found[vertex] = !entry_new[vertex] && kept[vertex];
        end

    assign binning   = entry_bin && !overflow;
    assign new_count = 2'(!found[0]) + 2'(!found[1]) + 2'(!found[2]);
    assign fits      = 8'(new_count) <= 8'd128 - record_count;

    assign block_change = binning && !fits;
    assign drop         = block_change && (&block);
    assign take         = binning && !drop;
    assign opens        = take && block_change;

    assign append = {3{take}} & ({3{block_change}} | ~found);
    assign touch  = ({3{take}} & ~entry_stale) | entry_fresh;

    // number the appended records, v0 first
    // The sums for the open block use registers only and are picked once
    // block_change settles, so that the pointer reaches the walker in time.
    // A new block numbers the records 0 to 2.
    assign new_record = {3{binning}} & ~found;

    always_comb begin
        open_index[0] = record_count[6:0];
        open_index[1] = record_count[6:0] + 7'(new_record[0]);
        open_index[2] = record_count[6:0] + 7'(new_record[0]) + 7'(new_record[1]);
    end

    always_comb
        for (int vertex = 0; vertex < 3; vertex++)
            if (block_change)
                index[vertex] = 7'(vertex);
            else
                index[vertex] = new_record[vertex] ? open_index[vertex] : found_index[vertex];

    assign next_count = block_change ? 8'd3 : record_count + 8'(new_record[0]) + 8'(new_record[1]) + 8'(new_record[2]);
    assign next_block = opens ? block + 11'd1 : block;

    // look up the presented entry
    // The last commit reaches the table only at the end of this cycle, so its
    // slots and its block opening are taken from it directly.
    assign load = setup_valid && setup_ready;

    always_comb
        for (int vertex = 0; vertex < 3; vertex++) begin
            lookup_present[vertex] = slot_valid[setup_slot[vertex]] && !(last_pending && last_opens);
            lookup_index[vertex]   = slot_index[setup_slot[vertex]];
            lookup_cleared[vertex] = 1'b0;
            for (int other = 0; other < 3; other++) begin
                if (last_pending && last_touch[other] && (setup_slot[vertex] == last_slot[other])) begin
                    lookup_present[vertex] = last_take;
                    lookup_index[vertex]   = last_index[other];
                end
                lookup_match[vertex][other] = commit && !entry_stale[other] && (setup_slot[vertex] == entry_slot[other]);
                lookup_cleared[vertex]      = lookup_cleared[vertex] || (lookup_match[vertex][other] && entry_fresh[other]);
            end
        end

    // register the entry
    assign entry_valid_next = load || (entry_valid && !commit);

    always_ff @(posedge clk)
        if (rst)
            entry_valid <= 1'b0;
        else
            entry_valid <= entry_valid_next;

    // Register setup_ready as !entry_valid || commit of the next cycle, so that
    // nothing from the walker reaches setup. It resets high for the empty entry.
    always_ff @(posedge clk)
        if (rst)
            setup_ready <= 1'b1;
        else
            setup_ready <= !entry_valid_next || (!spare_valid_next && queue_count_next <= 4'(DEPTH - 3));

    // load the entry
    // Config changes pass_active only while every unit is idle, so its value
    // at the load holds until the commit.
    always_ff @(posedge clk)
        if (load) begin
            entry_bin          <= setup_bin && pass_active;
            entry_fresh        <= setup_fresh & ~setup_stale;
            entry_stale        <= setup_stale;
            entry_new          <= setup_fresh & ~setup_stale;
            entry_piece        <= setup_piece;
            entry_held_present <= setup_held_present;
            entry_held_index   <= setup_held_index;
            entry_slot         <= setup_slot;
            entry_record       <= setup_record;
            entry_box          <= setup_box;
            entry_edge_dx      <= setup_edge_dx;
            entry_edge_dy      <= setup_edge_dy;
            entry_edge_origin  <= setup_edge_origin;
            entry_present      <= lookup_present;
            entry_index        <= lookup_index;
            entry_match        <= lookup_match;
            entry_matched      <= {|lookup_match[2], |lookup_match[1], |lookup_match[0]};
            entry_cleared      <= lookup_cleared;
            entry_follows      <= commit;
        end

    // keep the commit for the table
    always_ff @(posedge clk)
        if (rst)
            last_pending <= 1'b0;
        else
            last_pending <= commit;

    always_ff @(posedge clk)
        if (commit) begin
            last_slot  <= entry_slot;
            last_index <= index;
            last_touch <= touch;
            last_take  <= take;
            last_opens <= opens;
            last_stale <= entry_stale;
        end

    // report each commit's records to setup
    // A stale vertex reports its record after the commit, and any other
    // vertex what the slot held before it, which is what a class that the
    // piece overtook keeps.
    // The report has registers of its own, to keep setup's load off the
    // table's bypass.
    always_ff @(posedge clk)
        if (rst)
            held_done <= 1'b0;
        else
            held_done <= commit;

    always_ff @(posedge clk)
        if (commit) begin
            held_piece <= entry_piece;
            held_opens <= opens;
            for (int vertex = 0; vertex < 3; vertex++) begin
                held_present[vertex] <= entry_stale[vertex] ? take || kept[vertex] : kept[vertex] && !opens;
                held_index[vertex]   <= entry_stale[vertex] && take ? index[vertex] : found_index[vertex];
            end
        end

    // update the slot table
    // Every slot of the last commit is written with the index that the commit
    // carried, which for a slot it did not append is the index already held.
    always_comb begin
        touched = '0;
        for (int vertex = 0; vertex < 3; vertex++)
            touched = touched | (last_touch[vertex] ? 128'd1 << last_slot[vertex] : 128'd0);
    end

    always_ff @(posedge clk)
        if (rst || pass_start)
            slot_valid <= '0;
        else if (last_pending)
            slot_valid <= ((last_opens ? '0 : slot_valid) & ~touched) | (touched & {128{last_take}});

    always_ff @(posedge clk)
        for (int slot = 0; slot < 128; slot++)
            if (last_pending && |(~last_stale & {last_slot[2] == 7'(slot), last_slot[1] == 7'(slot), last_slot[0] == 7'(slot)}))
                slot_index[slot] <= ((!last_stale[0] && last_slot[0] == 7'(slot)) ? last_index[0] : 7'd0)
                                  | ((!last_stale[1] && last_slot[1] == 7'(slot)) ? last_index[1] : 7'd0)
                                  | ((!last_stale[2] && last_slot[2] == 7'(slot)) ? last_index[2] : 7'd0);

    // advance the open block and the pass counts
    always_ff @(posedge clk)
        if (rst || pass_start) begin
            block        <= '0;
            record_count <= '0;
            overflow     <= 1'b0;
        end else if (commit) begin
            if (take) begin
                block        <= next_block;
                record_count <= next_count;
            end
            if (drop)
                overflow <= 1'b1;
        end

    // count the binned triangles
    // The count trails the commit by up to two cycles. The clock runs on for
    // both, because clock_hold follows entry_valid and then last_pending.
    tiler_count u_binned_count (
        .clk       (clk),
        .clear     (rst || pass_start),
        .increment (commit && take),
        .count     (triangles_binned)
    );

    // The committing triangle goes straight to the walker, and waits in the
    // spare registers when the walker does not take it. Commits stop while the
    // spare is full, so that walk_ready reaches only the spare.
    assign hand    = commit && take;
    assign pointer = {next_block, index[2], index[1], index[0]};

    assign spare_valid_next = (spare_valid || hand) && !walk_ready;

    always_ff @(posedge clk)
        if (rst)
            spare_valid <= 1'b0;
        else
            spare_valid <= spare_valid_next;

    // fill the spare while it is free
    always_ff @(posedge clk)
        if (!spare_valid) begin
            spare_pointer     <= pointer;
            spare_box         <= entry_box;
            spare_edge_dx     <= entry_edge_dx;
            spare_edge_dy     <= entry_edge_dy;
            spare_edge_origin <= entry_edge_origin;
        end

    // offer the spare first
    assign walk_valid       = spare_valid || hand;
    assign walk_pointer     = spare_valid ? spare_pointer : pointer;
    assign walk_box         = spare_valid ? spare_box : entry_box;
    assign walk_edge_dx     = spare_valid ? spare_edge_dx : entry_edge_dx;
    assign walk_edge_dy     = spare_valid ? spare_edge_dy : entry_edge_dy;
    assign walk_edge_origin = spare_valid ? spare_edge_origin : entry_edge_origin;

    // Warn the walker's gate from registers, because hand settles late. A
    // handed triangle always comes from a valid entry.
    assign walk_notice = spare_valid || entry_valid;

    // spread the appended records over the banks
    // Appended record k goes to the k-th bank from write_bank, so each bank
    // takes one record at most. A bank always has a free row while commits
    // are allowed, and every commit writes it, so that the enables do not wait
    // for the append decision.
    always_comb begin
        rank[0]      = 2'd0;
        rank[1]      = 2'(!found[0]);
        rank[2]      = 2'(!found[0]) + 2'(!found[1]);
        append_count = 2'(append[0]) + 2'(append[1]) + 2'(append[2]);

        for (int bank = 0; bank < 3; bank++) begin
            bank_offset[bank] = write_bank[bank] ? 2'd0 : write_bank[(bank + 2) % 3] ? 2'd1 : 2'd2;
            bank_push[bank]   = commit && (bank_offset[bank] < append_count);
            bank_record[bank] = '0;
            for (int vertex = 0; vertex < 3; vertex++) begin
                if (block_change)
                    bank_select[bank][vertex] = (2'(vertex) == bank_offset[bank]);
                else
                    bank_select[bank][vertex] = !found[vertex] && (rank[vertex] == bank_offset[bank]);
                bank_record[bank] = bank_record[bank] | (bank_select[bank][vertex] ? entry_record[vertex] : 96'd0);
            end
        end
    end

    // queue the appended records
    always_ff @(posedge clk)
        for (int bank = 0; bank < 3; bank++)
            for (int row = 0; row < ROWS; row++)
                if (commit && write_row[bank][row])
                    queue_record[bank][row] <= bank_record[bank];

    // take the head record
    always_comb begin
        head_record = '0;
        for (int bank = 0; bank < 3; bank++)
            for (int row = 0; row < ROWS; row++)
                if (read_bank[bank] && read_row[bank][row])
                    head_record = head_record | queue_record[bank][row];
    end

    assign head_valid       = (queue_count != 4'd0);
    assign queue_count_next = queue_count + 4'(commit ? append_count : 2'd0) - 4'(pop);

    // advance the queue pointers
    always_ff @(posedge clk)
        if (rst) begin
            write_bank  <= 3'b001;
            read_bank   <= 3'b001;
            queue_count <= '0;
            for (int bank = 0; bank < 3; bank++) begin
                write_row[bank] <= ROWS'(1);
                read_row[bank]  <= ROWS'(1);
            end
        end else begin
            if (commit && (append_count == 2'd1))
                write_bank <= {write_bank[1:0], write_bank[2]};
            else if (commit && (append_count == 2'd2))
                write_bank <= {write_bank[0], write_bank[2:1]};
            if (pop)
                read_bank <= {read_bank[1:0], read_bank[2]};
            for (int bank = 0; bank < 3; bank++) begin
                if (bank_push[bank])
                    write_row[bank] <= {write_row[bank][ROWS-2:0], write_row[bank][ROWS-1]};
                if (pop && read_bank[bank])
                    read_row[bank] <= {read_row[bank][ROWS-2:0], read_row[bank][ROWS-1]};
            end
            queue_count <= queue_count_next;
        end

    // mark the end of the open block
    // The writer closes a block when it reaches the word count of its records,
    // taken when the next block opens.
    always_ff @(posedge clk)
        if (rst)
            boundary <= 1'b0;
        else if (commit && opens)
            boundary <= 1'b1;
        else if (close_block)
            boundary <= 1'b0;

    assign opening_word = record_count + (record_count >> 1);

    always_ff @(posedge clk)
        if (commit && opens)
            boundary_word <= opening_word;

    // Record k of a block sits at byte 12 k, so a record pair fills three
    // words, and word w sits in stage w[0] at row w / 2. An even record writes
    // its own word and keeps its high bits for the word that the pair shares.
    // An odd record writes the shared word and its own word, one in each stage.
    // A block that closes after an even record writes its shared word with the
    // upper half masked by the strobes. The first record of the next block
    // goes out in the same cycle, unless both words need stage 0.
    assign close_block  = close_wanted && !draining;
    assign pop          = head_valid && !(close_wanted && (draining || (half && !write_word[0])));

    assign odd          = half && !close_block;
    assign shared_write = half && (pop || close_block);
    assign own_word     = close_block ? 8'd0 : write_word + 8'(half);
    assign own_buffer   = write_buffer ^ close_block;

    assign own_data    = odd ? head_record[95:32] : head_record[63:0];
    assign shared_data = {head_record[31:0], hold};

    // advance the writer
    // close_wanted is registered from the next state. Both word counts are
    // compared before the opening commit picks one.
    always_comb
        if (pop)
            write_word_next = own_word + 8'd1;
        else if (close_block)
            write_word_next = '0;
        else
            write_word_next = write_word;

    always_ff @(posedge clk)
        if (rst) begin
            write_word   <= '0;
            half         <= 1'b0;
            write_buffer <= 1'b0;
            close_wanted <= 1'b0;
        end else begin
            write_word <= write_word_next;
            if (close_block)
                write_buffer <= !write_buffer;
            if (pop)
                half <= !odd;
            else if (close_block)
                half <= 1'b0;
            if (commit && opens)
                close_wanted <= (write_word_next == opening_word);
            else if (boundary && !close_block)
                close_wanted <= (write_word_next == boundary_word);
            else
                close_wanted <= closing_next && (write_word_next != 8'd0);
        end

    // keep the high bits of an even record
    always_ff @(posedge clk)
        if (pop)
            hold <= head_record[95:64];

    // close at pass end once the records are in
    assign closing_next = close || (closing && !close_done);

    always_ff @(posedge clk)
        if (rst)
            closing <= 1'b0;
        else
            closing <= closing_next;

    assign close_done = closing && (write_word == 8'd0) && !draining;

    // keep the last beat number and its used groups
    always_ff @(posedge clk)
        if (close_block) begin
            final_beat  <= 6'((write_word - 8'(!half)) >> 2);
            tail_groups <= {write_word[1:0], half};
        end

    // The drain reads the closed block in word order, one or two words a cycle
    // from the stages that the writer leaves free. A beat is out from the read
    // of its word 3 until the write master takes it. At most two are out, one
    // in the beat register and one on its way or waiting in the gather
    // register, and words of a new beat are read only while one at most is
    // out, so that the gather register is free when they arrive.
    assign beat_accept = write_valid && write_ready;
    assign last_beat   = (beat_index == final_beat);
    assign last_read   = (read_word == {final_beat, 2'd3});
    assign beats_held  = beats_out - 2'(beat_accept);

    assign issue_first  = reading && !writer_busy[read_word[0]] && (beats_held != 2'd2);
    assign issue_second = issue_first && !last_read && !writer_busy[!read_word[0]] && ((read_word[1:0] != 2'd3) || (beats_held == 2'd0));
    assign issue_final  = issue_first && ((read_word[1:0] == 2'd3) || (issue_second && (read_word[1:0] == 2'd2)));

    always_ff @(posedge clk)
        if (rst) begin
            draining     <= 1'b0;
            reading      <= 1'b0;
            read_word    <= '0;
            beats_out    <= '0;
            arrive_delay <= '0;
            beat_index   <= '0;
        end else begin
            beats_out <= beats_held + 2'(issue_final);
            for (int stage = 0; stage < 2; stage++)
                arrive_delay[stage] <= {arrive_delay[stage][1:0], drain_select[stage]};

            if (close_block) begin
                draining  <= 1'b1;
                reading   <= 1'b1;
                read_word <= '0;
            end else if (issue_first) begin
                read_word <= read_word + (issue_second ? 8'd2 : 8'd1);
                if (last_read || (issue_second && (read_word + 8'd1 == {final_beat, 2'd3})))
                    reading <= 1'b0;
            end

            if (close_block)
                beat_index <= '0;
            else if (beat_accept) begin
                beat_index <= beat_index + 6'd1;
                if (last_beat)
                    draining <= 1'b0;
            end
        end

    // follow each read to its place in the beat
    always_ff @(posedge clk)
        for (int stage = 0; stage < 2; stage++)
            upper_delay[stage] <= {upper_delay[stage][1:0], drain_upper[stage]};

    // collect the words
    assign beat_arrive = arrive_delay[1][2] && upper_delay[1][2];
    assign beat_open   = !write_valid || write_ready;
    assign beat_load   = (beat_arrive || waiting) && beat_open;

    always_ff @(posedge clk) begin
        if (arrive_delay[0][2]) begin
            if (upper_delay[0][2])
                gather[191:128] <= stage_read_data[0];
            else
                gather[63:0] <= stage_read_data[0];
        end

        if (arrive_delay[1][2]) begin
            if (upper_delay[1][2])
                gather[255:192] <= stage_read_data[1];
            else
                gather[127:64] <= stage_read_data[1];
        end
    end

    // load the beat, from the arriving words or from the waiting beat
    always_ff @(posedge clk)
        if (rst) begin
            waiting     <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            waiting <= (waiting || beat_arrive) && !beat_open;
            if (beat_load)
                write_valid <= 1'b1;
            else if (beat_accept)
                write_valid <= 1'b0;
        end

    always_ff @(posedge clk)
        if (close_block)
            load_beat <= '0;
        else if (beat_load)
            load_beat <= load_beat + 6'd1;

    // address the next beat
    assign beat_address = {prim_base, 8'd0} + {18'd0, blocks_written[10:0], load_beat, 5'd0};

    always_ff @(posedge clk)
        if (beat_load) begin
            if (waiting)
                write_data[255:128] <= gather[255:128];
            else begin
                write_data[255:192] <= stage_read_data[1];
                write_data[191:128] <= (arrive_delay[0][2] && upper_delay[0][2]) ? stage_read_data[0] : gather[191:128];
            end
            write_data[127:0] <= gather[127:0];
            write_address     <= beat_address;
        end

    // count drained blocks
    always_ff @(posedge clk)
        if (rst || pass_start)
            blocks_written <= '0;
        else if (beat_accept && last_beat)
            blocks_written <= blocks_written + 12'd1;

    // strobe the bytes below 12 n, four at a time
    always_comb
        for (int group = 0; group < 8; group++)
            write_strobe[4*group +: 4] = {4{!last_beat || (tail_groups == 3'd0) || (3'(group) < tail_groups)}};

    // report idle
    assign idle = !entry_valid && !spare_valid && !head_valid && !draining;

    // share the staging macros, the writer first
    // Word w of the drain and the word after it sit in stage 1 at row w / 2
    // and in stage 0 at row (w + 1) / 2, whichever of the two is even.
    always_comb
        for (int stage = 0; stage < 2; stage++) begin
            shared_select[stage] = shared_write && (write_word[0] == 1'(stage));
            own_select[stage]    = pop && (own_word[0] == 1'(stage));
            writer_busy[stage]   = shared_select[stage] || own_select[stage];
            drain_select[stage]  = (read_word[0] == 1'(stage)) ? issue_first : issue_second;
            drain_upper[stage]   = read_word[1] ^ (read_word[0] && (stage == 0));
            drain_address[stage] = {!write_buffer, read_word[7:1] + 7'(read_word[0] && (stage == 0))};

            stage_enable[stage]     = writer_busy[stage] || drain_select[stage];
            stage_write_data[stage] = shared_select[stage] ? shared_data : own_data;
            if (shared_select[stage])
                stage_address[stage] = {write_buffer, write_word[7:1]};
            else if (own_select[stage])
                stage_address[stage] = {own_buffer, own_word[7:1]};
            else
                stage_address[stage] = drain_address[stage];
        end

    tiler_sram_ram256x64 u_stage0 (
        .clk          (clk),
        .rst          (rst),
        .enable       (stage_enable[0]),
        .write_enable (writer_busy[0]),
        .address      (stage_address[0]),
        .write_data   (stage_write_data[0]),
        .read_data    (stage_read_data[0]),
        .bist_enable  (bist_enable),
        .bist_address (bist_address),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_data    (bist_data),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[0])
    );

    tiler_sram_ram256x64 u_stage1 (
        .clk          (clk),
        .rst          (rst),
        .enable       (stage_enable[1]),
        .write_enable (writer_busy[1]),
        .address      (stage_address[1]),
        .write_data   (stage_write_data[1]),
        .read_data    (stage_read_data[1]),
        .bist_enable  (bist_enable),
        .bist_address (bist_address),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_data    (bist_data),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[1])
    );

    // The staging wrappers finish an access or a BIST read up to three cycles
    // after it is presented, so the clock runs on for three cycles after each.
    assign stage_access = (|stage_enable) || bist_enable || bist_clear;

    always_ff @(posedge clk)
        if (rst)
            stage_history <= '0;
        else
            stage_history <= {stage_history[1:0], stage_access};

    // Run the clock while any stage holds work. The request is registered
    // behind the gate, and only the requests from other units reach the
    // enable in their own cycle.
    always_ff @(posedge clk)
        clock_hold <= rst || pass_start || close || setup_valid || entry_valid || spare_valid
                   || last_pending || head_valid || closing
                   || draining || reading || (|arrive_delay) || write_valid
                   || bist_enable || bist_clear || (|stage_history);

    assign clock_enable = clock_hold || pass_wake || close || setup_valid || bist_enable || bist_clear;
endmodule
