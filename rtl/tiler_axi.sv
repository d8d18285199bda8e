// AXI write master

module tiler_axi #(
    parameter int SOURCES = 7
) (
    input  logic                      clk,
    input  logic                      rst,

    input  logic [SOURCES-1:0]        source_valid,
    input  logic [SOURCES-1:0]        source_rising,
    input  logic [SOURCES-1:0]        source_notice,
    output logic [SOURCES-1:0]        source_ready,
    input  logic [SOURCES-1:0][39:0]  source_address,
    input  logic [SOURCES-1:0][255:0] source_data,
    input  logic [SOURCES-1:0][31:0]  source_strobe,

    output logic                      axi_awvalid,
    input  logic                      axi_awready,
    output logic [39:0]               axi_awaddr,
    output logic                      axi_wvalid,
    input  logic                      axi_wready,
    output logic [255:0]              axi_wdata,
    output logic [31:0]               axi_wstrb,
    input  logic                      axi_bvalid,
    output logic                      axi_bready,
    input  logic [1:0]                axi_bresp,

    input  logic                      pass_start,
    input  logic                      pass_wake,
    output logic                      outstanding_zero,
    output logic                      slverr,
    output logic                      decerr,

    output logic                      clock_enable
);
    localparam int MAX_OUTSTANDING = 64;
    localparam int PRIMBLOCK       = SOURCES - 3;

    logic [SOURCES-1:0] select;
    logic [SOURCES-1:0] select_next;
    logic [SOURCES-1:0] grant;
    logic [SOURCES-1:0] grant_next;
    logic [SOURCES-1:0] above_last;
    logic [SOURCES-1:0] above_next;
    logic [SOURCES-1:0] candidate;
    logic [SOURCES-1:0] upper_candidate;
    logic [SOURCES-1:0] pick;
    logic       take;
    logic       room_next;
    logic [SOURCES-1:0] grant_free;
    logic [SOURCES-1:0] grant_held;

    logic [39:0]  source_beat_address;
    logic [255:0] source_beat_data;
    logic [31:0]  source_beat_strobe;

    logic         spare_valid;
    logic         spare_valid_next;
    logic [39:0]  spare_address;
    logic [255:0] spare_data;
    logic [31:0]  spare_strobe;

    logic       address_free;
    logic       data_free;
    logic       stage_free;
    logic       stage_load;

    logic       response;
    logic [1:0] response_code;
    logic [6:0] outstanding;
    logic [6:0] outstanding_next;

    // The ready outputs and the wide select come from two registers decided
    // a cycle ahead, so neither waits for a valid, and the ready outputs do
    // not share the select's fanout. A beat is taken when its source is
    // valid in a granted cycle, and a granted source is always the selected one.
    assign source_ready = grant;
    assign take         = |(grant & source_valid);

    // Request for the next cycle with a valid that is not taken now, or with
    // a valid that the source says will rise.
    assign candidate = (source_valid & ~grant) | source_rising;

    // pick the lowest request above the last one taken, else the lowest
    assign above_next      = take ? ~(grant | (grant - SOURCES'(1))) : above_last;
    assign upper_candidate = candidate & above_next;

    always_comb
        if (|upper_candidate)
            pick = upper_candidate & (~upper_candidate + SOURCES'(1));
        else
            pick = candidate & (~candidate + SOURCES'(1));

    // With no request, park on the primitive block writer, whose valid gives
    // no notice, so that its next beat is taken in its first cycle.
    assign select_next = (|candidate) ? pick : SOURCES'(1) << PRIMBLOCK;

    // Grant only when a beat can be taken next cycle. The grant is decided
    // for a free and a held stage, and stage_free picks one last, so that
    // axi_awready and axi_wready pass through a single select.
    assign grant_free = room_next ? select_next : '0;
    assign grant_held = room_next && !stage_load ? select_next : '0;
    assign grant_next = stage_free ? grant_free : grant_held;

    always_ff @(posedge clk)
        if (rst) begin
            select     <= '0;
            grant      <= '0;
            above_last <= '1;
        end else begin
            select     <= select_next;
            grant      <= grant_next;
            above_last <= above_next;
        end

    // select the source's beat
    always_comb begin
        source_beat_address = '0;
        source_beat_data    = '0;
        source_beat_strobe  = '0;
        for (int source = 0; source < SOURCES; source++) begin
            source_beat_address = source_beat_address | (source_address[source] & {40{select[source]}});
            source_beat_data    = source_beat_data    | (source_data[source]    & {256{select[source]}});
            source_beat_strobe  = source_beat_strobe  | (source_strobe[source]  & {32{select[source]}});
        end
    end

    // Hold a beat taken while the stage still waits in the spare register.
    // Nothing is granted while it is full, so axi_awready and axi_wready
    // reach only the stage, this flag and the next grant.
    assign address_free = !axi_awvalid || axi_awready;
    assign data_free    = !axi_wvalid || axi_wready;
    assign stage_free   = address_free && data_free;
    assign stage_load   = spare_valid || take;

    assign spare_valid_next = stage_load && !stage_free;

    always_ff @(posedge clk)
        if (rst)
            spare_valid <= 1'b0;
        else
            spare_valid <= spare_valid_next;

    // follow the selected beat while the spare register is empty
    always_ff @(posedge clk)
        if (!spare_valid) begin
            spare_address <= source_beat_address;
            spare_data    <= source_beat_data;
            spare_strobe  <= source_beat_strobe;
        end

    // track the two handshakes of the stage
    always_ff @(posedge clk)
        if (rst) begin
            axi_awvalid <= 1'b0;
            axi_wvalid  <= 1'b0;
        end else if (stage_free) begin
            axi_awvalid <= stage_load;
            axi_wvalid  <= stage_load;
        end else begin
            axi_awvalid <= axi_awvalid && !axi_awready;
            axi_wvalid  <= axi_wvalid && !axi_wready;
        end

    // Load each channel's register whenever it is free. A load that takes
    // no beat, or that comes while the other channel still waits, leaves the
    // valid low, and a taken beat is loaded again from the spare register
    // once both channels are free. The choice is an and-or rather than a
    // select, so that flat synthesis removes the stage and spare bits that
    // every source ties to a constant.
    always_ff @(posedge clk)
        if (address_free)
            axi_awaddr <= (spare_address & {40{spare_valid}}) | (source_beat_address & {40{!spare_valid}});

    always_ff @(posedge clk)
        if (data_free) begin
            axi_wdata <= (spare_data & {256{spare_valid}}) | (source_beat_data & {256{!spare_valid}});
            axi_wstrb <= (spare_strobe & {32{spare_valid}}) | (source_beat_strobe & {32{!spare_valid}});
        end

    // Register each response before it is counted, so that axi_bvalid and
    // axi_bresp reach only flip-flops. The count then runs a cycle late,
    // which only delays outstanding_zero and a grant at the limit.
    always_ff @(posedge clk)
        if (rst)
            response <= 1'b0;
        else
            response <= axi_bvalid && axi_bready;

    always_ff @(posedge clk)
        response_code <= axi_bresp;

    // Count a write from the cycle it is taken, not from its AW handshake,
    // so that outstanding_zero also covers a beat still in the master.
    assign outstanding_next = outstanding + 7'(take) - 7'(response);

    always_ff @(posedge clk)
        if (rst)
            outstanding <= '0;
        else
            outstanding <= outstanding_next;

    assign outstanding_zero = (outstanding == '0);

    assign room_next = outstanding_next < 7'(MAX_OUTSTANDING);

    // accept responses outside reset
    always_ff @(posedge clk)
        if (rst)
            axi_bready <= 1'b0;
        else
            axi_bready <= 1'b1;

    // hold error responses for the pass
    always_ff @(posedge clk)
        if (rst || pass_start) begin
            slverr <= 1'b0;
            decerr <= 1'b0;
        end else if (response) begin
            slverr <= slverr || (response_code == 2'd2);
            decerr <= decerr || (response_code == 2'd3);
        end

    // Run the clock while a beat is announced, offered or held, a write is
    // outstanding, a response is still to be counted, or bready is still to
    // rise after reset. The outstanding count stands for axi_bvalid, so that
    // no port reaches the enable. The sources' notices stand for
    // source_rising, which settles late in the banks.
    assign clock_enable = pass_wake || (|source_valid) || (|source_notice) || axi_awvalid || axi_wvalid
                       || !outstanding_zero || response || !axi_bready;
endmodule
