// Tile binner

module tiler #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_clk,
    input  logic         test_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,
    input  logic         bist_start,
    input  logic [4:0]   bist_select,
    output logic [4:0]   bist_done,
    output logic [4:0]   bist_pass,
    input  logic         vtx_valid,
    output logic         vtx_ready,
    input  logic [127:0] vtx_data,
    input  logic [6:0]   vtx_slot,
    input  logic         prim_valid,
    output logic         prim_ready,
    input  logic [63:0]  prim_data,
    output logic         clip_valid,
    input  logic         clip_ready,
    output logic [127:0] clip_data,
    output logic         clip_format,
    output logic         clip_last,
    output logic         axi_awvalid,
    input  logic         axi_awready,
    output logic [39:0]  axi_awaddr,
    output logic         axi_wvalid,
    input  logic         axi_wready,
    output logic [255:0] axi_wdata,
    output logic [31:0]  axi_wstrb,
    input  logic         axi_bvalid,
    output logic         axi_bready,
    input  logic [1:0]   axi_bresp
);
    localparam int EDGE_WIDTH = 52;

    // Lane groups are 2x1, 2x2 or 4x2 tiles, and a bank tile is its group
    localparam int GROUP_WIDTH  = LANES == 8 ? 4 : 2;
    localparam int GROUP_HEIGHT = LANES / GROUP_WIDTH;
    localparam int TILE_BITS    = 12 - $clog2(LANES);

    // Stop on any other lane count. Verilator takes an elaboration $fatal as
    // a warning, which -Wno-fatal lets through, so a missing module stops it.
    if (LANES != 2 && LANES != 4 && LANES != 8) begin : gen_lanes_check
        $fatal(1, "LANES must be 2, 4 or 8");
        tiler_lanes_unsupported u_lanes_unsupported ();
    end

    // Resets and test clock
    logic rst;
    logic gate_rst;
    logic port_rst;
    logic test_clock;
    logic test_rst;

    tiler_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst       (rst),
        .rst_gate  (gate_rst),
        .rst_port  (port_rst)
    );

    tiler_clock_mux u_test_clock_mux (
        .clock_a   (test_clk),
        .clock_b   (clk),
        .select    (test_mode),
        .clock_out (test_clock)
    );

    tiler_reset_sync #(
        .GATE_BRANCH (1'b0),
        .PORT_BRANCH (1'b0)
    ) u_test_reset_sync (
        .clk       (test_clock),
        .rst_n_in  (test_rst_n),
        .test_mode (test_mode),
        .rst       (test_rst),
        .rst_gate  (),
        .rst_port  ()
    );

    // Hold every ready and valid output low while the reset is asserted.
    // The registers behind them take the reset one edge later, so without
    // the gate they would offer a transfer in the reset's first cycle. The
    // units still see their own ungated signals there, and the reset
    // discards whatever they take.
    logic vertex_ready;
    logic packet_ready;
    logic clip_offer;
    logic address_valid;
    logic data_valid;
    logic response_ready;

    assign vtx_ready   = vertex_ready && !port_rst;
    assign prim_ready  = packet_ready && !port_rst;
    assign clip_valid  = clip_offer && !port_rst;
    assign axi_awvalid = address_valid && !port_rst;
    assign axi_wvalid  = data_valid && !port_rst;
    assign axi_bready  = response_ready && !port_rst;

    // Scan chains are stitched in the layout
    assign scan_out = '0;

    // BIST and the test domain
    logic             bist_run_start;
    logic [4:0]       bist_run_select;
    logic             bist_busy;
    logic [4:0]       bist_group_done;
    logic [4:0]       bist_group_pass;
    logic [4:0]       bist_enable;
    logic [4:0][10:0] bist_address;
    logic [4:0]       bist_write;
    logic [4:0]       bist_read;
    logic [4:0]       bist_data;
    logic [4:0]       bist_expect;
    logic [4:0]       bist_clear;
    logic [1:0]       bist_data_halves;
    logic             bist_data_upper;
    logic [5:0]       fail_vcache;
    logic [LANES-1:0] fail_wc_data;
    logic [LANES-1:0] fail_wc_tag;
    logic [1:0]       fail_tail;
    logic [1:0]       fail_stage;
    logic             bist_clock;
    logic             bist_clock_enable;

    tiler_testctl u_testctl (
        .test_clk       (test_clock),
        .test_rst       (test_rst),
        .clk            (clk),
        .rst            (rst),
        .bist_start_in  (bist_start),
        .bist_select_in (bist_select),
        .bist_done_out  (bist_done),
        .bist_pass_out  (bist_pass),
        .start          (bist_run_start),
        .select         (bist_run_select),
        .done           (bist_group_done),
        .pass           (bist_group_pass)
    );

    tiler_clock_gate u_cg_bist (
        .clk         (clk),
        .enable      (gate_rst || bist_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (bist_clock)
    );

    tiler_bist #(
        .LANES (LANES)
    ) u_bist (
        .clk          (bist_clock),
        .rst          (rst),
        .start        (bist_run_start),
        .select       (bist_run_select),
        .busy         (bist_busy),
        .done         (bist_group_done),
        .pass         (bist_group_pass),
        .bist_enable  (bist_enable),
        .bist_address (bist_address),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_data    (bist_data),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .data_halves  (bist_data_halves),
        .data_upper   (bist_data_upper),
        .fail_vcache  (fail_vcache),
        .fail_wc_data (fail_wc_data),
        .fail_wc_tag  (fail_wc_tag),
        .fail_tail    (fail_tail),
        .fail_stage   (fail_stage),
        .clock_enable (bist_clock_enable)
    );

    // Sweep after BIST and hold the ports until the sweeps end
    logic             bist_busy_last;
    logic             sweep;
    logic             tail_ready_after_sweep;
    logic [LANES-1:0] bank_ready_after_sweep;
    logic             functional_enable;
    logic             functional_enable_next;

    always_ff @(posedge clk) begin
        if (rst)
            bist_busy_last <= 1'b0;
        else
            bist_busy_last <= bist_busy;
    end

    assign sweep = bist_busy_last && !bist_busy;

    // Setup registers prim_ready from the next value, so both readies rise together
    assign functional_enable_next = !bist_busy && !sweep && tail_ready_after_sweep && (&bank_ready_after_sweep);

    always_ff @(posedge clk) begin
        if (rst)
            functional_enable <= 1'b0;
        else
            functional_enable <= functional_enable_next;
    end

    // Configuration
    logic        apply_valid;
    logic [7:0]  apply_address;
    logic [31:0] apply_value;
    logic        apply_done;
    logic        state_valid;
    logic [2:0]  state_address;
    logic [31:0] state_value;
    logic [5:0]  grid_width_minus1;
    logic [5:0]  grid_height_minus1;
    logic [2:0]  cull;
    logic [31:0] prim_base;
    logic [31:0] list_base;
    logic [13:0] list_links;
    logic [31:0] tail_base;
    logic        pass_active;
    logic        pass_start;
    logic        pass_wake;
    logic        flush_all;
    logic        close;
    logic        drain;
    logic        close_done;
    logic        drain_done;
    logic        outstanding_zero;
    logic        primblock_overflow;
    logic        slverr;
    logic        decerr;
    logic [31:0] received;
    logic [31:0] pieces_dropped;
    logic [31:0] triangles_binned;
    logic [11:0] blocks_written;
    logic        setup_idle;
    logic        primblock_idle;
    logic        walker_idle;
    logic        vertex_empty;

    logic [LANES-1:0]       bank_idle;
    logic [LANES-1:0]       link_overflow;
    logic [LANES-1:0][13:0] links_used;

    // Write sources: banks, primitive blocks, tail drain, completion
    localparam int SOURCES = LANES + 3;
    logic [SOURCES-1:0]         source_valid;
    logic [SOURCES-1:0]         source_rising;
    logic [SOURCES-1:0]         source_notice;
    logic [SOURCES-1:0]         source_ready;
    logic [SOURCES-1:0][39:0]   source_address;
    logic [SOURCES-1:0][255:0]  source_data;
    logic [SOURCES-1:0][31:0]   source_strobe;

    // Only the banks and the tail drain announce a valid a cycle ahead
    assign source_rising[LANES]   = 1'b0;
    assign source_rising[LANES+2] = 1'b0;

    // The tail table's announcement is a register already and serves as its notice
    assign source_notice[LANES]   = 1'b0;
    assign source_notice[LANES+1] = source_rising[LANES+1];
    assign source_notice[LANES+2] = 1'b0;

    logic config_clock;
    logic config_clock_enable;

    tiler_clock_gate u_cg_config (
        .clk         (clk),
        .enable      (gate_rst || config_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (config_clock)
    );

    tiler_config #(
        .LANES (LANES)
    ) u_config (
        .clk                (config_clock),
        .rst                (rst),
        .apply_valid        (apply_valid),
        .apply_address      (apply_address),
        .apply_value        (apply_value),
        .apply_done         (apply_done),
        .vertex_empty       (vertex_empty),
        .state_valid        (state_valid),
        .state_address      (state_address),
        .state_value        (state_value),
        .setup_idle         (setup_idle),
        .primblock_idle     (primblock_idle),
        .walker_idle        (walker_idle),
        .bank_idle          (bank_idle),
        .close_done         (close_done),
        .drain_done         (drain_done),
        .outstanding_zero   (outstanding_zero),
        .primblock_overflow (primblock_overflow),
        .link_overflow      (link_overflow),
        .slverr             (slverr),
        .decerr             (decerr),
        .received           (received),
        .triangles_binned   (triangles_binned),
        .blocks_written     (blocks_written),
        .links_used         (links_used),
        .pieces_dropped     (pieces_dropped),
        .grid_width_minus1  (grid_width_minus1),
        .grid_height_minus1 (grid_height_minus1),
        .cull               (cull),
        .prim_base          (prim_base),
        .list_base          (list_base),
        .list_links         (list_links),
        .tail_base          (tail_base),
        .pass_active        (pass_active),
        .pass_start         (pass_start),
        .pass_wake          (pass_wake),
        .flush_all          (flush_all),
        .close              (close),
        .drain              (drain),
        .done_valid         (source_valid[LANES+2]),
        .done_ready         (source_ready[LANES+2]),
        .done_address       (source_address[LANES+2]),
        .done_data          (source_data[LANES+2]),
        .done_strobe        (source_strobe[LANES+2]),
        .clock_enable       (config_clock_enable)
    );

    // Vertex stage and cache
    logic         vertex_hold;
    logic         vertex_park;
    logic         queued_state_valid;
    logic [2:0]   queued_state_address;
    logic [31:0]  queued_state_value;
    logic         accept_valid;
    logic [6:0]   accept_slot;
    logic         write_valid;
    logic [6:0]   write_slot;
    logic [127:0] write_entry;
    logic         write_clip;
    logic [5:0]   write_outcode;
    logic [20:0]  lookup_slot;
    logic [11:0]  lookup_pending;
    logic         read_valid;
    logic         read_queued;
    logic [20:0]  read_slot;
    logic [383:0] read_entry;
    logic [2:0]   read_clip;
    logic [17:0]  read_outcode;
    logic [2:0]   read_fresh;
    logic         vcache_clock;
    logic         vcache_clock_enable;
    logic         vcache_access;
    logic [1:0]   vcache_history;
    logic         vcache_recent;

    // The vertex stage stays on clk. Its phase bit and its inverted step
    // stores change in every cycle, so it has no cycle with nothing to clock.
    tiler_vertex u_vertex (
        .clk            (clk),
        .rst            (rst),
        .vtx_valid      (vtx_valid),
        .vtx_ready      (vertex_ready),
        .vtx_data       (vtx_data),
        .vtx_slot       (vtx_slot),
        .hold           (vertex_hold || !functional_enable),
        .park_open      (vertex_park),
        .queued_valid   (queued_state_valid),
        .queued_address (queued_state_address),
        .queued_value   (queued_state_value),
        .state_valid    (state_valid),
        .state_address  (state_address),
        .state_value    (state_value),
        .empty          (vertex_empty),
        .accept_valid   (accept_valid),
        .accept_slot    (accept_slot),
        .write_valid    (write_valid),
        .write_slot     (write_slot),
        .write_entry    (write_entry),
        .write_clip     (write_clip),
        .write_outcode  (write_outcode)
    );

    // The cache wrappers finish an access or a BIST read up to three cycles
    // after it is presented, so the clock runs on for three cycles after each.
    // The cache takes an accept a cycle late on the free clock, so the clock
    // runs in the cycle after it. Both are folded into one register.
    assign vcache_access = write_valid || read_valid || bist_enable[0];

    always_ff @(posedge clk)
        if (rst) begin
            vcache_history <= '0;
            vcache_recent  <= 1'b0;
        end else begin
            vcache_history <= {vcache_history[0], vcache_access};
            vcache_recent  <= accept_valid || vcache_access || (|vcache_history);
        end

    // Run the clock for each write, queued read and BIST step. A queued read
    // stands for read_valid, which settles late.
    assign vcache_clock_enable = vcache_recent || write_valid || read_queued || bist_enable[0] || bist_clear[0];

    tiler_clock_gate u_cg_vcache (
        .clk         (clk),
        .enable      (gate_rst || vcache_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (vcache_clock)
    );

    tiler_vcache u_vcache (
        .clk            (vcache_clock),
        .free_clk       (clk),
        .rst            (rst),
        .accept_valid   (accept_valid),
        .accept_slot    (accept_slot),
        .write_valid    (write_valid),
        .write_slot     (write_slot),
        .write_entry    (write_entry),
        .write_clip     (write_clip),
        .write_outcode  (write_outcode),
        .lookup_slot    (lookup_slot),
        .lookup_pending (lookup_pending),
        .read_valid     (read_valid),
        .read_slot      (read_slot),
        .read_entry     (read_entry),
        .read_clip      (read_clip),
        .read_outcode   (read_outcode),
        .read_fresh     (read_fresh),
        .bist_enable    (bist_enable[0]),
        .bist_address   (bist_address[0]),
        .bist_write     (bist_write[0]),
        .bist_read      (bist_read[0]),
        .bist_data      (bist_data[0]),
        .bist_expect    (bist_expect[0]),
        .bist_clear     (bist_clear[0]),
        .bist_fail      (fail_vcache)
    );

    // Triangle setup
    logic         triangle_valid;
    logic         triangle_ready;
    logic         triangle_bin;
    logic [2:0]   triangle_fresh;
    logic [2:0]   triangle_stale;
    logic         triangle_piece;
    logic [2:0]   triangle_held_present;
    logic [20:0]  triangle_held_index;
    logic         held_done;
    logic         held_piece;
    logic         held_opens;
    logic [2:0]   held_present;
    logic [20:0]  held_index;
    logic [20:0]  triangle_slot;
    logic [287:0] triangle_record;
    logic [23:0]  triangle_box;
    logic [74:0]  triangle_edge_dx;
    logic [74:0]  triangle_edge_dy;
    logic [3*EDGE_WIDTH-1:0] triangle_edge_origin;

    // Setup stays on clk. Its packet queues, owed counts and registered
    // prim_ready hold work that none of its ports shows.
    tiler_setup u_setup (
        .clk                  (clk),
        .rst                  (rst),
        .enable               (functional_enable_next),
        .prim_valid           (prim_valid),
        .prim_ready           (packet_ready),
        .prim_data            (prim_data),
        .clip_valid           (clip_offer),
        .clip_ready           (clip_ready),
        .clip_data            (clip_data),
        .clip_format          (clip_format),
        .clip_last            (clip_last),
        .accept_valid         (accept_valid),
        .accept_slot          (accept_slot),
        .write_valid          (write_valid),
        .write_slot           (write_slot),
        .vertex_hold          (vertex_hold),
        .vertex_park          (vertex_park),
        .queued_state_valid   (queued_state_valid),
        .queued_state_address (queued_state_address),
        .queued_state_value   (queued_state_value),
        .lookup_slot          (lookup_slot),
        .lookup_pending       (lookup_pending),
        .read_valid           (read_valid),
        .read_queued          (read_queued),
        .read_slot            (read_slot),
        .read_entry           (read_entry),
        .read_clip            (read_clip),
        .read_outcode         (read_outcode),
        .read_fresh           (read_fresh),
        .apply_valid          (apply_valid),
        .apply_address        (apply_address),
        .apply_value          (apply_value),
        .apply_done           (apply_done),
        .grid_width_minus1    (grid_width_minus1),
        .grid_height_minus1   (grid_height_minus1),
        .cull                 (cull),
        .pass_active          (pass_active),
        .pass_start           (pass_start),
        .idle                 (setup_idle),
        .received             (received),
        .pieces_dropped       (pieces_dropped),
        .triangle_valid       (triangle_valid),
        .triangle_ready       (triangle_ready),
        .triangle_bin         (triangle_bin),
        .triangle_fresh       (triangle_fresh),
        .triangle_stale       (triangle_stale),
        .triangle_piece       (triangle_piece),
        .triangle_held_present (triangle_held_present),
        .triangle_held_index  (triangle_held_index),
        .held_done            (held_done),
        .held_piece           (held_piece),
        .held_opens           (held_opens),
        .held_present         (held_present),
        .held_index           (held_index),
        .triangle_slot        (triangle_slot),
        .triangle_record      (triangle_record),
        .triangle_box         (triangle_box),
        .triangle_edge_dx     (triangle_edge_dx),
        .triangle_edge_dy     (triangle_edge_dy),
        .triangle_edge_origin (triangle_edge_origin)
    );

    // Primitive block writer
    logic                    walk_valid;
    logic                    walk_notice;
    logic                    walk_ready;
    logic [31:0]             walk_pointer;
    logic [23:0]             walk_box;
    logic [74:0]             walk_edge_dx;
    logic [74:0]             walk_edge_dy;
    logic [3*EDGE_WIDTH-1:0] walk_edge_origin;
    logic                    primblock_clock;
    logic                    primblock_clock_enable;

    tiler_clock_gate u_cg_primblock (
        .clk         (clk),
        .enable      (gate_rst || primblock_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (primblock_clock)
    );

    tiler_primblock u_primblock (
        .clk               (primblock_clock),
        .rst               (rst),
        .setup_valid       (triangle_valid),
        .setup_ready       (triangle_ready),
        .setup_bin         (triangle_bin),
        .setup_fresh       (triangle_fresh),
        .setup_stale       (triangle_stale),
        .setup_piece       (triangle_piece),
        .setup_held_present (triangle_held_present),
        .setup_held_index  (triangle_held_index),
        .held_done         (held_done),
        .held_piece        (held_piece),
        .held_opens        (held_opens),
        .held_present      (held_present),
        .held_index        (held_index),
        .setup_slot        (triangle_slot),
        .setup_record      (triangle_record),
        .setup_box         (triangle_box),
        .setup_edge_dx     (triangle_edge_dx),
        .setup_edge_dy     (triangle_edge_dy),
        .setup_edge_origin (triangle_edge_origin),
        .walk_valid        (walk_valid),
        .walk_notice       (walk_notice),
        .walk_ready        (walk_ready),
        .walk_pointer      (walk_pointer),
        .walk_box          (walk_box),
        .walk_edge_dx      (walk_edge_dx),
        .walk_edge_dy      (walk_edge_dy),
        .walk_edge_origin  (walk_edge_origin),
        .write_valid       (source_valid[LANES]),
        .write_ready       (source_ready[LANES]),
        .write_address     (source_address[LANES]),
        .write_data        (source_data[LANES]),
        .write_strobe      (source_strobe[LANES]),
        .prim_base         (prim_base),
        .pass_active       (pass_active),
        .pass_start        (pass_start),
        .pass_wake         (pass_wake),
        .close             (close),
        .close_done        (close_done),
        .overflow          (primblock_overflow),
        .blocks_written    (blocks_written),
        .triangles_binned  (triangles_binned),
        .idle              (primblock_idle),
        .bist_enable       (bist_enable[4]),
        .bist_address      (bist_address[4]),
        .bist_write        (bist_write[4]),
        .bist_read         (bist_read[4]),
        .bist_data         (bist_data[4]),
        .bist_expect       (bist_expect[4]),
        .bist_clear        (bist_clear[4]),
        .bist_fail         (fail_stage),
        .clock_enable      (primblock_clock_enable)
    );

    // Tile walker
    logic [LANES-1:0]                  group_valid;
    logic [LANES-1:0]                  group_ready;
    logic [LANES-1:0]                  group_ready_next;
    logic [TILE_BITS-1:0]              group_tile;
    logic [31:0]                       group_pointer;
    logic [LANES-1:0][2:0]             group_carry;
    logic [LANES-1:0][2:0][1:0]        group_sign;
    logic                              walker_clock;
    logic                              walker_clock_enable;

    tiler_clock_gate u_cg_walker (
        .clk         (clk),
        .enable      (gate_rst || walker_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (walker_clock)
    );

    tiler_walker #(
        .EDGE_WIDTH   (EDGE_WIDTH),
        .GROUP_WIDTH  (GROUP_WIDTH),
        .GROUP_HEIGHT (GROUP_HEIGHT)
    ) u_walker (
        .clk            (walker_clock),
        .rst            (rst),
        .triangle_valid (walk_valid),
        .triangle_notice (walk_notice),
        .triangle_ready (walk_ready),
        .pointer        (walk_pointer),
        .box            (walk_box),
        .edge_dx        (walk_edge_dx),
        .edge_dy        (walk_edge_dy),
        .edge_origin    (walk_edge_origin),
        .group_valid    (group_valid),
        .group_ready    (group_ready),
        .group_ready_next (group_ready_next),
        .group_tile     (group_tile),
        .group_pointer  (group_pointer),
        .group_carry    (group_carry),
        .group_sign     (group_sign),
        .idle           (walker_idle),
        .clock_enable   (walker_clock_enable)
    );

    // Lanes, list banks and the tail table
    logic [LANES-1:0]        append_valid;
    logic [LANES-1:0]        append_ready;
    logic [LANES-1:0][TILE_BITS-1:0] append_tile;
    logic [LANES-1:0][31:0]  append_pointer;
    logic [LANES-1:0]        tail_request;
    logic [LANES-1:0]        tail_ready;
    logic [LANES-1:0]        tail_write;
    logic [LANES-1:0][TILE_BITS-1:0] tail_tile;
    logic [LANES-1:0][32:0]  tail_entry;
    logic [LANES-1:0]        tail_response;
    logic [LANES-1:0][32:0]  tail_read_entry;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        logic lane_clock;
        logic lane_clock_enable;

        tiler_clock_gate u_cg (
            .clk         (clk),
            .enable      (gate_rst || lane_clock_enable),
            .test_enable (scan_en),
            .gated_clk   (lane_clock)
        );

        tiler_lane #(
            .TILE_BITS (TILE_BITS)
        ) u_lane (
            .clk            (lane_clock),
            .rst            (rst),
            .group_valid    (group_valid[lane]),
            .group_ready    (group_ready[lane]),
            .group_ready_next (group_ready_next[lane]),
            .group_tile     (group_tile),
            .group_pointer  (group_pointer),
            .group_carry    (group_carry[lane]),
            .group_sign     (group_sign[lane]),
            .append_valid   (append_valid[lane]),
            .append_ready   (append_ready[lane]),
            .append_tile    (append_tile[lane]),
            .append_pointer (append_pointer[lane]),
            .clock_enable   (lane_clock_enable)
        );
    end

    for (genvar bank = 0; bank < LANES; bank++) begin : gen_bank
        logic bank_clock;
        logic bank_clock_enable;

        tiler_clock_gate u_cg (
            .clk         (clk),
            .enable      (gate_rst || bank_clock_enable),
            .test_enable (scan_en),
            .gated_clk   (bank_clock)
        );

        tiler_listbank #(
            .BANK        (bank),
            .LANES       (LANES),
            .GROUP_WIDTH (GROUP_WIDTH),
            .TILE_BITS   (TILE_BITS)
        ) u_bank (
            .clk               (bank_clock),
            .rst               (rst),
            .append_valid      (append_valid[bank]),
            .append_ready      (append_ready[bank]),
            .append_tile       (append_tile[bank]),
            .append_pointer    (append_pointer[bank]),
            .tail_request      (tail_request[bank]),
            .tail_ready        (tail_ready[bank]),
            .tail_write        (tail_write[bank]),
            .tail_tile         (tail_tile[bank]),
            .tail_entry        (tail_entry[bank]),
            .tail_response     (tail_response[bank]),
            .tail_read_entry   (tail_read_entry[bank]),
            .write_valid       (source_valid[bank]),
            .write_rising      (source_rising[bank]),
            .write_notice      (source_notice[bank]),
            .write_ready       (source_ready[bank]),
            .write_address     (source_address[bank]),
            .write_data        (source_data[bank]),
            .write_strobe      (source_strobe[bank]),
            .list_base         (list_base),
            .list_links        (list_links),
            .pass_start        (pass_start),
            .pass_wake         (pass_wake),
            .flush_all         (flush_all),
            .idle              (bank_idle[bank]),
            .link_overflow     (link_overflow[bank]),
            .links_used        (links_used[bank]),
            .sweep             (sweep),
            .ready             (bank_ready_after_sweep[bank]),
            .data_bist_enable  (bist_enable[1]),
            .data_bist_address (bist_address[1]),
            .data_bist_write   (bist_write[1]),
            .data_bist_read    (bist_read[1]),
            .data_bist_data    (bist_data[1]),
            .data_bist_halves  (bist_data_halves),
            .data_bist_expect  (bist_expect[1]),
            .data_bist_upper   (bist_data_upper),
            .data_bist_clear   (bist_clear[1]),
            .data_bist_fail    (fail_wc_data[bank]),
            .tag_bist_enable   (bist_enable[2]),
            .tag_bist_address  (bist_address[2]),
            .tag_bist_write    (bist_write[2]),
            .tag_bist_read     (bist_read[2]),
            .tag_bist_data     (bist_data[2]),
            .tag_bist_expect   (bist_expect[2]),
            .tag_bist_clear    (bist_clear[2]),
            .tag_bist_fail     (fail_wc_tag[bank]),
            .clock_enable      (bank_clock_enable)
        );
    end

    logic tail_clock;
    logic tail_clock_enable;

    tiler_clock_gate u_cg_tail (
        .clk         (clk),
        .enable      (gate_rst || tail_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (tail_clock)
    );

    tiler_tailtable #(
        .LANES     (LANES),
        .TILE_BITS (TILE_BITS)
    ) u_tail (
        .clk             (tail_clock),
        .rst             (rst),
        .tail_request    (tail_request),
        .tail_ready      (tail_ready),
        .tail_write      (tail_write),
        .tail_tile       (tail_tile),
        .tail_entry      (tail_entry),
        .tail_response   (tail_response),
        .tail_read_entry (tail_read_entry),
        .tail_base       (tail_base),
        .drain           (drain),
        .drain_done      (drain_done),
        .write_valid     (source_valid[LANES+1]),
        .write_rising    (source_rising[LANES+1]),
        .write_ready     (source_ready[LANES+1]),
        .write_address   (source_address[LANES+1]),
        .write_data      (source_data[LANES+1]),
        .write_strobe    (source_strobe[LANES+1]),
        .sweep           (sweep),
        .ready           (tail_ready_after_sweep),
        .bist_enable     (bist_enable[3]),
        .bist_address    (bist_address[3]),
        .bist_write      (bist_write[3]),
        .bist_read       (bist_read[3]),
        .bist_data       (bist_data[3]),
        .bist_expect     (bist_expect[3]),
        .bist_clear      (bist_clear[3]),
        .bist_fail       (fail_tail),
        .clock_enable    (tail_clock_enable)
    );

    // AXI write master
    logic axi_clock;
    logic axi_clock_enable;

    tiler_clock_gate u_cg_axi (
        .clk         (clk),
        .enable      (gate_rst || axi_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (axi_clock)
    );

    tiler_axi #(
        .SOURCES (SOURCES)
    ) u_axi (
        .clk              (axi_clock),
        .rst              (rst),
        .source_valid     (source_valid),
        .source_rising    (source_rising),
        .source_notice    (source_notice),
        .source_ready     (source_ready),
        .source_address   (source_address),
        .source_data      (source_data),
        .source_strobe    (source_strobe),
        .axi_awvalid      (address_valid),
        .axi_awready      (axi_awready),
        .axi_awaddr       (axi_awaddr),
        .axi_wvalid       (data_valid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (response_ready),
        .axi_bresp        (axi_bresp),
        .pass_start       (pass_start),
        .pass_wake        (pass_wake),
        .outstanding_zero (outstanding_zero),
        .slverr           (slverr),
        .decerr           (decerr),
        .clock_enable     (axi_clock_enable)
    );
endmodule
