// Four-state check that the control outputs are known after both resets
`timescale 1ns / 1ps

module rcb_xcheck_tb;

  // Clocks at their functional periods
  logic clk = 1'b0;
  logic hclk = 1'b0;
  always #0.588 clk = ~clk;
  always #1.25 hclk = ~hclk;

  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  logic [3:0] ingress_valid = '0;
  logic [3:0] ingress_ready;
  logic [35:0] ingress_addr [4] = '{default: '0};
  logic [3:0] ingress_mask [4] = '{default: '0};
  logic [127:0] ingress_data [4] = '{default: '0};

  logic l2_req_valid;
  logic [30:0] l2_req_addr;
  logic [7:0] l2_req_mask;
  logic [255:0] l2_req_data;
  logic l2_credit = 1'b0;
  logic l2_link_reset;

  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic [15:0] scan_out;

  rcb dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .ingress0_valid(ingress_valid[0]),
    .ingress0_ready(ingress_ready[0]),
    .ingress0_addr(ingress_addr[0]),
    .ingress0_mask(ingress_mask[0]),
    .ingress0_data(ingress_data[0]),
    .ingress1_valid(ingress_valid[1]),
    .ingress1_ready(ingress_ready[1]),
    .ingress1_addr(ingress_addr[1]),
    .ingress1_mask(ingress_mask[1]),
    .ingress1_data(ingress_data[1]),
    .ingress2_valid(ingress_valid[2]),
    .ingress2_ready(ingress_ready[2]),
    .ingress2_addr(ingress_addr[2]),
    .ingress2_mask(ingress_mask[2]),
    .ingress2_data(ingress_data[2]),
    .ingress3_valid(ingress_valid[3]),
    .ingress3_ready(ingress_ready[3]),
    .ingress3_addr(ingress_addr[3]),
    .ingress3_mask(ingress_mask[3]),
    .ingress3_data(ingress_data[3]),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_mask(l2_req_mask),
    .l2_req_data(l2_req_data),
    .l2_credit(l2_credit),
    .l2_link_reset(l2_link_reset),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // Unknown control outputs
  bit checking = 1'b0;
  int unknown_cycles = 0;
  int reported = 0;

  task automatic unknown(string name, string value);
    unknown_cycles++;
    if (reported < 20) begin
      $error("%s is %s at %0t", name, value, $realtime);
      reported++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(ingress_ready))
        unknown("ingress_ready", $sformatf("%b", ingress_ready));
      if ($isunknown(l2_req_valid))
        unknown("l2_req_valid", $sformatf("%b", l2_req_valid));
      if ($isunknown(l2_link_reset))
        unknown("l2_link_reset", $sformatf("%b", l2_link_reset));
      if (l2_req_valid === 1'b1 && $isunknown({l2_req_addr, l2_req_mask}))
        unknown("l2_req_addr or l2_req_mask of a request", $sformatf("%h %h", l2_req_addr, l2_req_mask));
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout))
        unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // Data outputs have no reset, so they are only noted until first used.
  bit request_data_unknown = 1'b0;
  bit read_data_unknown = 1'b0;
  int requests = 0;

  always @(negedge clk) begin
    if (checking && requests == 0 && $isunknown({l2_req_addr, l2_req_mask, l2_req_data}))
      request_data_unknown = 1'b1;
    if (l2_req_valid === 1'b1)
      requests++;
  end

  always @(negedge hclk) begin
    if (checking && $isunknown(ahb_hrdata))
      read_data_unknown = 1'b1;
  end

  // L2 returns a credit six cycles after each request, and four after a link reset.
  logic [5:0] request_delay = '0;
  logic link_reset_seen = 1'b1;
  int owed = 0;

  always @(negedge clk) begin
    request_delay = {request_delay[4:0], l2_req_valid === 1'b1};
    if (link_reset_seen && l2_link_reset === 1'b0)
      owed += 4;
    link_reset_seen = l2_link_reset !== 1'b0;
    if (request_delay[5])
      owed++;
    l2_credit = owed > 0 && l2_link_reset === 1'b0;
    if (l2_credit)
      owed--;
  end

  // AHB-Lite transfer, driven and sampled at the falling edge
  task automatic ahb(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic response);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    rdata = ahb_hrdata;
    response = ahb_hresp;
    if (!write && response === 1'b0 && $isunknown(rdata))
      unknown($sformatf("ahb_hrdata of a read at 0x%h", address), $sformatf("%h", rdata));
  endtask

  // One beat on one port, driven and sampled at the falling edge
  task automatic send(int port, logic [35:0] address, logic [3:0] mask, logic [127:0] data);
    @(negedge clk);
    ingress_valid[port] = 1'b1;
    ingress_addr[port] = address;
    ingress_mask[port] = mask;
    ingress_data[port] = data;
    while (ingress_ready[port] !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    ingress_valid[port] = 1'b0;
  endtask

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] REQS = 8'h1C;

  logic [31:0] rdata;
  logic response;

  initial begin
    // Both resets held from time zero, longer than their minimum of six cycles
    repeat (10) @(posedge hclk);
    #0.1 ahb_hresetn = 1'b1;
    #3.3 rst_n = 1'b1;
    checking = 1'b1;

    // Idle through the tag initialization
    repeat (120) @(posedge clk);

    ahb(1'b1, CONTROL, 32'h1, rdata, response);
    do
      ahb(1'b0, STATUS, 32'h0, rdata, response);
    while (rdata[2] !== 1'b1);

    // A few beats on every port: two to one entry, one to each bank, one eviction
    fork
      begin
        send(0, 36'h0_0000_0040, 4'hF, {4{32'h3F80_0000}});
        send(0, 36'h0_0001_0040, 4'h1, {4{32'h4000_0000}});
      end
      begin
        send(1, 36'h0_0000_0040, 4'h3, {4{32'h3F80_0000}});
        send(1, 36'h0_0000_0060, 4'hF, {4{32'hBF80_0000}});
      end
      send(2, 36'h0_0000_0050, 4'hF, {4{32'h4040_0000}});
      send(3, 36'h0_0000_0120, 4'h8, {4{32'h4080_0000}});
    join

    // Flush, a counter read and an access that gets an ERROR response
    ahb(1'b1, CONTROL, 32'h3, rdata, response);
    do
      ahb(1'b0, STATUS, 32'h0, rdata, response);
    while (rdata[0] !== 1'b0);
    ahb(1'b0, REQS, 32'h0, rdata, response);
    $display("REQS read %0d requests, %0d seen at the port", rdata, requests);
    ahb(1'b0, 8'h08, 32'h0, rdata, response);
    if (response !== 1'b1)
      $error("an access to offset 0x08 did not get an ERROR response");

    repeat (50) @(posedge clk);

    $display("data outputs before their first use: l2_req_* %s, ahb_hrdata %s",
             request_data_unknown ? "held X until the first request" : "were known",
             read_data_unknown ? "held X in some cycles" : "was known");
    if (requests == 0)
      $error("no L2 request was sent, so the transfers did not happen");
    if (unknown_cycles == 0)
      $display("PASS  control outputs known in every cycle after reset");
    else
      $error("FAIL  %0d unknown control output samples after reset", unknown_cycles);
    $finish;
  end

  initial begin
    #20000;
    $error("FAIL  time-out after %0d unknown control output samples", unknown_cycles);
    $finish;
  end

endmodule
