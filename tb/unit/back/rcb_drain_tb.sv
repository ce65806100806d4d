// Unit testbench of the drain: order, lane mask, credits and link reset
`timescale 1ns / 1ps

module rcb_drain_tb;

  import rcb_pkg::*;

  localparam int LINES_TOTAL = 3000;
  localparam int RESETS = 4;

  logic clk;
  logic reset;
  logic [1:0] line_valid;
  logic [23:0] line_tag [2];
  logic [5:0] line_index [2];
  logic [7:0] line_touched [2];
  logic [255:0] line_data [2];
  logic [1:0] line_pop;
  logic l2_req_valid;
  logic [30:0] l2_req_addr;
  logic [7:0] l2_req_mask;
  logic [255:0] l2_req_data;
  logic l2_credit;
  logic l2_link_reset;
  logic empty;
  logic request_sent;

  initial begin
    clk = 1'b0;
    forever begin
      #0.588 clk = ~clk;
    end
  end

  rcb_drain dut (
    .clk(clk),
    .reset(reset),
    .scan_enable(1'b0),
    .line_valid(line_valid),
    .line_tag(line_tag),
    .line_index(line_index),
    .line_touched(line_touched),
    .line_data(line_data),
    .line_pop(line_pop),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_mask(l2_req_mask),
    .l2_req_data(l2_req_data),
    .l2_credit(l2_credit),
    .link_reset(reset),
    .l2_link_reset(l2_link_reset),
    .empty(empty),
    .request_sent(request_sent)
  );

  typedef struct packed {
    logic [23:0] tag;
    logic [5:0] index;
    logic [7:0] touched;
    logic [255:0] data;
  } line_t;

  // Line buffer and L2 models
  line_t waiting [2][$];
  line_t expected [2][$];
  logic [1:0] presented;
  logic [1:0] popped;
  int l2_queue;
  int l2_owed;
  int l2_peak;
  int received;
  int created;
  int dropped;
  int failures;
  int spurious;
  int credit_stall;
  logic reset_previous;
  int last_sent;

  function automatic line_t random_line();
    line_t line;
    line.tag = 24'($urandom);
    line.index = 6'($urandom);
    line.touched = 8'($urandom);
    for (int word = 0; word < 8; word++) begin
      line.data[word * 32 +: 32] = $urandom;
    end
    return line;
  endfunction

  function automatic logic [255:0] masked(line_t line);
    logic [255:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[lane * 32 +: 32] = line.touched[lane] ? line.data[lane * 32 +: 32] : 32'd0;
    end
    return data;
  endfunction

  task automatic fail(string message);
    failures++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  // Present the heads
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      line_valid[b] = presented[b] && waiting[b].size() != 0;
      if (waiting[b].size() != 0) begin
        line_tag[b] = waiting[b][0].tag;
        line_index[b] = waiting[b][0].index;
        line_touched[b] = waiting[b][0].touched;
        line_data[b] = waiting[b][0].data;
      end else begin
        line_tag[b] = '0;
        line_index[b] = '0;
        line_touched[b] = '0;
        line_data[b] = '0;
      end
    end
  end

  // Registered outputs, just after the edge
  task automatic observe();
    int b;
    line_t line;
    if (empty != (expected[0].size() == 0 && expected[1].size() == 0))
      fail($sformatf("empty is %0b with %0d lines in the drain", empty, expected[0].size() + expected[1].size()));
    if (l2_link_reset != reset_previous)
      fail("l2_link_reset does not follow the core reset");
    if (request_sent != l2_req_valid)
      fail("request_sent differs from l2_req_valid");
    if (l2_req_valid) begin
      if (reset_previous)
        fail("request during reset");
      b = int'(l2_req_addr[0]);
      if (expected[b].size() == 0) begin
        fail($sformatf("request from bank %0d with no line popped", b));
      end else begin
        line = expected[b].pop_front();
        if (l2_req_addr != {line.tag, line.index, 1'(b)})
          fail($sformatf("address %h, expected %h", l2_req_addr, {line.tag, line.index, 1'(b)}));
        if (l2_req_mask != line.touched)
          fail($sformatf("mask %h, expected %h", l2_req_mask, line.touched));
        if (l2_req_data != masked(line))
          fail("data differs");
      end
      received++;
      l2_queue++;
      if (l2_queue > L2_CREDITS)
        fail($sformatf("L2 holds %0d requests", l2_queue));
      if (l2_queue > l2_peak)
        l2_peak = l2_queue;
    end
  endtask

  // L2 frees its queue and returns credits; during the link reset it drops everything and
  // sends stray credits, which the drain must ignore
  task automatic drive_l2();
    l2_credit = 1'b0;
    if (l2_link_reset) begin
      l2_queue = 0;
      l2_owed = L2_CREDITS;
      l2_credit = 1'b1;
      spurious++;
    end else begin
      if (l2_queue != 0 && $urandom_range(3) == 0) begin
        l2_queue--;
        l2_owed++;
      end
      if (l2_owed != 0 && credit_stall == 0 && $urandom_range(2) != 0) begin
        l2_owed--;
        l2_credit = 1'b1;
      end
    end
    if (credit_stall != 0)
      credit_stall--;
    else if ($urandom_range(300) == 0)
      credit_stall = 40;
  endtask

  initial begin
    int reset_at [RESETS];
    int cycle;
    int next_reset;
    int reset_cycles;
    failures = 0;
    received = 0;
    created = 0;
    dropped = 0;
    spurious = 0;
    credit_stall = 0;
    l2_queue = 0;
    l2_owed = 0;
    l2_peak = 0;
    presented = 2'b00;
    popped = 2'b00;
    last_sent = 1;
    reset = 1'b1;
    l2_credit = 1'b0;
    reset_previous = 1'b1;
    for (int r = 0; r < RESETS; r++) begin
      reset_at[r] = 1000 + r * 2500 + $urandom_range(400);
    end
    next_reset = 0;
    reset_cycles = 3;
    cycle = 0;

    while (created < LINES_TOTAL || waiting[0].size() + waiting[1].size() + expected[0].size() + expected[1].size() != 0) begin
      @(posedge clk);
      #0.1;
      cycle++;

      // Pops and reset of the cycle that just ended
      if (reset_previous) begin
        dropped += waiting[0].size() + waiting[1].size() + expected[0].size() + expected[1].size();
        waiting[0].delete();
        waiting[1].delete();
        expected[0].delete();
        expected[1].delete();
        presented = 2'b00;
        last_sent = 1;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (popped[b]) begin
            expected[b].push_back(waiting[b].pop_front());
            presented[b] = 1'b0;
          end
        end
      end
      observe();

      // Core reset in mid-traffic: the line buffers and the drain lose their lines
      if (reset_cycles != 0) begin
        reset_cycles--;
        if (reset_cycles == 0)
          reset = 1'b0;
      end else if (next_reset < RESETS && cycle >= reset_at[next_reset]) begin
        next_reset++;
        reset = 1'b1;
        reset_cycles = 1 + $urandom_range(4);
      end
      reset_previous = reset;

      drive_l2();

      // New lines and heads
      for (int b = 0; b < 2; b++) begin
        if (created < LINES_TOTAL && waiting[b].size() < LINE_BUFFER_DEPTH && $urandom_range(2) == 0) begin
          waiting[b].push_back(random_line());
          created++;
        end
        if (!presented[b] && $urandom_range(1) == 0)
          presented[b] = 1'b1;
      end

      @(negedge clk);
      popped = line_pop;
      if (line_valid[1] && dut.transfer_valid && dut.send && last_sent == int'(line_pop[1]))
        fail("round robin served the same side twice while the other waited");
      if (dut.send)
        last_sent = int'(line_pop[1]);
      for (int b = 0; b < 2; b++) begin
        if (line_pop[b] && !line_valid[b])
          fail($sformatf("pop of bank %0d without a line", b));
      end
      if (cycle > 100000) begin
        fail("drain stalled");
        break;
      end
    end

    // Quiet link: every credit must be back
    repeat (60) begin
      @(posedge clk);
      #0.1;
      observe();
      drive_l2();
    end
    if (dut.credits != 3'(L2_CREDITS))
      fail($sformatf("%0d credits after the link went quiet", dut.credits));
    if (l2_peak != L2_CREDITS)
      fail($sformatf("L2 queue peaked at %0d", l2_peak));
    if (next_reset != RESETS)
      fail("not every reset was applied");
    if (spurious == 0)
      fail("no stray credit was sent during a link reset");

    $display("drain: %0d lines sent, %0d dropped by reset, %0d stray credits ignored", received, dropped, spurious);
    $display("drain: %0d passed, %0d failed", received, failures);
    if (failures != 0)
      $fatal(1, "drain testbench failed");
    $finish;
  end

endmodule
