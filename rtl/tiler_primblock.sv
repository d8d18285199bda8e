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
    input  logic [2:0][6:0]              setup_slot,
    input  logic [2:0][95:0]             setup_record,
    input  logic [3:0][5:0]              setup_box,
    input  logic [2:0][24:0]             setup_edge_dx,
    input  logic [2:0][24:0]             setup_edge_dy,
    input  logic [2:0][ORIGIN_WIDTH-1:0] setup_edge_origin,

    output logic                         walk_valid,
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
    localparam logic [1:0] EMPTY = 2'd0;
    localparam logic [1:0] HALF  = 2'd1;
    localparam logic [1:0] FULL  = 2'd2;

    // slot table
    logic [127:0]                 slot_valid;
    logic [6:0]                   slot_index [128];

    // entry being committed
    logic                         entry_valid;
    logic                         entry_bin;
    logic [2:0]                   entry_fresh;
    logic [2:0][6:0]              entry_slot;
    logic [2:0][95:0]             entry_record;
    logic [3:0][5:0]              entry_box;
    logic [2:0][24:0]             entry_edge_dx;
    logic [2:0][24:0]             entry_edge_dy;
    logic [2:0][ORIGIN_WIDTH-1:0] entry_edge_origin;
    logic [2:0]                   entry_found;
    logic [2:0][6:0]              entry_found_index;
    logic                         entry_valid_next;

    logic                         load;
    logic [127:0]                 lookup_select [3];
    logic [127:0]                 update_select [3];
    logic [127:0]                 touched;
    logic [2:0]                   lookup_hit;
    logic [2:0]                   lookup_present;
    logic [2:0]                   lookup_found;
    logic [2:0][6:0]              lookup_index;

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

    // record queue
    logic [2:0]                   queue_mask [2];
    logic                         queue_first [2];
    logic [2:0][95:0]             queue_record [2];
    logic                         queue_write;
    logic                         queue_read;
    logic [1:0]                   queue_count;
    logic [1:0]                   queue_count_next;
    logic                         push;

    // staging writer
    logic [2:0]                   taken;
    logic [2:0]                   remaining;
    logic [2:0]                   head_select;
    logic [95:0]                  head_record;
    logic                         head_valid;
    logic                         head_first;
    logic                         head_last;
    logic [1:0]                   state;
    logic [7:0]                   write_word;
    logic [63:0]                  hold;
    logic                         write_buffer;
    logic                         closing;
    logic                         close_wanted;
    logic                         close_block;
    logic                         pop;
    logic                         stage_write;
    logic [63:0]                  stage_write_data;

    // drain
    logic                         draining;
    logic                         reading;
    logic                         issue;
    logic [5:0]                   read_beat;
    logic [1:0]                   read_word;
    logic [2:0]                   issue_delay;
    logic [1:0]                   fill;
    logic [191:0]                 gather;
    logic [5:0]                   beat_index;
    logic [5:0]                   final_beat;
    logic [2:0]                   tail_groups;
    logic                         last_beat;
    logic                         beat_accept;
    logic [63:0]                  drain_read_data;

    logic [1:0]                   stage_enable;
    logic [1:0]                   stage_write_enable;
    logic [1:0][7:0]              stage_address;
    logic [1:0][63:0]             stage_read_data;

    // clock request
    logic                         stage_access;
    logic [2:0]                   stage_history;

    // decide the committing entry
    assign commit    = entry_valid && !spare_valid && (queue_count != 2'd2);

    assign binning   = entry_bin && pass_active && !overflow;
    assign new_count = 2'(!entry_found[0]) + 2'(!entry_found[1]) + 2'(!entry_found[2]);
    assign fits      = (9'(record_count) + 9'(new_count)) <= 9'd128;

    assign block_change = binning && !fits;
    assign drop         = block_change && (&block);
    assign take         = binning && !drop;
    assign opens        = take && block_change;

    assign append = {3{take}} & ({3{block_change}} | ~entry_found);
    assign touch  = {3{take}} | entry_fresh;

    // number the appended records, v0 first
    // The sums for the open block use registers only and are picked once
    // block_change settles, so that the pointer reaches the walker in time.
    // A new block numbers the records 0 to 2.
    assign new_record = {3{binning}} & ~entry_found;

    always_comb begin
        open_index[0] = record_count[6:0];
        open_index[1] = record_count[6:0] + 7'(new_record[0]);
        open_index[2] = record_count[6:0] + 7'(new_record[0]) + 7'(new_record[1]);
    end

    always_comb
        for (int vertex = 0; vertex < 3; vertex++)
            if (block_change)
                index[vertex] = take ? 7'(vertex) : entry_found_index[vertex];
            else
                index[vertex] = new_record[vertex] ? open_index[vertex] : entry_found_index[vertex];

    assign next_count = block_change ? 8'd3 : record_count + 8'(new_record[0]) + 8'(new_record[1]) + 8'(new_record[2]);
    assign next_block = opens ? block + 11'd1 : block;

    // look up the presented entry
    assign load = setup_valid && setup_ready;

    // The committing entry writes the table at the end of this cycle, too late
    // for this lookup. Take its slots' new state from it directly.
    always_comb
        for (int vertex = 0; vertex < 3; vertex++) begin
            lookup_select[vertex] = 128'd1 << setup_slot[vertex];
            lookup_index[vertex]  = '0;
            for (int slot = 0; slot < 128; slot++)
                lookup_index[vertex] = lookup_index[vertex] | (lookup_select[vertex][slot] ? slot_index[slot] : 7'd0);

            lookup_hit[vertex]     = 1'b0;
            lookup_present[vertex] = |(slot_valid & lookup_select[vertex]) && !(commit && opens);
            for (int other = 0; other < 3; other++)
                if (commit && touch[other] && (setup_slot[vertex] == entry_slot[other])) begin
                    lookup_hit[vertex]   = 1'b1;
                    lookup_index[vertex] = index[other];
                end

            lookup_found[vertex] = (lookup_hit[vertex] ? take : lookup_present[vertex]) && !setup_fresh[vertex];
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
            setup_ready <= !entry_valid_next || (!spare_valid_next && queue_count_next != 2'd2);

    always_ff @(posedge clk)
        if (load) begin
            entry_bin         <= setup_bin;
            entry_fresh       <= setup_fresh;
            entry_slot        <= setup_slot;
            entry_record      <= setup_record;
            entry_box         <= setup_box;
            entry_edge_dx     <= setup_edge_dx;
            entry_edge_dy     <= setup_edge_dy;
            entry_edge_origin <= setup_edge_origin;
            entry_found       <= lookup_found;
            entry_found_index <= lookup_index;
        end

    // update the slot table
    always_comb begin
        touched = '0;
        for (int vertex = 0; vertex < 3; vertex++) begin
            update_select[vertex] = 128'd1 << entry_slot[vertex];
            touched               = touched | (touch[vertex] ? update_select[vertex] : 128'd0);
        end
    end

    always_ff @(posedge clk)
        if (rst || pass_start)
            slot_valid <= '0;
        else if (commit)
            slot_valid <= ((opens ? '0 : slot_valid) & ~touched) | (touched & {128{take}});

    always_ff @(posedge clk)
        for (int slot = 0; slot < 128; slot++)
            if (commit && take && (update_select[0][slot] || update_select[1][slot] || update_select[2][slot]))
                slot_index[slot] <= update_select[2][slot] ? index[2] : update_select[1][slot] ? index[1] : index[0];

    // advance the open block and the pass counts
    always_ff @(posedge clk)
        if (rst || pass_start) begin
            block            <= '0;
            record_count     <= '0;
            overflow         <= 1'b0;
            triangles_binned <= '0;
        end else if (commit) begin
            if (take) begin
                block            <= next_block;
                record_count     <= next_count;
                triangles_binned <= triangles_binned + 32'd1;
            end
            if (drop)
                overflow <= 1'b1;
        end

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

    // queue the appended records
    assign push = commit && (|append);

    always_ff @(posedge clk)
        if (commit) begin
            queue_mask[queue_write]   <= append;
            queue_first[queue_write]  <= opens;
            queue_record[queue_write] <= entry_record;
        end

    // take the records of the head entry in vertex order
    assign head_valid  = (queue_count != 2'd0);
    assign remaining   = queue_mask[queue_read] & ~taken;
    assign head_select = remaining & (~remaining + 3'd1);
    assign head_last   = (remaining & ~head_select) == 3'd0;
    assign head_first  = queue_first[queue_read] && remaining[0];

    always_comb begin
        head_record = '0;
        for (int vertex = 0; vertex < 3; vertex++)
            head_record = head_record | (head_select[vertex] ? queue_record[queue_read][vertex] : 96'd0);
    end

    assign queue_count_next = queue_count + 2'(push) - 2'(pop && head_last);

    always_ff @(posedge clk)
        if (rst) begin
            queue_write <= 1'b0;
            queue_read  <= 1'b0;
            queue_count <= '0;
            taken       <= '0;
        end else begin
            if (push)
                queue_write <= !queue_write;
            if (pop) begin
                taken <= head_last ? 3'd0 : (taken | head_select);
                if (head_last)
                    queue_read <= !queue_read;
            end
            queue_count <= queue_count_next;
        end

    // Record k sits at byte 12 k, so records pair up into three words. An
    // even record fills a word and the low half of the next, an odd record
    // the high half and the word after it. HALF holds the low half of the
    // shared word, FULL the whole last word of the pair.
    assign close_wanted = (head_valid ? head_first : closing) && (write_word != 8'd0) && (state != FULL);
    assign close_block  = close_wanted && !draining;
    assign pop          = head_valid && !close_wanted && (state != FULL);

    // In HALF the shared word is written whenever a record waits or the pass
    // is closing, so it is in the macro before the block closes. Its high half
    // stays masked by the strobes until the odd record arrives.
    assign stage_write = (state == FULL) || ((state == HALF) && (head_valid || closing)) || ((state == EMPTY) && pop);

    always_comb
        case (state)
            FULL:    stage_write_data = hold;
            HALF:    stage_write_data = {head_record[31:0], hold[31:0]};
            default: stage_write_data = head_record[63:0];
        endcase

    // advance the writer
    always_ff @(posedge clk)
        if (rst) begin
            state        <= EMPTY;
            write_word   <= '0;
            write_buffer <= 1'b0;
        end else if (close_block) begin
            state        <= EMPTY;
            write_word   <= '0;
            write_buffer <= !write_buffer;
        end else if (state == FULL) begin
            state      <= EMPTY;
            write_word <= write_word + 8'd1;
        end else if (pop) begin
            state      <= (state == EMPTY) ? HALF : FULL;
            write_word <= write_word + 8'd1;
        end

    // keep the rest of the record
    always_ff @(posedge clk)
        if (pop) begin
            hold[63:32] <= head_record[95:64];
            hold[31:0]  <= (state == EMPTY) ? head_record[95:64] : head_record[63:32];
        end

    // close at pass end once the records are in
    always_ff @(posedge clk)
        if (rst)
            closing <= 1'b0;
        else if (close)
            closing <= 1'b1;
        else if (close_done)
            closing <= 1'b0;

    assign close_done = closing && (write_word == 8'd0) && !draining;

    // Words 0 to 2 of a beat collect in the gather register while the beat
    // register still waits for the write master. Word 3 is read only once the
    // beat register is free or leaving, so it loads the whole beat on arrival.
    assign beat_accept = write_valid && write_ready;
    assign last_beat   = (beat_index == final_beat);
    assign issue       = reading && ((read_word != 2'd3) || !write_valid || write_ready);

    always_ff @(posedge clk)
        if (rst) begin
            draining    <= 1'b0;
            reading     <= 1'b0;
            read_beat   <= '0;
            read_word   <= '0;
            issue_delay <= '0;
            fill        <= '0;
            beat_index  <= '0;
            write_valid <= 1'b0;
        end else begin
            issue_delay <= {issue_delay[1:0], issue};

            if (close_block) begin
                draining  <= 1'b1;
                reading   <= 1'b1;
                read_beat <= '0;
            end else if (issue) begin
                read_word <= read_word + 2'd1;
                if (read_word == 2'd3) begin
                    read_beat <= read_beat + 6'd1;
                    if (read_beat == final_beat)
                        reading <= 1'b0;
                end
            end

            if (issue_delay[2])
                fill <= fill + 2'd1;

            if (issue_delay[2] && (fill == 2'd3))
                write_valid <= 1'b1;
            else if (beat_accept)
                write_valid <= 1'b0;

            if (close_block)
                beat_index <= '0;
            else if (beat_accept) begin
                beat_index <= beat_index + 6'd1;
                if (last_beat)
                    draining <= 1'b0;
            end
        end

    // keep the last beat number and its used groups
    always_ff @(posedge clk)
        if (close_block) begin
            final_beat  <= 6'((write_word - 8'(state != HALF)) >> 2);
            tail_groups <= {write_word[1:0], state == HALF};
        end

    // collect the words and load the beat
    assign drain_read_data = write_buffer ? stage_read_data[0] : stage_read_data[1];

    always_ff @(posedge clk)
        if (issue_delay[2]) begin
            if (fill == 2'd3) begin
                write_data    <= {drain_read_data, gather};
                write_address <= {prim_base, 8'd0} + {18'd0, blocks_written[10:0], beat_index, 5'd0};
            end else begin
                case (fill)
                    2'd0:    gather[63:0]    <= drain_read_data;
                    2'd1:    gather[127:64]  <= drain_read_data;
                    default: gather[191:128] <= drain_read_data;
                endcase
            end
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

    // share each staging macro between the writer and the drain
    always_comb
        for (int buffer = 0; buffer < 2; buffer++) begin
            stage_write_enable[buffer] = (write_buffer == 1'(buffer));
            stage_enable[buffer]       = stage_write_enable[buffer] ? stage_write : issue;
            stage_address[buffer]      = stage_write_enable[buffer] ? write_word : {read_beat, read_word};
        end

    tiler_sram_ram256x64 u_stage0 (
        .clk          (clk),
        .rst          (rst),
        .enable       (stage_enable[0]),
        .write_enable (stage_write_enable[0]),
        .address      (stage_address[0]),
        .write_data   (stage_write_data),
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
        .write_enable (stage_write_enable[1]),
        .address      (stage_address[1]),
        .write_data   (stage_write_data),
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

    // run the clock while any stage holds work
    assign clock_enable = rst || pass_start || close || setup_valid || entry_valid || spare_valid
                       || head_valid || state == FULL || closing
                       || draining || reading || (|issue_delay) || write_valid
                       || bist_enable || bist_clear || (|stage_history);
endmodule
