// Tile binner testbench

module tiler_tb;
  import tiler_tb_pkg::*;

  localparam longint SWEEP_CYCLES = 2048;
  localparam longint SWEEP_SLACK = 48;
  localparam longint STALL_CYCLES = 40000;
  localparam longint BIST_LIMIT = 60000;
  localparam logic [4:0] BIST_ALL = 5'b11111;

  real clk_period = 0.9375;
  real test_period = 20.0;

  logic clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_rst_n = 1'b0;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_start = 1'b0;
  logic [4:0]   bist_select;
  logic         request_start = 1'b0;
  logic [4:0]   request_select = '0;
  logic [4:0]   bist_done;
  logic [4:0]   bist_pass;

  logic         vtx_valid;
  logic         vtx_ready;
  logic [127:0] vtx_data;
  logic [6:0]   vtx_slot;
  logic         prim_valid;
  logic         prim_ready;
  logic [63:0]  prim_data;
  logic         clip_valid;
  logic         clip_ready;
  logic [127:0] clip_data;
  logic         clip_format;
  logic         clip_last;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;

  // Count edges, mirror reset synchronisers
  longint cycle = 0;
  longint test_cycle = 0;
  logic   rst_meta = 1'b0;
  logic   rst_sync = 1'b0;
  logic   test_meta = 1'b0;
  logic   test_sync = 1'b0;
  logic   test_sync_last = 1'b0;

  logic   frontend_go = 1'b0;
  logic   frontend_probe = 1'b0;
  logic   frontend_finished;
  int     frontend_accepted;
  int     completions;
  logic   memory_idle;

  string  test_name;
  string  step = "loading the case";
  longint cycle_limit = 0;

  tiler dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_clk    (test_clk),
    .test_rst_n  (test_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_start  (bist_start),
    .bist_select (bist_select),
    .bist_done   (bist_done),
    .bist_pass   (bist_pass),
    .vtx_valid   (vtx_valid),
    .vtx_ready   (vtx_ready),
    .vtx_data    (vtx_data),
    .vtx_slot    (vtx_slot),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .clip_valid  (clip_valid),
    .clip_ready  (clip_ready),
    .clip_data   (clip_data),
    .clip_format (clip_format),
    .clip_last   (clip_last),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

  tiler_tb_frontend u_frontend (
    .clk         (clk),
    .cycle       (cycle),
    .reset       (!rst_meta),
    .go          (frontend_go),
    .probe       (frontend_probe),
    .vtx_valid   (vtx_valid),
    .vtx_ready   (vtx_ready),
    .vtx_data    (vtx_data),
    .vtx_slot    (vtx_slot),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .clip_valid  (clip_valid),
    .clip_ready  (clip_ready),
    .clip_data   (clip_data),
    .clip_format (clip_format),
    .clip_last   (clip_last),
    .finished    (frontend_finished),
    .accepted    (frontend_accepted)
  );

  tiler_tb_l2 u_l2 (
    .clk           (clk),
    .cycle         (cycle),
    .reset         (!rst_meta),
    .sampled_reset (!rst_sync),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .completions   (completions),
    .idle          (memory_idle)
  );

  // Generate the clocks
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      test_clk = 1'b1;
      #(test_period / 2.0) test_clk = 1'b0;
      #(test_period / 2.0);
    end
  end
  /* verilator lint_on ZERODLY */

  // Mirror the reset synchronisers
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_meta <= rst_n;
    rst_sync <= rst_meta;
  end

  always @(posedge test_clk) begin
    test_cycle <= test_cycle + 1;
    test_meta <= test_rst_n;
    test_sync <= test_meta;
    test_sync_last <= test_sync;
  end

  // Drive BIST start and select
  logic [4:0] late_select = '0;
  logic [4:0] select_driven = '0;
  logic [4:0] select_delayed = '0;

  always @(posedge test_clk) begin
    bist_start <= request_start;
    select_driven <= request_select;
  end

  // Delay each select bit named by +late_select to the first clk edge after
  // start, as a synchroniser bit that resolves one cycle late would do.
  always @(posedge clk) select_delayed <= select_driven;
  assign bist_select = (select_driven & ~late_select) | (select_delayed & late_select);

  // See each pass bit named by +late_pass one test_clk cycle late, as its
  // synchroniser would show it when it resolves late. Test mode bypasses
  // the synchronisers.
  logic [4:0] late_pass = '0;
  logic [4:0] pass_delayed = '0;
  logic [4:0] pass_seen;

  always @(posedge test_clk) pass_delayed <= bist_pass;
  assign pass_seen = test_mode ? bist_pass : (bist_pass & ~late_pass) | (pass_delayed & late_pass);

  // Set the test profile
  function automatic void set_profile(string name);
    aw_gap = 0;
    w_gap = 0;
    b_latency_min = 20;
    b_latency_max = 20;
    b_hold_period = 0;
    b_hold_length = 0;
    clip_gap = 0;
    idle_noise = 1;
    slverr_write = -1;
    decerr_write = -1;
    completion_error = 0;
    require_full = 0;
    case (name)
      "workload": idle_noise = 0;
      "large": ;
      "config": begin
        aw_gap = 10;
        w_gap = 10;
        b_latency_min = 4;
        b_latency_max = 40;
      end
      "clip": begin
        clip_gap = 30;
        b_latency_min = 8;
        b_latency_max = 24;
      end
      "hazards": begin
        aw_gap = 5;
        w_gap = 5;
        b_latency_min = 2;
        b_latency_max = 30;
      end
      "overflow": begin
        b_latency_min = 10;
        b_latency_max = 40;
      end
      "passes": begin
        aw_gap = 10;
        w_gap = 20;
        b_latency_min = 1;
        b_latency_max = 40;
        completion_error = 1;
      end
      "backpressure": begin
        aw_gap = 25;
        w_gap = 25;
        b_latency_min = 65;
        b_latency_max = 85;
        b_hold_period = 700;
        b_hold_length = 150;
        require_full = 1;
      end
      "reset_clk", "reset_test", "bist": begin
        b_latency_min = 8;
        b_latency_max = 40;
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endfunction

  // Watch the clk domain
  typedef enum int {READY_HELD, READY_FREE, READY_BIST} ready_state_e;
  ready_state_e ready_state = READY_HELD;
  longint reset_end = -1;
  longint ready_earliest = -1;
  longint ready_latest = -1;
  bit     rise_with_both = 0;
  bit     presented_from_start = 0;
  longint last_progress = 0;
  longint last_vertex = -1;
  longint writes_seen = 0;

  // Mark where the write master has nothing to do
  longint sweep_quiet_from = -1;
  logic [327:0] payload_last = '0;

  // Time BIST at the pins
  typedef enum int {BIST_LOW, BIST_RUN, BIST_HELD, BIST_CLEARING} bist_state_e;
  bist_state_e bist_state = BIST_LOW;
  longint bist_begin = -1;
  longint bist_end = -1;
  longint group_done[5];
  int     bist_runs = 0;
  int     runs_taken = 0;
  logic   start_seen = 1'b0;
  logic [4:0] done_last = '0;

  bit was_in_reset = 1'b0;

  // Watch every ready and valid output with its partner's signal
  logic [5:0] handshake;
  logic [5:0] partner;
  logic [5:0] handshake_last = '0;
  logic [5:0] partner_last = '0;
  logic [5:0] exposed = '0;

  assign handshake = {vtx_ready, prim_ready, clip_valid, axi_awvalid, axi_wvalid, axi_bready};
  assign partner = {vtx_valid, prim_valid, clip_ready, axi_awready, axi_wready, axi_bvalid};

  function automatic string handshake_names(logic [5:0] bits);
    string names[6] = '{"vtx_ready", "prim_ready", "clip_valid", "axi_awvalid", "axi_wvalid", "axi_bready"};
    string text = "";
    for (int i = 0; i < 6; i++)
      if (bits[5 - i]) text = text.len() == 0 ? names[i] : {text, " ", names[i]};
    return text.len() == 0 ? "none" : text;
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    longint origin;
    string cause;
    // Test mode bypasses the reset synchroniser
    in_reset = cycle >= 2 && (test_mode ? !rst_n : !rst_sync);

    // Note the outputs that were high with no transfer as the reset took effect
    if (in_reset && !was_in_reset) begin
      exposed <= exposed | (handshake_last & ~partner_last);
      $display("[%0d] reset in effect; high with no transfer in the cycle before: %s", cycle,
               handshake_names(handshake_last & ~partner_last));
    end

    // Check outputs in reset, from the second edge after rst_n falls
    if (in_reset) begin
      if (handshake != 0)
        fail($sformatf("cycle %0d: in reset, vtx_ready %b prim_ready %b clip_valid %b awvalid %b wvalid %b bready %b%s",
                       cycle, vtx_ready, prim_ready, clip_valid, axi_awvalid, axi_wvalid, axi_bready,
                       (handshake & partner) != 0 ? {", a transfer on ", handshake_names(handshake & partner)} : ""));
      ready_state <= READY_HELD;
      reset_end <= -1;
      ready_earliest <= -1;
      ready_latest <= -1;
      sweep_quiet_from <= -1;
    end else if (cycle >= 2) begin
      if (!axi_bready && !was_in_reset)
        fail($sformatf("cycle %0d: bready low outside reset", cycle));

      // Open the sweep window
      if (reset_end < 0 && ready_state == READY_HELD) begin
        reset_end <= cycle - 1;
        ready_earliest <= cycle - 1 + SWEEP_CYCLES;
        ready_latest <= cycle - 1 + SWEEP_CYCLES + SWEEP_SLACK;
        presented_from_start <= vtx_valid && prim_valid;

        // The master runs in the first cycle out of reset, while bready rises
        sweep_quiet_from <= cycle + 1;
      end

      // Check the readies rise
      origin = ready_state == READY_BIST ? bist_end : reset_end;
      cause = ready_state == READY_BIST ? "BIST" : "reset";
      if (ready_state != READY_FREE && ready_latest >= 0 && cycle - 1 > ready_latest)
        fail($sformatf("cycle %0d: readies still low %0d cycles after the %0s", cycle, cycle - 1 - origin, cause));
      if (ready_state != READY_FREE && !(ready_state == READY_BIST && cycle < bist_begin + 16)) begin
        if (clip_valid || axi_awvalid || axi_wvalid)
          fail($sformatf("cycle %0d: clip_valid %b awvalid %b wvalid %b while the readies are held",
                         cycle, clip_valid, axi_awvalid, axi_wvalid));
        if (vtx_ready || prim_ready) begin
          if (!(vtx_ready && prim_ready))
            fail($sformatf("cycle %0d: vtx_ready %b and prim_ready %b did not rise together", cycle, vtx_ready, prim_ready));
          else if (ready_earliest < 0)
            fail($sformatf("cycle %0d: readies rose before bist_done", cycle));
          else if (cycle - 1 < ready_earliest || cycle - 1 > ready_latest)
            fail($sformatf("cycle %0d: readies rose %0d cycles after the %0s, expected %0d to %0d", cycle,
                           cycle - 1 - origin, cause, ready_earliest - origin, ready_latest - origin));
          rise_with_both <= vtx_valid && prim_valid;
          ready_state <= READY_FREE;
          sweep_quiet_from <= -1;
          $display("[%0d] readies rose %0d cycles after the %0s, packet %0s, vertex %0s", cycle, cycle - 1 - origin, cause,
                   prim_valid ? "accepted" : "not presented", vtx_valid ? "accepted" : "not presented");
        end
      end

      // Time BIST start and done
      if (bist_start && !start_seen) begin
        bist_begin <= cycle;
        bist_end <= -1;
        bist_runs <= bist_runs + 1;
        foreach (group_done[g]) group_done[g] <= -1;
        ready_state <= READY_BIST;
        ready_earliest <= -1;
        ready_latest <= -1;
        if (sweep_quiet_from < 0) sweep_quiet_from <= cycle;
      end
      // The pins show the previous result until the first test_clk edge
      // that sees start
      if (ready_state == READY_BIST && bist_end < 0 && runs_taken == bist_runs) begin
        for (int g = 0; g < 5; g++)
          if (bist_done[g] && group_done[g] < 0) begin
            group_done[g] <= cycle;
            if (cycle - bist_begin < group_least(g))
              fail($sformatf("cycle %0d: bist_done %b shows %0d cycles after bist_start, before group %0d can finish: the previous run's result",
                             cycle, bist_done, cycle - bist_begin, g));
          end
        if (bist_done == bist_select && bist_select != 0) begin
          bist_end <= cycle;
          ready_earliest <= cycle + SWEEP_CYCLES - longint'(5.0 * test_period / clk_period);
          ready_latest <= cycle + SWEEP_CYCLES + SWEEP_SLACK;
        end
      end
    end
    start_seen <= bist_start;
    was_in_reset <= in_reset;
    handshake_last <= handshake;
    partner_last <= partner;

    // Run the watchdog
    if (vtx_valid && vtx_ready) last_vertex <= cycle;
    if (axi_awvalid && axi_awready) writes_seen <= writes_seen + 1;
    if (vtx_valid && vtx_ready || prim_valid && prim_ready || clip_valid && clip_ready ||
        axi_awvalid && axi_awready || axi_wvalid && axi_wready || axi_bvalid && axi_bready ||
        bist_done != done_last || in_reset)
      last_progress <= cycle;
    if (cycle - last_progress > STALL_CYCLES)
      fail($sformatf("cycle %0d: no progress for %0d cycles while %s; %s; %0d of %0d completion records",
                     cycle, STALL_CYCLES, step, u_frontend.describe(), completions, passes));
    if (cycle_limit > 0 && cycle > cycle_limit)
      fail($sformatf("cycle %0d: run limit reached while %s; %s; %0d of %0d completion records",
                     cycle, step, u_frontend.describe(), completions, passes));
  end

  always @(posedge clk) done_last <= bist_done;

  // Check that the AW and W payload holds while the write master is idle.
  // Its output registers sit behind its clock gate, so a change means that
  // the gate ran with no write, response or bready edge to serve.
  always @(posedge clk) begin
    logic [327:0] payload;
    payload = {axi_awaddr, axi_wdata, axi_wstrb};
    if (sweep_quiet_from >= 0 && cycle > sweep_quiet_from && payload !== payload_last)
      fail($sformatf("cycle %0d: AW or W payload changed with no write to make, %0s; awaddr %h wstrb %h",
                     cycle, ready_state == READY_BIST ? "during BIST or the sweep after it" : "during the sweep after reset",
                     axi_awaddr, axi_wstrb));
    payload_last <= payload;
  end

  // Count clk resets
  int clk_resets = 0;
  always @(negedge rst_n) clk_resets++;

  // Watch the test domain
  logic [4:0] run_select = '0;
  logic [4:0] done_before = '0;
  logic [4:0] pass_before = '0;
  longint clearing_deadline = 0;
  logic start_before = 1'b0;
  int held_resets = 0;

  always @(posedge test_clk) begin
    // Registered outputs clear one cycle after the synchronised reset
    if (test_cycle >= 3 && !test_sync) begin
      if (!test_sync_last && (bist_done != 0 || bist_pass != 0))
        fail($sformatf("test cycle %0d: bist_done %b bist_pass %b in test reset", test_cycle, bist_done, bist_pass));
      bist_state <= BIST_LOW;
    end else if (test_cycle >= 2 && test_meta) begin
      case (bist_state)
        BIST_LOW:
          if (bist_done != 0 || bist_pass != 0)
            fail($sformatf("test cycle %0d: bist_done %b bist_pass %b with no BIST started", test_cycle, bist_done, bist_pass));
        BIST_RUN: begin
          // Read the pins themselves here, because a start clears them with
          // no synchroniser on the way
          for (int g = 0; g < 5; g++)
            if ((bist_done[g] || bist_pass[g]) && cycle - bist_begin < group_least(g))
              fail($sformatf("test cycle %0d: bist_done %b bist_pass %b %0d cycles after bist_start, before group %0d can finish: the previous run's result",
                             test_cycle, bist_done, bist_pass, cycle - bist_begin, g));
          if ((bist_pass & ~run_select) != 0)
            fail($sformatf("test cycle %0d: bist_pass %b for groups not selected (%b)", test_cycle, bist_pass, run_select));
          if ((bist_done & ~run_select) != 0)
            fail($sformatf("test cycle %0d: bist_done %b for groups not selected (%b)", test_cycle, bist_done, run_select));
          if ((done_before & ~bist_done) != 0)
            fail($sformatf("test cycle %0d: bist_done fell from %b to %b", test_cycle, done_before, bist_done));
          if (((pass_before ^ pass_seen) & done_before) != 0)
            fail($sformatf("test cycle %0d: bist_pass changed from %b to %b after done", test_cycle, pass_before, pass_seen));
          if (bist_done == run_select) begin
            bist_state <= BIST_HELD;
            held_resets <= clk_resets;
          end
        end
        BIST_HELD:
          if (clk_resets != held_resets) begin
            bist_state <= BIST_CLEARING;
            clearing_deadline <= test_cycle + 6;
          end else if (bist_done != done_before || pass_seen != pass_before)
            fail($sformatf("test cycle %0d: bist_done %b bist_pass %b changed after the run", test_cycle, bist_done, pass_seen));
        BIST_CLEARING:
          if (bist_done == 0 && pass_seen == 0) begin
            $display("[%0d] bist_done and bist_pass cleared by the clk reset", cycle);
            bist_state <= BIST_LOW;
          end else if (test_cycle > clearing_deadline)
            fail($sformatf("test cycle %0d: bist_done %b bist_pass %b still set after the clk reset", test_cycle, bist_done, bist_pass));
        default: ;
      endcase

      // Begin a run on start, which clears the previous result
      if (bist_start && !start_before) begin
        bist_state <= BIST_RUN;
        run_select <= bist_select;
      end
    end
    done_before <= bist_start && !start_before ? '0 : bist_done;
    pass_before <= bist_start && !start_before ? '0 : pass_seen;
    if (bist_start && !start_before) runs_taken <= runs_taken + 1;
    start_before <= bist_start;
  end

  // Test mode runs the test registers on clk, so their outputs change only as clk rises
  always @(bist_done or bist_pass)
    if (test_mode && !clk)
      fail($sformatf("cycle %0d: bist_done %b bist_pass %b changed while clk was low in test mode",
                     cycle, bist_done, bist_pass));

  // Sequence the steps
  task automatic note(string text);
    step = text;
    $display("[%0d] %s", cycle, text);
  endtask

  task automatic release_resets();
    #120;
    @(negedge test_clk) test_rst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    note("resets released, waiting for the sweep");
  endtask

  // Drop rst_n for length cycles, at the given fraction of a cycle after an edge
  /* verilator lint_off ZERODLY */
  task automatic pulse_clk_reset(int length = 6, real phase = 0.5);
    @(posedge clk);
    #(phase * clk_period) rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(phase * clk_period) rst_n = 1'b1;
  endtask
  /* verilator lint_on ZERODLY */

  // Reset in mid-traffic once the condition of the step holds
  task automatic reset_in_traffic(int step, int length, real phase);
    string condition;
    bit finished;
    wait (frontend_accepted >= 50 || frontend_finished && completions == passes);
    case (step)
      0: begin
        condition = "writes and vertices in flight together";
        wait (axi_awvalid && writes_seen >= 4 && last_vertex >= 0 && cycle - last_vertex <= 8 ||
              frontend_finished && completions == passes);
      end
      1: begin
        condition = "a write held by the L2";
        aw_gap = 100;
        w_gap = 100;
        wait (axi_awvalid && axi_wvalid && !axi_awready && !axi_wready || frontend_finished && completions == passes);
      end
      2: begin
        condition = "a clip beat held by the clipper";
        clip_gap = 100;
        wait (clip_valid && !clip_ready || frontend_finished && completions == passes);
      end
      3: begin
        condition = "a vertex and a packet presented";
        wait (vtx_valid && prim_valid && vtx_ready || frontend_finished && completions == passes);
      end
      4: begin
        condition = "the vertex port idle with writes outstanding";
        wait (!vtx_valid && vtx_ready && !memory_idle || frontend_finished && completions == passes);
      end
      default: begin
        condition = "a packet presented and a write offered";
        wait (prim_valid && prim_ready && axi_awvalid || frontend_finished && completions == passes);
      end
    endcase
    finished = frontend_finished && completions == passes;
    if (finished) begin
      fail($sformatf("the case ended before %0s", condition));
      return;
    end
    note($sformatf("clk reset of %0d cycles with %0s, after %0d items", length, condition, frontend_accepted));
    pulse_clk_reset(length, phase);
    aw_gap = 0;
    w_gap = 0;
    clip_gap = 0;
    note("clk reset released, replaying the case");
    wait_readies();
    if (!presented_from_start || !rise_with_both)
      fail("the probe packet and vertex were not accepted as the readies rose");
  endtask

  task automatic wait_readies();
    wait (ready_state == READY_FREE);
  endtask

  task automatic wait_traffic();
    note("running the case");
    wait (frontend_finished && completions == passes && memory_idle);
    repeat (64) @(posedge clk);
    $display("[%0d] case traffic complete: %0d items accepted, %0d passes", cycle, frontend_accepted, completions);
  endtask

  task automatic check_memory();
    if (!frontend_finished) fail("the front end did not finish");
    u_l2.final_check();
  endtask

  task automatic pass_run();
    repeat (8) @(posedge clk);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Run and check BIST
  task automatic run_bist(logic [4:0] groups, logic [4:0] failing, output longint cycles);
    int runs_before;
    if (failing != 0)
      note($sformatf("running BIST on groups %b, with a macro fault in groups %b", groups, failing));
    else
      note($sformatf("running BIST on groups %b", groups));
    runs_before = bist_runs;
    request_select = groups;
    request_start = 1'b1;
    wait (bist_runs != runs_before);
    wait (bist_end >= 0 || cycle > bist_begin + BIST_LIMIT);
    if (bist_end < 0) begin
      fail($sformatf("BIST on groups %b not done after %0d cycles, bist_done %b", groups, BIST_LIMIT, bist_done));
      return;
    end
    cycles = bist_end - bist_begin;
    if ((pass_seen & groups) != (groups & ~failing))
      fail($sformatf("BIST on groups %b: bist_pass %b, expected %b", groups, pass_seen, groups & ~failing));
    for (int g = 0; g < 5; g++)
      if (groups[g]) begin
        longint least = group_least(g);
        $display("[%0d] BIST group %0d done after %0d cycles, pass %b", cycle, g, group_done[g] - bist_begin, pass_seen[g]);
        if (group_done[g] - bist_begin < least)
          fail($sformatf("BIST group %0d done after %0d cycles, fewer than the %0d its %0d words need",
                         g, group_done[g] - bist_begin, least, group_words(g)));
      end
    // Hold start low for one test_clk cycle before any next start
    request_start = 1'b0;
    @(posedge test_clk);
    #1;
  endtask

  // Bound a group's run from below, at ten cycles per word (five for the
  // register-file groups)
  function automatic longint group_least(int g);
    return longint'(g >= 3 ? 10 : 5) * longint'(group_words(g));
  endfunction

  function automatic int group_words(int g);
    case (g)
      0: return 128;
      1: return 128;
      2: return 32;
      3: return 2048;
      default: return 256;
    endcase
  endfunction

  // Measure the workload phases
  function automatic void phase_span(int phase, bit triangles, output int count, output longint clocks,
                                     output longint first);
    longint last = -1;
    first = -1;
    count = 0;
    for (int i = phase_item[phase] + 1; i < phase_item[phase + 1]; i++) begin
      bit take = triangles ? item_type(i) == TYPE_PACKET && packet_kind(item_packet(i)) == KIND_TRIANGLE : is_vertex(i);
      if (!take) continue;
      if (first < 0 || accepted_at[i] < first) first = accepted_at[i];
      if (accepted_at[i] > last) last = accepted_at[i];
      count++;
    end
    if (count < 2) fail($sformatf("phase %0d has %0d %s", phase, count, triangles ? "triangles" : "vertices"));
    count--;
    clocks = last - first;
  endfunction

  // Watch the list writes of phases 3 and 5. Their start markers give the
  // pass's list base above bit 31, and the end marker of phase 3 gives the
  // pointer of its last triangle, which fills the blocks of its last group.
  logic [39:0] write_queue[$];
  longint large_end = -1;
  longint fresh_first = -1;
  longint fresh_last = -1;
  longint fresh_writes = 0;

  function automatic bit list_write(int phase, logic [39:0] address);
    logic [39:0] base;
    if (phase_item[phase] < 0) return 0;
    base = items[phase_item[phase]][71:32];
    return address >= base && address - base < 40'h20_0000;
  endfunction

  always @(posedge clk) begin
    logic [39:0] address;
    if (!rst_sync) write_queue.delete();
    else if (test_name == "workload") begin
      if (axi_awvalid && axi_awready) write_queue.push_back(axi_awaddr);
      if (axi_wvalid && axi_wready && write_queue.size() > 0) begin
        address = write_queue.pop_front();
        if (list_write(3, address) && axi_wstrb[27:24] == 4'hf && axi_wdata[223:192] == items[phase_item[4]][31:0])
          large_end = cycle;
        if (list_write(5, address)) begin
          if (fresh_first < 0) fresh_first = cycle;
          fresh_last = cycle;
          fresh_writes++;
        end
      end
    end
  end

  task automatic print_figures();
    int vertices, small_triangles, large_triangles, step_triangles;
    longint vertex_clocks, small_clocks, large_clocks, fresh_clocks, step_clocks;
    longint first, large_first;
    longint large_tiles, fresh_tiles, step_tiles;
    for (int p = 1; p <= PHASES; p++)
      if (phase_item[p] < 0) fail($sformatf("the case has no phase marker %0d", p));
    if (failed) return;
    phase_span(1, 0, vertices, vertex_clocks, first);
    phase_span(1, 1, small_triangles, small_clocks, first);
    phase_span(3, 1, large_triangles, large_clocks, large_first);
    phase_span(7, 1, step_triangles, step_clocks, first);
    if (large_end < 0) fail("no list write filled a block with the pointer of the last triangle of phase 3");
    if (fresh_writes < 2) fail($sformatf("phase 5 made %0d list writes", fresh_writes));
    if (failed) return;

    // Count phase 3 up to the write of its last append, and phase 5 from
    // its first list write to its last
    large_tiles = longint'(items[phase_item[3]][31:0]);
    large_clocks = large_end - large_first;
    fresh_tiles = fresh_writes - 1;
    fresh_clocks = fresh_last - fresh_first;
    $display("FIGURE vertices %0d", vertices);
    $display("FIGURE vertex_clocks %0d", vertex_clocks);
    $display("FIGURE small_triangles %0d", small_triangles);
    $display("FIGURE small_triangle_clocks %0d", small_clocks);
    $display("FIGURE large_tiles %0d", large_tiles);
    $display("FIGURE large_triangle_clocks %0d", large_clocks);
    $display("FIGURE fresh_tiles %0d", fresh_tiles);
    $display("FIGURE fresh_tile_clocks %0d", fresh_clocks);

    // Hold the vertex and small-triangle rates of the specification, with
    // half a clock to spare per triangle
    if (vertex_clocks > 2 * vertices)
      fail($sformatf("%0d vertices took %0d clocks, more than two each", vertices, vertex_clocks));
    if (2 * small_clocks > 3 * small_triangles)
      fail($sformatf("%0d small triangles took %0d clocks, more than 1.5 each", small_triangles, small_clocks));
    $display("vertex rate %0.3f clocks per vertex, small triangle rate %0.3f clocks per triangle",
             real'(vertex_clocks) / real'(vertices), real'(small_clocks) / real'(small_triangles));
    $display("tile rate %0.3f tiles per clock over open tiles (%0d tiles in %0d clocks)",
             real'(large_tiles) / real'(large_clocks), large_tiles, large_clocks);

    // Hold the fresh-tile rate of the specification
    $display("tile rate %0.3f tiles per clock over fresh tiles (%0d list writes after the first in %0d clocks)",
             real'(fresh_tiles) / real'(fresh_clocks), fresh_tiles, fresh_clocks);
    if (20 * fresh_tiles < 17 * fresh_clocks)
      fail($sformatf("%0d fresh tiles took %0d clocks, fewer than 0.85 per clock", fresh_tiles, fresh_clocks));

    // Hold four tiles per clock over tiles that all take the same appends
    step_tiles = longint'(items[phase_item[7]][31:0]);
    $display("tile rate %0.3f tiles per clock over 32 tiles filling together (%0d tiles in %0d clocks)",
             real'(step_tiles) / real'(step_clocks), step_tiles, step_clocks);
    if (step_tiles < 4 * step_clocks)
      fail($sformatf("%0d tiles filling together took %0d clocks, fewer than four per clock", step_tiles, step_clocks));
  endtask

  // Run the selected test
  task automatic run_test();
    string case_name;
    string case_dir;
    longint bist_cycles;
    longint rerun_cycles;
    logic [4:0] upset_groups;

    case_dir = "tests/cases";
    if (!$value$plusargs("test=%s", test_name)) fail("no +test= given");
    if (!$value$plusargs("case=%s", case_name)) fail("no +case= given");
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("late_select=%b", late_select));
    void'($value$plusargs("late_pass=%b", late_pass));
    if (late_select != 0 || late_pass != 0)
      $display("synchroniser bits resolving one cycle late: select %b, pass %b", late_select, late_pass);
    if (!failed) set_profile(test_name);
    if (!failed) load_case(case_dir, case_name);
    if (failed) return;
    cycle_limit = 300000 + 40 * (longint'(end_index) + longint'(beats.size()));

    // Place the error responses
    if (test_name == "backpressure") begin
      slverr_write = longint'(beats.size()) / 3;
      decerr_write = 2 * longint'(beats.size()) / 3;
    end
    $display("test %s: clk period %0.4f ns, test_clk period %0.1f ns", test_name, clk_period, test_period);

    // Find the macro faults. A read upset lands on the fifth read of a tag
    // or staging macro's last row once every row has been written, and a
    // write leak on the first write that masks bit 0 of a data macro. Only
    // in the reset_test run is that the first BIST.
    upset_groups = '0;
    upset_groups[1] = $test$plusargs("leak_fakeregfile_128x64=");
    upset_groups[2] = $test$plusargs("upset_fakeregfile_32x46=");
    upset_groups[4] = $test$plusargs("upset_fakeram_256x64=");
    if (upset_groups != 0 && test_name != "reset_test") begin
      fail($sformatf("test %s takes no macro fault", test_name));
      return;
    end

    case (test_name)
      "reset_clk": begin
        frontend_go = 1'b1;
        release_resets();
        wait_readies();

        // Reset six times with traffic in flight, for 4 to 9 cycles
        frontend_probe = 1'b1;
        reset_in_traffic(0, 6, 0.5);
        reset_in_traffic(1, 4, 0.2);
        reset_in_traffic(2, 9, 0.8);
        reset_in_traffic(3, 5, 0.35);
        reset_in_traffic(4, 7, 0.65);
        reset_in_traffic(5, 8, 0.5);
        if (exposed != '1)
          fail($sformatf("no reset followed a cycle with %0s high and no transfer", handshake_names(~exposed)));
        wait_traffic();
        check_memory();
        pass_run();
      end

      "reset_test": begin
        release_resets();
        wait_readies();
        run_bist(5'b10101, upset_groups & 5'b10101, bist_cycles);
        wait_readies();

        // Test the data macros alone, so that no longer group keeps the
        // banks' clocks running past the tag groups' last reads above
        run_bist(5'b00010, upset_groups & 5'b00010, bist_cycles);
        wait_readies();

        // Hold the test reset from mid-traffic to the end, since BIST may start only between passes
        frontend_go = 1'b1;
        note("running the case");
        wait (frontend_accepted >= (vertex_count + packet_count) / 2);
        @(negedge test_clk) test_rst_n = 1'b0;
        note($sformatf("test reset in mid-traffic after %0d items", frontend_accepted));
        wait_traffic();
        check_memory();
        repeat (4) @(negedge test_clk);
        test_rst_n = 1'b1;

        // Start BIST right after the reset
        @(posedge test_clk);
        #1;
        run_bist(5'b10110, 5'b00000, bist_cycles);
        wait_readies();
        pass_run();
      end

      "bist": begin
        release_resets();
        wait_readies();
        run_bist(BIST_ALL, 5'b00000, bist_cycles);
        $display("FIGURE bist_cycles %0d", bist_cycles);

        // Start again at once, on another group and then on the same one
        run_bist(5'b00100, 5'b00000, rerun_cycles);
        run_bist(5'b00100, 5'b00000, rerun_cycles);
        frontend_go = 1'b1;
        wait_readies();
        wait_traffic();
        check_memory();

        // Clear the result by clk reset
        frontend_go = 1'b0;
        note("clk reset after the BIST and the pass");
        pulse_clk_reset();
        wait_readies();
        wait (bist_state == BIST_LOW);

        // Switch to test mode with both resets low, then run BIST on clk
        note("entering test mode");
        @(negedge clk);
        rst_n = 1'b0;
        test_rst_n = 1'b0;
        repeat (2) @(negedge test_clk);
        @(negedge clk) test_mode = 1'b1;
        repeat (8) @(negedge clk);
        test_rst_n = 1'b1;
        rst_n = 1'b1;
        wait_readies();
        run_bist(5'b00100, 5'b00000, bist_cycles);
        wait_readies();
        pass_run();
      end

      default: begin
        frontend_go = 1'b1;
        release_resets();
        wait_readies();
        wait_traffic();
        check_memory();
        if (test_name == "workload") print_figures();

        // Check that the case still meets the timing it was written for
        if (test_name == "clip" && !u_frontend.clip_crowded)
          fail("no clipped triangle waited for a vertex in the vertex stage with five packets accepted behind it and one presented as clip_valid rose");
        if (test_name == "config" && !u_frontend.state_crowded)
          fail("no vertex followed a vertex-state write in the next cycle with seven vertices in the vertex stage");
        if (test_name == "clip" && !u_frontend.park_crossed)
          fail("no reader of a parked vertex was accepted after the first clip's answer and ahead of the answer to a second clipped triangle");
        if (test_name == "hazards" && !u_frontend.park_recycled)
          fail("no slot of a packet behind a reader of a parked vertex was recycled by a vertex that waited at the port");
        if (u_frontend.early_met != early_count)
          fail($sformatf("%0d of %0d early vertices waited at the port behind their vertex-state write as clip_valid rose",
                         u_frontend.early_met, early_count));
        pass_run();
      end
    endcase
  endtask

  initial run_test();

endmodule
