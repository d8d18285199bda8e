// L2 write slave and memory checker

module tiler_tb_l2
  import tiler_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         reset,
  input  logic         sampled_reset,

  input  logic         axi_awvalid,
  output logic         axi_awready = 1'b0,
  input  logic [39:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready = 1'b0,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  output logic         axi_bvalid = 1'b0,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp = 2'b00,

  output int           completions = 0,
  output logic         idle = 1'b1
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic [39:0]  address_queue[$];
  logic [255:0] data_queue[$];
  logic [31:0]  strobe_queue[$];
  longint       response_due[$];
  logic [1:0]   response_code[$];
  logic [31:0]  written[$];

  longint address_count = 0;
  longint data_count = 0;
  longint response_count = 0;
  longint write_count = 0;
  longint last_due = 0;
  int     completion_count = 0;
  longint peak = 0;
  logic [31:0] error_flags = '0;
  bit     slverr_sent = 0;
  bit     decerr_sent = 0;

  // Remember held channels
  bit address_held = 0;
  bit data_held = 0;

  function automatic void restart();
    address_queue.delete();
    data_queue.delete();
    strobe_queue.delete();
    response_due.delete();
    response_code.delete();
    written.delete();
    for (int i = 0; i < beats.size(); i++) written.push_back('0);
    address_count = 0;
    data_count = 0;
    response_count = 0;
    write_count = 0;
    last_due = 0;
    completion_count = 0;
    error_flags = '0;
    slverr_sent = 0;
    decerr_sent = 0;
    address_held = 0;
    data_held = 0;
  endfunction

  function automatic longint outstanding();
    return (address_count > data_count ? address_count : data_count) - response_count;
  endfunction

  // Check a write, choose its response
  function automatic logic [1:0] check_write(logic [39:0] address, logic [255:0] data, logic [31:0] strobe);
    longint unsigned key = longint'(address) >> 5;
    int line;
    logic [31:0] mask;
    logic [255:0] expected;
    logic [1:0] response = OKAY;

    write_count++;
    if (strobe == 0) begin
      fail($sformatf("cycle %0d: write %0d to 0x%h has no strobes", cycle, write_count, address));
      return OKAY;
    end
    if (!beat_of.exists(key)) begin
      fail($sformatf("cycle %0d: write %0d to 0x%h, which the image does not list (strobes %h)",
                     cycle, write_count, address, strobe));
      return OKAY;
    end
    line = beat_of[key];
    mask = beats[line][287:256];
    expected = beats[line][255:0];

    // Check the completion record
    if (completion_count < passes && longint'(address) == done_address[completion_count]) begin
      expected[31:0] = expected[31:0] | error_flags;
      if (strobe != '1)
        fail($sformatf("cycle %0d: completion record of pass %0d has strobes %h", cycle, completion_count, strobe));
      else if (data != expected)
        fail($sformatf("cycle %0d: completion record of pass %0d is %h, expected %h",
                       cycle, completion_count, data, expected));
      written[line] |= strobe;
      $display("[%0d] pass %0d complete: record at 0x%h, flags %h, binned %0d, %0d writes checked",
               cycle, completion_count, address, data[31:0], data[95:64], write_count);
      completion_count++;
      error_flags = '0;
      return completion_error ? SLVERR : OKAY;
    end

    // Check list, primitive and tail beats
    if ((strobe & ~mask) != 0) begin
      for (int b = 0; b < 32; b++)
        if (strobe[b] && !mask[b]) begin
          fail($sformatf("cycle %0d: write %0d to 0x%h strobes byte %0d, which the image does not expect written",
                         cycle, write_count, address, b));
          return OKAY;
        end
    end
    for (int b = 0; b < 32; b++)
      if (strobe[b] && data[8*b +: 8] != expected[8*b +: 8]) begin
        fail($sformatf("cycle %0d: write %0d to 0x%h byte %0d is %h, expected %h (data %h, expected %h, strobes %h)",
                       cycle, write_count, address, b, data[8*b +: 8], expected[8*b +: 8], data, expected, strobe));
        return OKAY;
      end
    written[line] |= strobe;

    // Inject the error responses
    if (slverr_write >= 0 && !slverr_sent && write_count >= slverr_write) begin
      slverr_sent = 1;
      error_flags[2] = 1'b1;
      response = SLVERR;
      $display("[%0d] write %0d to 0x%h answered with SLVERR", cycle, write_count, address);
    end else if (decerr_write >= 0 && !decerr_sent && write_count >= decerr_write) begin
      decerr_sent = 1;
      error_flags[3] = 1'b1;
      response = DECERR;
      $display("[%0d] write %0d to 0x%h answered with DECERR", cycle, write_count, address);
    end
    if (write_count % 4096 == 0)
      $display("[%0d] %0d writes checked, %0d outstanding", cycle, write_count, outstanding());
    return response;
  endfunction

  // Check the finished case
  function automatic void final_check();
    int missing = 0;
    int bytes = 0;
    for (int i = 0; i + 1 < beats.size(); i++) begin
      logic [31:0] mask = beats[i][287:256];
      bytes += $countones(mask);
      if ((written[i] & mask) != mask) begin
        if (missing < 4)
          $display("beat 0x%h: bytes %h expected, %h written", beats[i][335:288], mask, written[i] & mask);
        missing++;
      end
    end
    if (missing > 0)
      fail($sformatf("%0d image beats were not fully written", missing));
    else if (completion_count != passes)
      fail($sformatf("%0d completion records written, the case has %0d passes", completion_count, passes));
    else if (outstanding() != 0 || address_queue.size() != 0 || data_queue.size() != 0)
      fail($sformatf("%0d writes still outstanding at the end", outstanding()));
    else if (require_full && peak < MAX_OUTSTANDING)
      fail($sformatf("the block never had %0d writes outstanding (peak %0d)", MAX_OUTSTANDING, peak));
    else if (slverr_write >= 0 && !slverr_sent || decerr_write >= 0 && !decerr_sent)
      fail("too few writes to place the error responses");
    else
      $display("memory: %0d writes checked, %0d beats and %0d bytes written as expected, %0d passes, peak %0d outstanding",
               write_count, beats.size() - 1, bytes, completion_count, peak);
  endfunction

  // Check AXI stability
  address_stable: assert property (@(posedge clk) disable iff (reset)
      axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awaddr))
    else fail($sformatf("cycle %0d: AW changed or dropped before awready", cycle));
  data_stable: assert property (@(posedge clk) disable iff (reset)
      axi_wvalid && !axi_wready |=> axi_wvalid && $stable(axi_wdata) && $stable(axi_wstrb))
    else fail($sformatf("cycle %0d: W changed or dropped before wready", cycle));

  always @(posedge clk) begin
    if (reset) begin
      // Keep the readies high through reset when there are no gaps, as AXI
      // allows, so that a valid left high in reset makes a transfer
      restart();
      axi_awready <= aw_gap == 0;
      axi_wready <= w_gap == 0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      completions <= 0;
      idle <= 1'b1;
    end else begin
      bit response_taken;
      bit address_new;
      bit data_new;

      if (!sampled_reset) begin
        // Check address and data together
        address_new = axi_awvalid && !address_held;
        data_new = axi_wvalid && !data_held;
        if (address_new != data_new)
          fail($sformatf("cycle %0d: a new write showed AW valid %b and W valid %b", cycle, address_new, data_new));

        // Count only responses of earlier cycles, so the record must follow the last response
        if (address_new && completion_count < passes &&
            longint'(axi_awaddr) == done_address[completion_count] && outstanding() != 0)
          fail($sformatf("cycle %0d: completion record of pass %0d issued with %0d writes outstanding",
                         cycle, completion_count, outstanding()));

        // Take the cycle's transfers
        if (axi_awvalid && axi_awready) begin
          if (axi_awaddr[4:0] != 0)
            fail($sformatf("cycle %0d: write address 0x%h is not 32-byte aligned", cycle, axi_awaddr));
          address_queue.push_back(axi_awaddr);
          address_count++;
        end
        if (axi_wvalid && axi_wready) begin
          data_queue.push_back(axi_wdata);
          strobe_queue.push_back(axi_wstrb);
          data_count++;
        end
        address_held = axi_awvalid && !axi_awready;
        data_held = axi_wvalid && !axi_wready;
      end else begin
        address_held = 0;
        data_held = 0;
      end

      response_taken = axi_bvalid && axi_bready;
      if (response_taken) begin
        void'(response_due.pop_front());
        void'(response_code.pop_front());
        response_count++;
      end

      // Pair addresses with data
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        logic [1:0] response;
        longint due;
        response = check_write(address_queue.pop_front(), data_queue.pop_front(), strobe_queue.pop_front());
        due = cycle + longint'($urandom_range(b_latency_max, b_latency_min)) - 1;
        if (due < last_due) due = last_due;
        last_due = due;
        response_due.push_back(due);
        response_code.push_back(response);
      end

      if (outstanding() > peak) peak = outstanding();
      if (outstanding() > MAX_OUTSTANDING)
        fail($sformatf("cycle %0d: %0d writes outstanding", cycle, outstanding()));

      // Send responses in order
      if (axi_bvalid && !response_taken) begin
        axi_bvalid <= 1'b1;
      end else if (response_due.size() > 0 && response_due[0] <= cycle &&
                   !(b_hold_period > 0 && cycle % b_hold_period < b_hold_length)) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= response_code[0];
      end else begin
        axi_bvalid <= 1'b0;
      end

      axi_awready <= aw_gap == 0 || $urandom_range(99) >= aw_gap;
      axi_wready <= w_gap == 0 || $urandom_range(99) >= w_gap;
      completions <= completion_count;
      idle <= address_queue.size() == 0 && data_queue.size() == 0 && response_due.size() == 0;
    end
  end

endmodule
