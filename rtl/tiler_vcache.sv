// Vertex cache

module tiler_vcache (
    input  logic         clk,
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
    output logic [11:0]  lookup_accept,
    output logic [11:0]  lookup_written,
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
    logic [3:0]   accepted [128];
    logic [3:0]   written [128];

    // side table read pipeline
    logic [2:0]   clip_read [3];
    logic [17:0]  outcode_read [3];
    logic [2:0]   fresh_read [3];

    // count accepts and writes per slot
    always_ff @(posedge clk)
        if (rst) begin
            for (int slot = 0; slot < 128; slot++) begin
                accepted[slot] <= 4'd0;
                written[slot]  <= 4'd0;
            end
        end else begin
            if (accept_valid)
                accepted[accept_slot] <= accepted[accept_slot] + 4'd1;
            if (write_valid)
                written[write_slot] <= written[write_slot] + 4'd1;
        end

    // keep the layout and outcode of each written vertex
    always_ff @(posedge clk)
        if (write_valid) begin
            clip[write_slot]    <= write_clip;
            outcode[write_slot] <= write_outcode;
        end

    // A read clears the fresh bits of its slots, and a write in the same
    // cycle marks its slot fresh again.
    always_ff @(posedge clk)
        if (rst)
            fresh <= '0;
        else begin
            if (read_valid)
                for (int port = 0; port < 3; port++)
                    fresh[read_slot[7*port +: 7]] <= 1'b0;
            if (write_valid)
                fresh[write_slot] <= 1'b1;
        end

    // look up the counts
    always_comb
        for (int port = 0; port < 3; port++) begin
            lookup_accept[4*port +: 4]  = accepted[lookup_slot[7*port +: 7]];
            lookup_written[4*port +: 4] = written[lookup_slot[7*port +: 7]];
        end

    // read the side table alongside the macros
    always_ff @(posedge clk) begin
        for (int port = 0; port < 3; port++) begin
            clip_read[0][port]              <= clip[read_slot[7*port +: 7]];
            outcode_read[0][6*port +: 6]    <= outcode[read_slot[7*port +: 7]];
            fresh_read[0][port]             <= fresh[read_slot[7*port +: 7]];
        end
        for (int stage = 1; stage < 3; stage++) begin
            clip_read[stage]    <= clip_read[stage-1];
            outcode_read[stage] <= outcode_read[stage-1];
            fresh_read[stage]   <= fresh_read[stage-1];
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
        .bist_expect   (bist_expect),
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
        .bist_expect   (bist_expect),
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
        .bist_expect   (bist_expect),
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
        .bist_expect   (bist_expect),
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
        .bist_expect   (bist_expect),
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
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (bist_fail[5])
    );
endmodule
