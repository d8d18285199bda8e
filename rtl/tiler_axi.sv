// AXI write master

module tiler_axi (
    input  logic              clk,
    input  logic              rst,

    input  logic [6:0]        source_valid,
    output logic [6:0]        source_ready,
    input  logic [6:0][39:0]  source_address,
    input  logic [6:0][255:0] source_data,
    input  logic [6:0][31:0]  source_strobe,

    output logic              axi_awvalid,
    input  logic              axi_awready,
    output logic [39:0]       axi_awaddr,
    output logic              axi_wvalid,
    input  logic              axi_wready,
    output logic [255:0]      axi_wdata,
    output logic [31:0]       axi_wstrb,
    input  logic              axi_bvalid,
    output logic              axi_bready,
    input  logic [1:0]        axi_bresp,

    input  logic              pass_start,
    output logic              outstanding_zero,
    output logic              slverr,
    output logic              decerr,

    output logic              clock_enable
);
    localparam int MAX_OUTSTANDING = 64;

    logic [6:0] above_last;
    logic [6:0] upper_request;
    logic [6:0] grant;
    logic       stage_free;
    logic       load;
    logic       response;
    logic [6:0] outstanding;

    logic [39:0]  grant_address;
    logic [255:0] grant_data;
    logic [31:0]  grant_strobe;

    // pick the lowest request above the last grant, else the lowest
    assign upper_request = source_valid & above_last;

    always_comb
        if (|upper_request)
            grant = upper_request & (~upper_request + 7'd1);
        else
            grant = source_valid & (~source_valid + 7'd1);

    // load when both channels of the stage are done
    assign stage_free = (!axi_awvalid || axi_awready) && (!axi_wvalid || axi_wready);
    assign load       = stage_free && (outstanding < 7'(MAX_OUTSTANDING)) && (|source_valid);

    assign source_ready = load ? grant : '0;

    // select the granted beat
    always_comb begin
        grant_address = '0;
        grant_data    = '0;
        grant_strobe  = '0;
        for (int source = 0; source < 7; source++) begin
            grant_address = grant_address | (source_address[source] & {40{grant[source]}});
            grant_data    = grant_data    | (source_data[source]    & {256{grant[source]}});
            grant_strobe  = grant_strobe  | (source_strobe[source]  & {32{grant[source]}});
        end
    end

    // rotate priority past the granted source
    always_ff @(posedge clk)
        if (rst)
            above_last <= '1;
        else if (load)
            above_last <= ~(grant | (grant - 7'd1));

    // track the two handshakes of the stage
    always_ff @(posedge clk)
        if (rst) begin
            axi_awvalid <= 1'b0;
            axi_wvalid  <= 1'b0;
        end else if (load) begin
            axi_awvalid <= 1'b1;
            axi_wvalid  <= 1'b1;
        end else begin
            axi_awvalid <= axi_awvalid && !axi_awready;
            axi_wvalid  <= axi_wvalid && !axi_wready;
        end

    // register the beat
    always_ff @(posedge clk)
        if (load) begin
            axi_awaddr <= grant_address;
            axi_wdata  <= grant_data;
            axi_wstrb  <= grant_strobe;
        end

    // Count a write from the cycle it enters the stage, not from its AW
    // handshake, so that outstanding_zero also covers a beat still waiting
    // in the stage.
    assign response = axi_bvalid && axi_bready;

    always_ff @(posedge clk)
        if (rst)
            outstanding <= '0;
        else
            outstanding <= outstanding + 7'(load) - 7'(response);

    assign outstanding_zero = (outstanding == '0);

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
            slverr <= slverr || (axi_bresp == 2'd2);
            decerr <= decerr || (axi_bresp == 2'd3);
        end

    // run the clock while a beat is offered or held, a response arrives or
    // bready is still to rise after reset
    assign clock_enable = rst || pass_start || (|source_valid) || axi_awvalid || axi_wvalid
                       || axi_bvalid || !axi_bready;
endmodule
