// BIST test controller

module tiler_testctl (
    input  logic       test_clk,
    input  logic       test_rst,
    input  logic       clk,
    input  logic       rst,

    input  logic       bist_start_in,
    input  logic [4:0] bist_select_in,
    output logic [4:0] bist_done_out,
    output logic [4:0] bist_pass_out,

    output logic       start,
    output logic [4:0] select,
    input  logic [4:0] done,
    input  logic [4:0] pass
);
    logic       start_synced;
    logic       start_previous;
    logic [3:0] start_delay;
    logic [4:0] select_synced;
    logic [4:0] done_synced;
    logic [4:0] pass_synced;
    logic [1:0] done_history [5];
    logic       start_last;
    logic       start_rise;
    logic       clearing;

    // synchronise start and select into clk
    tiler_sync u_start_sync (
        .clk (clk),
        .rst (rst),
        .d   (bist_start_in),
        .q   (start_synced)
    );

    for (genvar group = 0; group < 5; group++) begin : gen_select
        tiler_sync u_select_sync (
            .clk (clk),
            .rst (rst),
            .d   (bist_select_in[group]),
            .q   (select_synced[group])
        );
    end

    // delay the start edge
    always_ff @(posedge clk)
        if (rst) begin
            start_previous <= 1'b0;
            start_delay    <= '0;
            start          <= 1'b0;
        end else begin
            start_previous <= start_synced;
            start_delay    <= {start_delay[2:0], start_synced && !start_previous};
            start          <= start_delay[3];
        end

    // The select bits pass through separate synchronisers and can arrive one
    // cycle apart. Sample them four cycles after the start edge.
    always_ff @(posedge clk)
        if (start_delay[3])
            select <= select_synced;

    // Clear the results on the first test_clk edge that sees start rise, and
    // keep them clear until the previous run's done and pass have left the
    // synchronisers. The tester drives start from test_clk, so the test
    // registers take the pin without a synchroniser.
    assign start_rise = bist_start_in && !start_last;

    always_ff @(posedge test_clk)
        if (test_rst) begin
            start_last <= 1'b0;
            clearing   <= 1'b0;
        end else begin
            start_last <= bist_start_in;
            clearing   <= start_rise || (clearing && (|{done_synced, pass_synced}));
        end

    // synchronise results into test_clk
    for (genvar group = 0; group < 5; group++) begin : gen_result
        tiler_sync u_done_sync (
            .clk (test_clk),
            .rst (test_rst),
            .d   (done[group]),
            .q   (done_synced[group])
        );

        tiler_sync u_pass_sync (
            .clk (test_clk),
            .rst (test_rst),
            .d   (pass[group]),
            .q   (pass_synced[group])
        );

        // Hold done back two cycles so that pass, which crosses on its own
        // synchroniser, has settled before the tester sees done.
        always_ff @(posedge test_clk)
            if (test_rst || clearing)
                done_history[group] <= '0;
            else
                done_history[group] <= {done_history[group][0], done_synced[group]};

        always_ff @(posedge test_clk)
            if (test_rst || start_rise || clearing) begin
                bist_done_out[group] <= 1'b0;
                bist_pass_out[group] <= 1'b0;
            end else begin
                bist_done_out[group] <= done_synced[group] && done_history[group][1];
                bist_pass_out[group] <= pass_synced[group];
            end
    end
endmodule
