// Unit testbench of the register slave and the core control across random clock ratios
`timescale 1ns / 1ps

`define WAIT_UNTIL(clock, condition, limit, message) \
  for (int wait_count = 0; !(condition); wait_count++) begin \
    if (wait_count > (limit)) begin \
      fail(message); \
      break; \
    end \
    @(negedge clock); \
  end

module rcb_control_tb;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] BEATS0 = 8'h10;
  localparam logic [7:0] REQUESTS = 8'h1C;
  localparam logic [2:0] WORD = 3'b010;

  // Clocks with a random ratio
  real clk_half;
  real hclk_half;
  logic clk;
  logic hclk;

  initial begin
    if ($urandom_range(3) == 0) begin
      clk_half = 0.588;
      hclk_half = 1.25;
    end else begin
      clk_half = 0.4 + $urandom_range(1100) / 1000.0;
      hclk_half = 0.5 + $urandom_range(2500) / 1000.0;
    end
    clk = 1'b0;
    forever begin
      #(clk_half) clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.013;
    forever begin
      #(hclk_half) hclk = ~hclk;
    end
  end

  // Devices under test
  logic rst_n;
  logic reset;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic fabric_enable;
  logic fabric_flush_request;
  logic fabric_counter_request;
  logic [1:0] fabric_counter_select;
  logic flush_acknowledge;
  logic counter_acknowledge;
  logic [31:0] counter_holding;
  logic core_init_busy;
  logic core_enabled;
  logic core_in_reset;
  logic [3:0] fifo_empty;
  logic [1:0] bank_init_busy;
  logic [1:0] bank_walk_busy;
  logic [1:0] bank_pipeline_empty;
  logic [1:0] bank_line_buffer_empty;
  logic drain_empty;
  logic [1:0] bank_load;
  logic [1:0] bank_evicted;
  logic request_sent;
  logic grant_enable;
  logic accept_open;
  logic walk_start;

  rcb_ahb_slave u_slave (
    .hclk(hclk),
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
    .fabric_enable(fabric_enable),
    .fabric_flush_request(fabric_flush_request),
    .fabric_counter_request(fabric_counter_request),
    .fabric_counter_select(fabric_counter_select),
    .flush_acknowledge(flush_acknowledge),
    .counter_acknowledge(counter_acknowledge),
    .counter_holding(counter_holding),
    .core_init_busy(core_init_busy),
    .core_enabled(core_enabled),
    .core_in_reset(core_in_reset)
  );

  rcb_core_control u_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(1'b0),
    .reset(reset),
    .fabric_enable(fabric_enable),
    .fabric_flush_request(fabric_flush_request),
    .fabric_counter_request(fabric_counter_request),
    .fabric_counter_select(fabric_counter_select),
    .flush_acknowledge(flush_acknowledge),
    .counter_acknowledge(counter_acknowledge),
    .counter_holding(counter_holding),
    .core_init_busy(core_init_busy),
    .core_enabled(core_enabled),
    .core_in_reset(core_in_reset),
    .fifo_empty(fifo_empty),
    .bank_init_busy(bank_init_busy),
    .bank_walk_busy(bank_walk_busy),
    .bank_pipeline_empty(bank_pipeline_empty),
    .bank_line_buffer_empty(bank_line_buffer_empty),
    .drain_empty(drain_empty),
    .bank_load(bank_load),
    .bank_evicted(bank_evicted),
    .request_sent(request_sent),
    .grant_enable(grant_enable),
    .accept_open(accept_open),
    .walk_start(walk_start)
  );

  int failures = 0;
  int checks = 0;

  task automatic fail(string message);
    failures++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  task automatic check(logic condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // Model of the FIFOs, banks and drain
  int fifo_count [4] = '{0, 0, 0, 0};
  logic [3:0] fifo_ready = '0;
  int pipe_timer [2] = '{0, 0};
  int walk_timer [2] = '{0, 0};
  int line_buffer [2] = '{0, 0};
  int drain_hold = 0;
  int init_timer = 0;
  int starve = 0;
  logic [31:0] expected_count [4] = '{0, 0, 0, 0};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fifo_empty[p] = fifo_count[p] == 0;
    end
    for (int b = 0; b < 2; b++) begin
      bank_init_busy[b] = init_timer != 0;
      bank_walk_busy[b] = walk_timer[b] != 0;
      bank_pipeline_empty[b] = pipe_timer[b] == 0;
      bank_line_buffer_empty[b] = line_buffer[b] == 0;
    end
    drain_empty = drain_hold == 0;
  end

  // Driven on the falling edge, so that the devices sample settled inputs
  always @(negedge clk) begin
    logic [1:0] load;
    logic [1:0] evicted;
    logic sent;
    load = 2'b00;
    evicted = 2'b00;
    sent = 1'b0;
    if (reset === 1'b1) begin
      for (int p = 0; p < 4; p++) begin
        fifo_count[p] = 0;
      end
      fifo_ready = '0;
      pipe_timer = '{0, 0};
      walk_timer = '{0, 0};
      line_buffer = '{0, 0};
      drain_hold = 0;
      init_timer = 64;
      expected_count = '{0, 0, 0, 0};
    end else begin
      if (init_timer != 0)
        init_timer--;
      for (int p = 0; p < 4; p++) begin
        if (fifo_ready[p] && $urandom_range(2) == 0)
          fifo_count[p]++;
      end
      for (int b = 0; b < 2; b++) begin
        int port;
        port = $urandom_range(3);
        if (pipe_timer[b] != 0)
          pipe_timer[b]--;
        if (grant_enable && fifo_count[port] != 0 && $urandom_range(1) == 0) begin
          fifo_count[port]--;
          load[b] = 1'b1;
          pipe_timer[b] = 7;
          if (line_buffer[b] < 3 && $urandom_range(7) == 0) begin
            evicted[b] = 1'b1;
            line_buffer[b]++;
          end
        end
        if (walk_start) begin
          if (walk_timer[b] != 0 || pipe_timer[b] != 0)
            fail("walk started while the bank was busy");
          walk_timer[b] = 20 + $urandom_range(60);
        end else if (walk_timer[b] != 0) begin
          walk_timer[b]--;
          if (line_buffer[b] < 3 && $urandom_range(3) == 0)
            line_buffer[b]++;
        end
        if (line_buffer[b] != 0 && drain_hold < 2 && $urandom_range(2) == 0) begin
          line_buffer[b]--;
          drain_hold++;
        end
      end
      if (starve != 0)
        starve--;
      else if ($urandom_range(200) == 0)
        starve = 60;
      if (drain_hold != 0 && starve == 0 && $urandom_range(1) == 0) begin
        drain_hold--;
        sent = 1'b1;
      end
      for (int p = 0; p < 4; p++) begin
        fifo_ready[p] = accept_open && fifo_count[p] < 4;
      end
    end
    expected_count[0] += 32'(load[0]);
    expected_count[1] += 32'(load[1]);
    expected_count[2] += 32'(evicted[0]) + 32'(evicted[1]);
    expected_count[3] += 32'(sent);
    bank_load = load;
    bank_evicted = evicted;
    request_sent = sent;
  end

  // Flush monitor
  int flush_starts = 0;
  int flush_done = 0;
  realtime flush_started_at = 0;
  logic acknowledge_previous = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      if (u_core.flush_state != 3'd1 && u_core.flush_next == 3'd1) begin
        flush_starts++;
        flush_started_at = $realtime;
      end
      if (u_core.flush_state != 3'd0 && (accept_open || (grant_enable && u_core.flush_state != 3'd1)))
        fail("ingress or grants open during a flush");
      if (flush_acknowledge && !acknowledge_previous) begin
        flush_done++;
        check(fifo_count[0] + fifo_count[1] + fifo_count[2] + fifo_count[3] == 0 && pipe_timer[0] + pipe_timer[1] == 0
              && walk_timer[0] + walk_timer[1] == 0 && line_buffer[0] + line_buffer[1] == 0 && drain_hold == 0,
              "flush acknowledged with lines still in the block");
      end
    end
    acknowledge_previous = flush_acknowledge;
  end

  // A request rises only after the previous acknowledge has returned to zero
  logic flush_request_previous = 1'b0;
  logic counter_request_previous = 1'b0;
  logic flush_acknowledge_seen = 1'b0;
  logic counter_acknowledge_seen = 1'b0;

  always @(posedge hclk) begin
    if (fabric_flush_request && !flush_request_previous && flush_acknowledge_seen)
      fail("flush request raised while the acknowledge was high");
    if (fabric_counter_request && !counter_request_previous && counter_acknowledge_seen)
      fail("counter request raised while the acknowledge was high");
    flush_request_previous = fabric_flush_request;
    counter_request_previous = fabric_counter_request;
    flush_acknowledge_seen = u_slave.flush_acknowledge_sync;
    counter_acknowledge_seen = u_slave.counter_acknowledge_sync;
  end

  // Pipelined AHB-Lite master
  logic [7:0] t_addr [8];
  logic t_write [8];
  logic [2:0] t_size [8];
  logic [31:0] t_wdata [8];
  logic [31:0] r_data [8];
  logic r_resp [8];
  logic r_first_resp [8];
  int r_waits [8];
  int t_count;
  logic aborted;
  int fabric_resets = 0;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
  endtask

  task automatic run(bit at_once = 1'b0);
    int next;
    int data;
    int resets;
    resets = fabric_resets;
    next = 0;
    data = -1;
    aborted = 1'b0;
    if (!at_once)
      @(negedge hclk);
    forever begin
      if (!ahb_hresetn || fabric_resets != resets) begin
        ahb_idle();
        aborted = 1'b1;
        break;
      end
      ahb_hwdata = data >= 0 ? t_wdata[data] : 32'd0;
      if (ahb_hreadyout) begin
        if (data >= 0) begin
          r_data[data] = ahb_hrdata;
          r_resp[data] = ahb_hresp;
        end
        if (next < t_count) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = t_addr[next];
          ahb_hwrite = t_write[next];
          ahb_hsize = t_size[next];
          data = next;
          r_waits[data] = 0;
          r_first_resp[data] = 1'b0;
          next++;
        end else begin
          ahb_idle();
          break;
        end
      end else if (data >= 0) begin
        if (r_waits[data] == 0)
          r_first_resp[data] = ahb_hresp;
        r_waits[data]++;
      end
      @(negedge hclk);
    end
  endtask

  task automatic add(logic [7:0] address, logic write, logic [31:0] value = 0, logic [2:0] size = WORD);
    t_addr[t_count] = address;
    t_write[t_count] = write;
    t_wdata[t_count] = value;
    t_size[t_count] = size;
    t_count++;
  endtask

  task automatic write(logic [7:0] address, logic [31:0] value, bit at_once = 1'b0);
    t_count = 0;
    add(address, 1'b1, value);
    run(at_once);
    check(r_resp[0] == 1'b0 && r_waits[0] == 0, $sformatf("write to %h not a zero-wait OKAY", address));
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] value);
    t_count = 0;
    add(address, 1'b0);
    run();
    value = r_data[0];
    check(r_resp[0] == 1'b0, $sformatf("read of %h not OKAY", address));
  endtask

  // Register checks
  task automatic read_counter(int which, int allow_zero = 0);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    low = expected_count[which];
    read(BEATS0 + 8'(4 * which), value);
    high = expected_count[which];
    check(r_waits[0] != 0, "counter read without wait states");
    check((value >= low && value <= high) || (allow_zero != 0 && value == 0),
          $sformatf("counter %0d read %0d, expected %0d to %0d", which, value, low, high));
  endtask

  task automatic error_case(logic [7:0] address, logic write, logic [2:0] size);
    logic [31:0] original;
    read(CONTROL, original);
    t_count = 0;
    add(address, write, 32'h0000_0003, size);
    add(CONTROL, 1'b0);
    run();
    check(r_resp[0] && r_first_resp[0] && r_waits[0] == 1, $sformatf("no two-cycle ERROR for %h size %0d", address, size));
    check(r_resp[1] == 1'b0 && r_data[1] == original, "ERROR access changed CONTROL");
    check(!u_slave.flush_busy, "ERROR access started a flush");
  endtask

  task automatic flush_status(int limit);
    logic [31:0] value;
    for (int i = 0; ; i++) begin
      read(STATUS, value);
      if (!value[0])
        break;
      if (i > limit) begin
        fail("flush busy never cleared");
        break;
      end
      repeat (4) @(negedge hclk);
    end
  endtask

  // A flush with a status read in the next data phase
  task automatic flush_checked();
    int starts;
    realtime written_at;
    starts = flush_starts;
    t_count = 0;
    add(CONTROL, 1'b1, 32'h0000_0003);
    add(STATUS, 1'b0);
    written_at = $realtime;
    run();
    check(r_data[1][0] == 1'b1, "status read right after the flush write is not busy");
    flush_status(2000);
    check(flush_starts >= starts + 1 && flush_started_at > written_at, "flush cleared busy without running");
  endtask

  // A request that met a reset may still be in the core synchronizer, so wait it out first
  task automatic quiet_handshakes();
    repeat (4) @(negedge clk);
    `WAIT_UNTIL(clk, !fabric_flush_request && !flush_acknowledge && !fabric_counter_request && !counter_acknowledge
                && u_core.flush_state == 3'd0 && !reset && !u_slave.in_reset_sync && !u_slave.flush_acknowledge_sync
                && !u_slave.counter_acknowledge_sync, 20000, "handshakes did not return to zero")
  endtask

  task automatic no_phantom_flush();
    int starts;
    starts = flush_starts;
    repeat (300) @(negedge clk);
    check(flush_starts == starts, "a flush started that nobody requested");
  endtask

  // Minimum resets
  int core_reset_cycles;

  task automatic core_reset_pulse(int cycles = 0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles != 0 ? cycles : core_reset_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    fabric_resets++;
    ahb_hresetn = 1'b0;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
  endtask

  // A fabric reset ends with the enable write in its first cycle
  task automatic fabric_reset_and_enable();
    fabric_reset_pulse();
    write(CONTROL, 32'h1, 1'b1);
  endtask

  task automatic after_reset_checks(int starts_at_reset = -1);
    logic [31:0] value;
    quiet_handshakes();
    no_phantom_flush();
    if (starts_at_reset >= 0)
      check(flush_starts == starts_at_reset, "a flush started after the core reset without a new write");
    read(CONTROL, value);
    check(value == 32'h1, "enable lost after the reset");
    `WAIT_UNTIL(hclk, !u_slave.init_busy_sync, 2000, "initialization did not end")
    flush_checked();
    read_counter($urandom_range(3));
  endtask

  // Reset in each phase of the flush handshake, as seen by the fabric
  task automatic flush_phase(int phase, bit core);
    logic hit;
    int starts;
    hit = 1'b0;
    t_count = 0;
    add(CONTROL, 1'b1, 32'h3);
    if (core && phase == 0) begin
      fork
        run();
        core_reset_pulse();
      join
      hit = 1'b1;
    end else begin
      run();
    end
    for (int i = 0; i < 20000 && !hit; i++) begin
      case (phase)
        0: hit = fabric_flush_request && !u_core.flush_request_sync;
        1: hit = fabric_flush_request && u_core.flush_state != 3'd0;
        2: hit = fabric_flush_request && u_slave.flush_acknowledge_sync;
        default: hit = !fabric_flush_request && u_slave.flush_acknowledge_sync;
      endcase
      if (!hit && phase == 0)
        @(negedge clk);
      else if (!hit)
        @(negedge hclk);
    end
    check(hit, $sformatf("flush phase %0d not reached", phase));
    if (core) begin
      if (phase != 0)
        core_reset_pulse();
      starts = flush_starts;
      `WAIT_UNTIL(hclk, !u_slave.flush_busy, 100, "flush busy not cleared by the core reset")
      after_reset_checks(starts);
    end else begin
      fabric_reset_and_enable();
      after_reset_checks();
    end
  endtask

  // Reset in each phase of the counter handshake
  task automatic counter_phase(int phase, bit core);
    logic hit;
    logic [31:0] holding;
    logic loaded;
    int which;
    which = $urandom_range(3);
    hit = 1'b0;
    t_count = 0;
    add(BEATS0 + 8'(4 * which), 1'b0);
    fork
      run();
      begin
        for (int i = 0; i < 20000 && !hit; i++) begin
          @(negedge hclk);
          case (phase)
            0: hit = fabric_counter_request && !u_slave.counter_acknowledge_sync;
            1: hit = fabric_counter_request && u_slave.counter_acknowledge_sync;
            default: hit = !fabric_counter_request && u_slave.counter_acknowledge_sync;
          endcase
        end
        check(hit || phase == 2, $sformatf("counter phase %0d not reached", phase));
        if (hit) begin
          if (core) begin
            loaded = counter_acknowledge;
            holding = counter_holding;
            core_reset_pulse();
            check(!loaded || counter_holding == holding, "core reset changed the holding register");
          end else begin
            fabric_reset_pulse();
          end
        end
      end
    join
    if (core && phase != 2)
      check(!aborted && (r_data[0] == 0 || r_data[0] == counter_holding), $sformatf("read %0d across a core reset", r_data[0]));
    if (!core && hit)
      write(CONTROL, 32'h1);
    after_reset_checks(core ? flush_starts : -1);
  endtask

  initial begin
    logic [31:0] value;
    int starts;
    realtime written_at;
    core_reset_cycles = $floor(hclk_half / clk_half) + 2;
    $display("control: clk %0.3f ns, hclk %0.3f ns, core reset %0d clk cycles", 2 * clk_half, 2 * hclk_half, core_reset_cycles);
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    ahb_hwdata = '0;
    ahb_idle();
    repeat (10) @(negedge hclk);
    rst_n = 1'b1;

    // Enable in the first cycle after the fabric reset, then the register map
    ahb_hresetn = 1'b1;
    write(CONTROL, 32'h1, 1'b1);
    read(CONTROL, value);
    check(value == 32'h1, "enable not written in the first cycle after reset");
    read(STATUS, value);
    `WAIT_UNTIL(hclk, u_slave.enabled_sync && !u_slave.init_busy_sync, 2000, "core never showed enabled and idle")
    read(STATUS, value);
    check(value == 32'h4, $sformatf("status %h after initialization", value));
    write(STATUS, 32'hFFFF_FFFF);
    write(BEATS0, 32'hFFFF_FFFF);
    read(STATUS, value);
    check(value == 32'h4, "write to STATUS changed it");

    // ERROR responses
    error_case(CONTROL, 1'b1, 3'b000);
    error_case(CONTROL, 1'b1, 3'b001);
    error_case(STATUS, 1'b0, 3'b011);
    error_case(8'h08, 1'b0, WORD);
    error_case(8'h20, 1'b1, WORD);
    error_case(8'h01, 1'b1, WORD);
    error_case(8'hFC, 1'b0, WORD);

    // Counters under traffic
    repeat (200) @(negedge clk);
    for (int i = 0; i < 16; i++) begin
      read_counter(i % 4);
    end

    // Flush, then two flush writes while the first handshake runs
    flush_checked();
    quiet_handshakes();
    starts = flush_starts;
    t_count = 0;
    add(CONTROL, 1'b1, 32'h3);
    add(CONTROL, 1'b1, 32'h3);
    run();
    flush_status(4000);
    check(flush_starts == starts + 2, $sformatf("%0d flushes ran for a write queued behind another", flush_starts - starts));
    starts = flush_starts;
    write(CONTROL, 32'h3);
    `WAIT_UNTIL(hclk, !fabric_flush_request && u_slave.flush_acknowledge_sync, 20000, "handshake return not seen")
    written_at = $realtime;
    write(CONTROL, 32'h3);
    flush_status(4000);
    check(flush_started_at > written_at, "flush written during the handshake return did not run");

    // Resets in each phase of both handshakes
    for (int phase = 0; phase < 4; phase++) begin
      flush_phase(phase, 1'b0);
      flush_phase(phase, 1'b1);
    end
    for (int phase = 0; phase < 3; phase++) begin
      counter_phase(phase, 1'b0);
      counter_phase(phase, 1'b1);
    end

    // Flush write while the core is seen in reset is ignored
    fork
      core_reset_pulse(40 * core_reset_cycles);
      begin
        `WAIT_UNTIL(hclk, u_slave.in_reset_sync, 100, "core reset not seen")
        write(CONTROL, 32'h3);
        read(STATUS, value);
        check(value[0] == 1'b0, "flush write accepted while the core is in reset");
      end
    join
    after_reset_checks(flush_starts);

    // Both resets together
    fork
      core_reset_pulse();
      fabric_reset_and_enable();
    join
    after_reset_checks();

    $display("control: %0d flushes, %0d passed, %0d failed", flush_done, checks - failures, failures);
    if (failures != 0)
      $fatal(1, "control testbench failed");
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "control testbench timed out");
  end

endmodule
