// Vertex cache

module tiler_vcache (
    input  logic         clk,
    input  logic         free_clk,
    input  logic         rst,

    // vertex stage
    input  logic         accept_valid,
    input  logic [6:0]   accept_slot,
    input  logic         write_valid,
    input  logic [6:0]   write_slot,
    input  logic [127:0] write_entry,
    input  logic         write_clip,
    input  logic [5:0]   write_outcode,

    // setup, port p in bits [7p +: 7] and so on
    input  logic [20:0]  lookup_slot,
    output logic [11:0]  lookup_pending,
    input  logic         read_valid,
    input  logic [20:0]  read_slot,
    output logic [383:0] read_entry,
    output logic [2:0]   read_clip,
    output logic [17:0]  read_outcode,
    output logic [2:0]   read_fresh,

    // memory BIST, group 0
    input  logic         bist_enable,
    input  logic [10:0]  bist_address,
    input  logic         bist_write,
    input  logic         bist_read,
    input  logic         bist_data,
    input  logic         bist_expect,
    input  logic         bist_clear,
    output logic [5:0]   bist_fail
);
    // side table
    logic [127:0] clip;
    logic [5:0]   outcode [128];
    logic [127:0] fresh;
    logic [3:0]   pending [128];

    // accept and write held for a cycle, slot bits [6:4] and [3:0] one-hot
    logic [7:0]   accept_high;
    logic [15:0]  accept_low;
    logic [7:0]   write_high;
    logic [15:0]  write_low;
    logic         write_held_clip;
    logic [5:0]   write_held_outcode;

    // slot decodes
    logic [127:0] accept_hit;
    logic [127:0] write_hit;
    logic [127:0] read_hit;
    logic [2:0]   read_bypass;

    // side table read pipeline
    logic [2:0]   clip_read [3];
    logic [17:0]  outcode_read [3];
    logic [2:0]   fresh_read [3];

    // hold the accept and the write
    // The table takes them a cycle late so that the ports drive only these
    // registers, and the lookup and the side table read add them back in.
    // The accept registers run on the free clock, so that vtx_valid reaches
    // no clock-gate enable. The gate opens for the cycle after each accept.
    always_ff @(posedge free_clk)
        if (rst)
            accept_high <= '0;
        else
            for (int group = 0; group < 8; group++)
                accept_high[group] <= accept_valid && accept_slot[6:4] == 3'(group);

    always_ff @(posedge free_clk)
        for (int group = 0; group < 16; group++)
            accept_low[group] <= accept_slot[3:0] == 4'(group);

    always_ff @(posedge clk)
        if (rst)
            write_high <= '0;
        else
            for (int group = 0; group < 8; group++)
                write_high[group] <= write_valid && write_slot[6:4] == 3'(group);

    always_ff @(posedge clk) begin
        for (int group = 0; group < 16; group++)
            write_low[group] <= write_slot[3:0] == 4'(group);
        write_held_clip    <= write_clip;
        write_held_outcode <= write_outcode;
    end

    // decode the held slots and the reads
    always_comb
        for (int slot = 0; slot < 128; slot++) begin
            accept_hit[slot] = accept_high[slot / 16] && accept_low[slot % 16];
            write_hit[slot]  = write_high[slot / 16] && write_low[slot % 16];
            read_hit[slot]   = read_valid && (read_slot[6:0] == 7'(slot)
                                              || read_slot[13:7] == 7'(slot)
                                              || read_slot[20:14] == 7'(slot));
        end

    // count accepted vertices not yet written, per slot
    always_ff @(posedge clk)
        if (rst) begin
            for (int slot = 0; slot < 128; slot++)
                pending[slot] <= 4'd0;
        end else begin
            for (int slot = 0; slot < 128; slot++)
                if (accept_hit[slot] != write_hit[slot])
                    pending[slot] <= accept_hit[slot] ? pending[slot] + 4'd1 : pending[slot] - 4'd1;
        end

    // keep the layout and outcode of each written vertex
    always_ff @(posedge clk)
        for (int slot = 0; slot < 128; slot++)
            if (write_hit[slot]) begin
                clip[slot]    <= write_held_clip;
                outcode[slot] <= write_held_outcode;
            end

    // A read clears the fresh bits of its slots. The held write sets its bit
    // unless a read of the slot has already taken it through the bypass.
    always_ff @(posedge clk)
        if (rst)
            fresh <= '0;
        else
            fresh <= (fresh | write_hit) & ~read_hit;

    // look up the counts with the held accept and write
    always_comb
        for (int port = 0; port < 3; port++)
            lookup_pending[4*port +: 4] = pending[lookup_slot[7*port +: 7]]
                                        + {3'd0, accept_high[lookup_slot[7*port+4 +: 3]] && accept_low[lookup_slot[7*port +: 4]]}
                                        - {3'd0, write_high[lookup_slot[7*port+4 +: 3]] && write_low[lookup_slot[7*port +: 4]]};

    // take a held write to a read slot from the holding register
    always_comb
        for (int port = 0; port < 3; port++)
            read_bypass[port] = write_high[read_slot[7*port+4 +: 3]] && write_low[read_slot[7*port +: 4]];

    // read the side table alongside the macros
    // The copies invert, because the kit's flip-flop has only an inverted
    // output. Stage 2 holds the true value again.
    always_ff @(posedge clk) begin
        for (int port = 0; port < 3; port++) begin
            clip_read[0][port]           <= read_bypass[port] ? write_held_clip : clip[read_slot[7*port +: 7]];
            outcode_read[0][6*port +: 6] <= read_bypass[port] ? write_held_outcode : outcode[read_slot[7*port +: 7]];
            fresh_read[0][port]          <= read_bypass[port] || fresh[read_slot[7*port +: 7]];
        end
        for (int stage = 1; stage < 3; stage++) begin
            clip_read[stage]    <= ~clip_read[stage-1];
            outcode_read[stage] <= ~outcode_read[stage-1];
            fresh_read[stage]   <= ~fresh_read[stage-1];
        end
    end

    assign read_clip    = clip_read[2];
    assign read_outcode = outcode_read[2];
    assign read_fresh   = fresh_read[2];

    // three copies, each a low and a high half, all written together
    tiler_sram_rf128x64 u_copy0_lo (
        .clk           (clk),
        .rst           (rst),
        .read_enable   (read_valid),
        .read_address  (read_slot[6:0]),
        .read_data     (read_entry[63:0]),
        .write_enable  (write_valid),
        .write_address (write_slot),
        .write_data    (write_entry[63:0]),
        .write_mask    ({64{1'b1}}),
        .bist_enable   (bist_enable),
        .bist_address  (bist_address),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_halves   (2'b11),
        .bist_expect   (bist_expect),
        .bist_upper    (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[0])
    );

    tiler_sram_rf128x64 u_copy0_hi (
        .clk           (clk),
        .rst           (rst),
        .read_enable   (read_valid),
        .read_address  (read_slot[6:0]),
        .read_data     (read_entry[127:64]),
        .write_enable  (write_valid),
        .write_address (write_slot),
        .write_data    (write_entry[127:64]),
        .write_mask    ({64{1'b1}}),
        .bist_enable   (bist_enable),
        .bist_address  (bist_address),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_halves   (2'b11),
        .bist_expect   (bist_expect),
        .bist_upper    (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[1])
    );

    tiler_sram_rf128x64 u_copy1_lo (
        .clk           (clk),
        .rst           (rst),
        .read_enable   (read_valid),
        .read_address  (read_slot[13:7]),
        .read_data     (read_entry[191:128]),
        .write_enable  (write_valid),
        .write_address (write_slot),
        .write_data    (write_entry[63:0]),
        .write_mask    ({64{1'b1}}),
        .bist_enable   (bist_enable),
        .bist_address  (bist_address),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_halves   (2'b11),
        .bist_expect   (bist_expect),
        .bist_upper    (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[2])
    );

    tiler_sram_rf128x64 u_copy1_hi (
        .clk           (clk),
        .rst           (rst),
        .read_enable   (read_valid),
        .read_address  (read_slot[13:7]),
        .read_data     (read_entry[255:192]),
        .write_enable  (write_valid),
        .write_address (write_slot),
        .write_data    (write_entry[127:64]),
        .write_mask    ({64{1'b1}}),
        .bist_enable   (bist_enable),
        .bist_address  (bist_address),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_halves   (2'b11),
        .bist_expect   (bist_expect),
        .bist_upper    (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[3])
    );

    tiler_sram_rf128x64 u_copy2_lo (
        .clk           (clk),
        .rst           (rst),
        .read_enable   (read_valid),
        .read_address  (read_slot[20:14]),
        .read_data     (read_entry[319:256]),
        .write_enable  (write_valid),
        .write_address (write_slot),
        .write_data    (write_entry[63:0]),
        .write_mask    ({64{1'b1}}),
        .bist_enable   (bist_enable),
        .bist_address  (bist_address),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_halves   (2'b11),
        .bist_expect   (bist_expect),
        .bist_upper    (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[4])
    );

    tiler_sram_rf128x64 u_copy2_hi (
        .clk           (clk),
        .rst           (rst),
        .read_enable   (read_valid),
        .read_address  (read_slot[20:14]),
        .read_data     (read_entry[383:320]),
        .write_enable  (write_valid),
        .write_address (write_slot),
        .write_data    (write_entry[127:64]),
        .write_mask    ({64{1'b1}}),
        .bist_enable   (bist_enable),
        .bist_address  (bist_address),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_halves   (2'b11),
        .bist_expect   (bist_expect),
        .bist_upper    (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[5])
    );
endmodule
