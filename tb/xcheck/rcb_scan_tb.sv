// Scan shift through every chain of the final netlist
`timescale 1ns / 1ps

module rcb_scan_tb;

  localparam int CHAINS = 16;

  // A walking one, then alternating bits, then pairs
  localparam int PATTERN_BITS = 48;
  localparam logic [PATTERN_BITS-1:0] PATTERN = 48'h3333_5555_0100;

  // Both clocks shift at 100 MHz, in phase
  logic clk = 1'b0;
  logic hclk = 1'b0;
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [3:0] ingress_ready;
  logic l2_req_valid;
  logic [30:0] l2_req_addr;
  logic [7:0] l2_req_mask;
  logic [255:0] l2_req_data;
  logic l2_link_reset;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  rcb dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .ingress0_valid(1'b0),
    .ingress0_ready(ingress_ready[0]),
    .ingress0_addr(36'h0),
    .ingress0_mask(4'h0),
    .ingress0_data(128'h0),
    .ingress1_valid(1'b0),
    .ingress1_ready(ingress_ready[1]),
    .ingress1_addr(36'h0),
    .ingress1_mask(4'h0),
    .ingress1_data(128'h0),
    .ingress2_valid(1'b0),
    .ingress2_ready(ingress_ready[2]),
    .ingress2_addr(36'h0),
    .ingress2_mask(4'h0),
    .ingress2_data(128'h0),
    .ingress3_valid(1'b0),
    .ingress3_ready(ingress_ready[3]),
    .ingress3_addr(36'h0),
    .ingress3_mask(4'h0),
    .ingress3_data(128'h0),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_mask(l2_req_mask),
    .l2_req_data(l2_req_data),
    .l2_credit(1'b0),
    .l2_link_reset(l2_link_reset),
    .ahb_hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(8'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic logic pattern_bit(int index);
    return index < PATTERN_BITS ? PATTERN[index] : 1'b0;
  endfunction

  // Chain lengths and inversions, as traced from the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];
  int errors [CHAINS];

  initial begin
    string path;
    string line;
    int file;
    int chain;
    int flops;
    int inversions;
    string clock_name;
    int longest;
    int passed;
    int failed;

    longest = 0;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "FAIL  no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL  cannot read %s", path);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %s", chain, flops, inversions, clock_name) != 4 || chain < 0 || chain >= CHAINS)
        $fatal(1, "FAIL  cannot read the line '%s' of %s", line, path);
      length[chain] = flops;
      inverted[chain] = inversions % 2;
      listed[chain] = 1'b1;
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);

    // Shift: drive at the falling edge, compare before the next rising edge.
    // After n shifts, chain c shows the bit driven length[c] shifts earlier.
    for (int n = 0; n < longest + PATTERN_BITS + 8; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (listed[c] && length[c] > 0 && n >= length[c]) begin
          logic expected;
          expected = pattern_bit(n - length[c]) ^ inverted[c];
          if (scan_out[c] !== expected) begin
            if (errors[c] < 4)
              $display("chain %0d after %0d shifts: scan_out %b, expected %b", c, n, scan_out[c], expected);
            errors[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern_bit(n);
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c] || length[c] == 0) begin
        $display("FAIL  chain %2d is missing", c);
        failed++;
      end else if (errors[c] != 0) begin
        $display("FAIL  chain %2d  %4d flops  %0d wrong bits", c, length[c], errors[c]);
        failed++;
      end else begin
        $display("PASS  chain %2d  %4d flops  %s", c, length[c], inverted[c] ? "inverted" : "true");
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("FAIL  scan shift");
    $finish;
  end

endmodule
