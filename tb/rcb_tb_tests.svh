  // Tests of the top-level testbench, included in rcb_tb

  // Port p owns the lines whose index is p modulo 4, in both banks, so that the order of the
  // beats to a line is that port's order.
  function automatic beat_t owned_beat(int port, int tags, bit integers = 0);
    int set;
    set = 64 * random_below(2) + 4 * random_below(16) + port;
    return make_beat(24'h01_0000 + 24'(random_below(tags)), set, random_below(2), random_mask(),
                     integers ? integer_lanes() : random_lanes());
  endfunction

  function automatic void owned_traffic(int beats, int tags, int idle_most = 0);
    for (int k = 0; k < beats; k++)
      for (int port = 0; port < 4; port++)
        send(port, owned_beat(port, tags), random_below(idle_most + 1));
  endfunction

  // Time of the n-th accepted beat of a port
  task automatic wait_accepted(int port, int count, output longint at, input int limit = 5000);
    int waited;
    waited = 0;
    at = -1;
    while (accepted[port] < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (accepted[port] < count)
      error($sformatf("port %0d accepted %0d beats, %0d expected", port, accepted[port], count));
    else
      at = accept_time[port][count - 1];
  endtask

  function automatic bit accepted_at(int port, longint when);
    for (int k = 0; k < accept_time[port].size(); k++)
      if (accept_time[port][k] == when)
        return 1;
    return 0;
  endfunction

  task automatic finish_traffic(string where, bit with_evictions = 1);
    wait_ports_idle();
    flush(where);
    wait_quiet(32);
    model.check_drained(where);
    check_counters(where, with_evictions);
  endtask

  // Workload

  task automatic test_workload();
    real distinct0;
    real distinct1;
    real same;
    real sequential0;
    real sequential1;
    real distinct;
    real sequential;
    start_up();
    u_l2.drain_percent = 100;

    // Distinct entries of resident lines, two ports per bank
    for (int k = 0; k < 700; k++)
      for (int port = 0; port < 4; port++)
        send(port, make_beat(24'h00_0101, 64 * (port / 2) + 32 * (port % 2) + (k / 2) % 32, k % 2,
                             random_mask(), random_lanes()));
    measure_both(100, 1000, distinct0, distinct1);
    wait_ports_idle();
    wait_quiet(16);

    // One entry from one port
    for (int k = 0; k < 220; k++)
      send(0, make_beat(24'h00_0202, 5, 0, random_mask(), random_lanes()));
    measure(0, 60, 600, same);
    wait_ports_idle();
    wait_quiet(16);

    // Sequential stream past 4 KB from every port, 16 lines apart
    for (int k = 0; k < 600; k++)
      for (int port = 0; port < 4; port++) begin
        logic [35:0] address;
        beat_t beat;
        address = (36'(24'h20_0000 + 24'(port) * 24'h1000) << 12) + 36'(port * 16 * 64) + 36'(16 * k);
        beat.address = address;
        beat.mask = random_mask();
        beat.data = random_lanes();
        send(port, beat);
      end
    measure_both(100, 1000, sequential0, sequential1);

    finish_traffic("workload");

    distinct = distinct0 < distinct1 ? distinct0 : distinct1;
    sequential = (sequential0 + sequential1) / 2.0;
    $display("FIGURE adder_lanes %0d", adder_lanes);
    $display("FIGURE distinct_entry_rate %0.4f", distinct);
    $display("FIGURE same_entry_rate %0.4f", same);
    $display("FIGURE sequential_rate %0.4f", sequential);
    $display("distinct entries %0.4f and %0.4f, sequential %0.4f and %0.4f per bank",
             distinct0, distinct1, sequential0, sequential1);
    if (distinct < 0.99 * adder_lanes / 4.0)
      error($sformatf("distinct-entry rate %0.4f, at least %0.4f expected at %0d lanes", distinct,
                      0.99 * adder_lanes / 4.0, adder_lanes));
    if (same < 1.0 / 7.0)
      error($sformatf("same-entry rate %0.4f is below one in seven", same));
  endtask

  // Random traffic

  task automatic test_random();
    // Kinds of line set: owned by one port, shared with one tag, or shared with evictions
    int kind [128];
    int owner [128];
    int owned [4][$];
    int shared [$];
    int loose [$];
    int set;
    int port;
    start_up();

    for (set = 0; set < 128; set++) begin
      int draw;
      draw = random_below(8);
      kind[set] = draw < 4 ? 0 : (draw < 6 ? 1 : 2);
      owner[set] = random_below(4);
      if (kind[set] == 0)
        owned[owner[set]].push_back(set);
      else if (kind[set] == 1)
        shared.push_back(set);
      else
        loose.push_back(set);
      model.loose[set] = kind[set] == 2;
    end

    for (int phase = 0; phase < 3; phase++) begin
      for (int k = 0; k < 500; k++) begin
        for (port = 0; port < 4; port++) begin
          int draw;
          beat_t beat;
          draw = random_below(10);
          if (draw < 5 && owned[port].size() > 0) begin
            set = owned[port][random_below(owned[port].size())];
            beat = make_beat(24'h03_0000 + 24'(random_below(3)), set, random_below(2), any_mask(),
                             random_lanes());
          end else if (draw < 8) begin
            set = shared[random_below(shared.size())];
            beat = make_beat(24'h04_0000, set, random_below(2), any_mask(), integer_lanes());
          end else begin
            set = loose[random_below(loose.size())];
            beat = make_beat(24'h05_0000 + 24'(random_below(2)), set, random_below(2), any_mask(),
                             integer_lanes());
          end
          send(port, beat, random_below(4) == 0 ? random_below(6) : 0);
        end
      end

      // Credit return changes while the traffic runs
      while (!ports_idle()) begin
        int choice;
        choice = random_below(4);
        u_l2.drain_percent = choice == 0 ? 0 : (choice == 1 ? 15 : (choice == 2 ? 60 : 100));
        clock_cycles(50 + random_below(200));
        if (phase < 2 && random_below(3) == 0 && !ports_idle()) begin
          u_l2.drain_percent = 100;
          flush("flush under random traffic");
        end
        if (random_below(5) == 0) begin
          set_enable(0);
          clock_cycles(random_below(80));
          set_enable(1);
        end
      end
      u_l2.drain_percent = 100;
    end

    finish_traffic("random", 0);
  endtask

  // Lock-out bounds and forwarding

  // Port 0 sends one beat and four beats to the other bank behind it. The last of those is taken
  // one cycle after the first beat is granted, so its handshake times the head's wait.
  task automatic head_wait(beat_t probe, int bound, string what);
    longint start;
    longint done;
    int earlier;
    earlier = accepted[0];
    send(0, probe);
    for (int k = 0; k < 4; k++)
      send(0, make_beat(24'h07_0000, 64 * (1 - probe.address[5]) + 40 + k, 0, 4'hF, random_lanes()));
    wait_accepted(0, earlier + 1, start);
    wait_accepted(0, earlier + 5, done, 2000);
    if (done - start - 2 > bound)
      error($sformatf("%s: head waited %0d cycles, bound %0d", what, done - start - 2, bound));
    $display("%s: head waited %0d cycles", what, done - start - 2);
  endtask

  task automatic reset_stalls();
    for (int port = 0; port < 4; port++)
      most_stall[port] = 0;
  endtask

  task automatic check_stalls(string what, int first, int last);
    for (int port = first; port <= last; port++) begin
      $display("%s: longest wait of port %0d is %0d cycles", what, port, most_stall[port]);
      if (most_stall[port] > GRANT_BOUND)
        error($sformatf("%s: a head of port %0d waited %0d cycles, bound %0d", what, port,
                        most_stall[port], GRANT_BOUND));
    end
  endtask

  task automatic test_hotline();
    int entry_set;
    start_up();
    u_l2.drain_percent = 100;

    // R16, ports 0 and 1 on one entry and ports 2 and 3 on other lines of that bank
    reset_stalls();
    for (int k = 0; k < 100; k++) begin
      send(0, make_beat(24'h00_0A0A, 10, 0, random_mask(), integer_lanes()));
      send(1, make_beat(24'h00_0A0A, 10, 0, random_mask(), integer_lanes()));
    end
    for (int k = 0; k < 250; k++) begin
      send(2, make_beat(24'h00_0B0B, 20 + k % 8, k % 2, random_mask(), random_lanes()));
      send(3, make_beat(24'h00_0B0B, 30 + k % 8, k % 2, random_mask(), random_lanes()));
    end
    wait_ports_idle();
    check_stalls("shared entry", 0, 3);

    // M1, a head on the other half of the line that two ports stream to
    reset_stalls();
    for (int k = 0; k < 100; k++) begin
      send(0, make_beat(24'h00_0C0C, 12, 0, random_mask(), integer_lanes()));
      send(1, make_beat(24'h00_0C0C, 12, 0, random_mask(), integer_lanes()));
    end
    for (int k = 0; k < 40; k++)
      send(2, make_beat(24'h00_0C0C, 12, 1, random_mask(), random_lanes()));
    wait_ports_idle();
    check_stalls("other half of a shared line", 0, 2);

    // R1, a same-entry stream of another tag on the head's line. The allowance covers the
    // cycles in which evictions keep the bank from granting.
    wait_quiet(16);
    model.loose[14] = 1;
    model.loose[64 + 14] = 1;
    for (int trial = 0; trial < 6; trial++) begin
      int bank;
      bank = trial % 2;
      for (int k = 0; k < 60; k++)
        send(1, make_beat(24'h00_0D0D, 64 * bank + 14, 0, random_mask(), integer_lanes()));
      clock_cycles(20 + trial);
      head_wait(make_beat(24'h00_0E0E, 64 * bank + 14, trial / 2 % 2, random_mask(), integer_lanes()),
                GRANT_BOUND + 12, $sformatf("other tag, trial %0d", trial));
      wait_ports_idle();
    end

    // R2, disjoint masks on one entry at every spacing
    for (int spacing = 1; spacing <= 8; spacing++) begin
      for (int k = 0; k < 8; k++)
        send(0, make_beat(24'h00_0F0F, 64 * (spacing % 2) + 50, spacing / 2 % 2, 4'b0001 << (k % 4),
                          random_lanes()), spacing - 1);
      for (int k = 0; k < 6; k++)
        send(0, make_beat(24'h00_0F0F, 64 * (spacing % 2) + 51, 0, k % 2 ? 4'b1100 : 4'b0011,
                          random_lanes()), spacing - 1);
      wait_ports_idle();
    end

    finish_traffic("hotline", 0);
  endtask

  // Flush

  task automatic test_flush();
    int write_id;
    int read_id;
    logic [31:0] status;
    int earlier [4];
    int waits;
    longint at;
    start_up();
    u_l2.drain_percent = 100;

    // R15, full FIFOs under a clear enable and then a flush
    set_enable(0);
    wait_enabled(0);
    for (int port = 0; port < 4; port++) begin
      earlier[port] = accepted[port];
      for (int k = 0; k < FIFO_DEPTH; k++)
        send(port, make_beat(24'h00_1111, 64 * (k % 2) + 4 * k + port, k / 2, random_mask(), random_lanes()));
    end
    for (int port = 0; port < 4; port++)
      wait_accepted(port, earlier[port] + FIFO_DEPTH, at);
    send(0, make_beat(24'h00_1112, 60, 0, 4'hF, random_lanes()));
    clock_cycles(20);
    if (accepted[0] != earlier[0] + FIFO_DEPTH)
      error("a full FIFO took another beat");
    flush("full FIFOs");
    expect_register(CONTROL, 32'h0, 32'h3, "control after a flush with the enable clear");
    wait_accepted(0, earlier[0] + FIFO_DEPTH + 1, at);
    clock_cycles(40);
    read_counter(BEATS0, status, waits);
    if (status !== 32'(model.beats[0] - 1))
      error($sformatf("BEATS0 reads %0d after the flush with the enable clear, %0d granted before it", status,
                      model.beats[0] - 1));
    set_enable(1);
    wait_ports_idle();

    // Flushes while traffic flows
    owned_traffic(400, 3, 2);
    for (int k = 0; k < 4; k++) begin
      clock_cycles(60 + random_below(200));
      flush($sformatf("flush %0d under traffic", k));
    end
    wait_ports_idle();

    // Light traffic, so that beats arrive in the last cycles before ingress closes. Half of the
    // flushes see beats only on the first lines, which the walk reads first.
    for (int k = 0; k < 24; k++) begin
      for (int port = 0; port < 4; port++)
        for (int n = 0; n < 12; n++)
          send(port, k % 2 ? make_beat(24'h00_1200 + 24'(random_below(2)), 64 * random_below(2) + port, random_below(2),
                                       random_mask(), random_lanes())
                           : owned_beat(port, 3), 1 + random_below(5));
      clock_cycles(8 + random_below(30));
      flush($sformatf("flush %0d under light traffic", k));
    end
    wait_ports_idle();

    // R8, no credits coming back while the flush runs
    owned_traffic(30, 3);
    wait_ports_idle();
    u_l2.drain_percent = 0;
    model.flush_begin();
    write_id = u_ahb.push(1, 1, CONTROL, 3'b010, 32'h3);
    read_id = u_ahb.push(1, 0, STATUS, 3'b010, 32'h0);
    u_ahb.wait_for(read_id);
    if (u_ahb.transfers[read_id].rdata[0] !== 1'b1)
      error("status right after the flush write under starvation does not show busy");
    for (int poll = 0; poll < 60; poll++) begin
      register_read(STATUS, status);
      if (status[0] !== 1'b1) begin
        error($sformatf("flush reported done with %0d lines short of L2", model.outstanding() + model.due_count - model.due_drained));
        break;
      end
    end
    u_l2.drain_percent = 100;
    wait_flush_done("starved flush");
    model.flush_end("starved flush");

    // R17, a second flush right behind the first while beats keep coming
    owned_traffic(200, 3, 1);
    clock_cycles(100);
    flush("first of two");
    flush("second of two");
    write_id = u_ahb.push(1, 1, CONTROL, 3'b010, 32'h3);
    model.flush_begin();
    model.walks = '{2, 2};
    for (int k = 0; k < 3; k++)
      write_id = u_ahb.push(1, 1, CONTROL, 3'b010, 32'h3);
    u_ahb.wait_for(write_id);
    wait_flush_done("merged flushes");
    model.flush_end("merged flushes");

    finish_traffic("flush");
  endtask

  // Flush phases

  // Cycles with every ready low, from the flush write until ingress opens again. Full FIFOs can
  // close all four ports for a few cycles as well, so only a run of eight or more counts as the
  // flush. The model takes its snapshot of due lines at the first edge of that run, since every
  // beat handed over before it must reach L2 with this flush.
  task automatic closed_flush(string where, output int closed);
    int write_id;
    int waited;
    closed = 0;
    write_id = u_ahb.push(1, 1, CONTROL, 3'b010, {30'b0, 1'b1, enable_bit});
    for (waited = 0; waited < 400 && closed < 8; waited++) begin
      @(posedge clk);
      if (ingress_ready !== 4'b0000) begin
        closed = 0;
      end else begin
        if (closed == 0)
          model.flush_begin();
        closed++;
      end
    end
    if (closed < 8) begin
      error($sformatf("%s: ingress not closed %0d cycles after the flush write", where, waited));
      return;
    end

    while (closed < 20000) begin
      @(posedge clk);
      if (ingress_ready !== 4'b0000)
        break;
      closed++;
    end
    u_ahb.wait_for(write_id);
    wait_flush_done(where);
    model.flush_end(where);
  endtask

  task automatic expect_closed(string where, int closed, bit exact);
    $display("%s: ingress closed for %0d cycles", where, closed);
    if (closed < IDLE_FLUSH_CYCLES || (exact && closed != IDLE_FLUSH_CYCLES))
      error($sformatf("%s: ingress closed for %0d cycles, an idle flush takes %0d", where, closed,
                      IDLE_FLUSH_CYCLES));
  endtask

  // Lines at the first and the last index of both banks, in both halves
  task automatic end_lines(logic [23:0] tag);
    for (int k = 0; k < 3; k++)
      for (int port = 0; port < 4; port++)
        send(port, make_beat(tag, 64 * (port % 2) + 63 * (port / 2), k % 2, random_mask(), random_lanes()));
  endtask

  task automatic test_flush_phases();
    int closed;
    start_up();
    u_l2.drain_percent = 100;

    // Idle block: DRAIN, SETTLE and EMPTY at their four-cycle minimum
    wait_quiet(64);
    for (int trial = 0; trial < 3; trial++) begin
      closed_flush($sformatf("idle flush %0d", trial), closed);
      expect_closed($sformatf("idle flush %0d", trial), closed, 1);
      fabric_cycles(1 + trial);
    end

    // First walks after a core reset, with lines at index 0 and 63 only
    owned_traffic(20, 3);
    wait_ports_idle();
    core_reset_minimum();
    wait_initialized();
    end_lines(24'h00_8800);
    wait_ports_idle();
    wait_quiet(32);
    closed_flush("walk after a core reset", closed);
    expect_closed("walk after a core reset", closed, 1);
    end_lines(24'h00_8801);
    wait_ports_idle();
    wait_quiet(32);
    closed_flush("second walk after a core reset", closed);
    expect_closed("second walk after a core reset", closed, 1);
    wait_quiet(16);
    model.check_drained("walks after a core reset");

    // Flush written at every offset into a burst that evicts resident lines and adds to one entry
    // of each port, so that the flush starts with beats in the FIFOs, in the adder stages and in
    // the line buffers. Every other offset runs with L2 slow.
    for (int offset = 0; offset < 28; offset++) begin
      string where;
      where = $sformatf("flush at %0d into a burst", offset);
      for (int port = 0; port < 4; port++)
        for (int k = 0; k < 2; k++)
          send(port, make_beat(24'h00_8900, 64 * (port % 2) + 8 + 4 * k + port, k, 4'hF, random_lanes()));
      wait_ports_idle();
      wait_quiet(16);
      u_l2.drain_percent = offset % 2 ? 25 : 100;
      for (int k = 0; k < 12; k++)
        for (int port = 0; port < 4; port++)
          if (k % 2)
            send(port, make_beat(24'h00_8A00, 64 * (port % 2) + 20 + port, 1, random_mask(), random_lanes()), 1);
          else
            send(port, make_beat(24'h00_8A01, 64 * (port % 2) + 8 + 4 * (k / 2 % 2) + port, k / 4 % 2, random_mask(),
                                 random_lanes()), 1);
      clock_cycles(offset);
      closed_flush(where, closed);
      expect_closed(where, closed, 0);
      wait_ports_idle();
      u_l2.drain_percent = 100;
      wait_quiet(16);
    end

    finish_traffic("flush_phases");
  endtask

  // Registers

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] last;
    int waits;
    int id;
    int ids [$];
    start_up();
    u_l2.drain_percent = 100;

    // Map and reset values
    expect_register(CONTROL, 32'h1, 32'hFFFF_FFFF, "control");
    expect_register(STATUS, 32'h4, 32'hFFFF_FFFF, "status");
    for (int k = 0; k < 4; k++) begin
      fabric_cycles(8);
      read_counter(8'(BEATS0 + 4 * k), value, waits);
      if (value !== 32'h0)
        error($sformatf("counter %h reads %h after reset", BEATS0 + 4 * k, value));
      if (waits == 0 || waits > COUNTER_WAITS_ALONE)
        error($sformatf("a counter read on its own took %0d wait states", waits));
    end
    id = u_ahb.push(1, 0, STATUS, 3'b010, 0);
    u_ahb.wait_for(id);
    if (u_ahb.transfers[id].waits != 0)
      error($sformatf("status read took %0d wait states", u_ahb.transfers[id].waits));

    // Read-only registers ignore writes
    register_write(STATUS, 32'hFFFF_FFFF);
    register_write(BEATS0, 32'h1234_5678);
    register_write(REQUESTS, 32'h1234_5678);
    expect_register(BEATS0, 32'h0, 32'hFFFF_FFFF, "counter after a write");
    expect_register(STATUS, 32'h4, 32'hFFFF_FFFF, "status after a write");

    // R14 and unmapped offsets get a two-cycle ERROR and change nothing
    ids.push_back(u_ahb.push(1, 1, CONTROL, 3'b000, 32'h0));
    ids.push_back(u_ahb.push(1, 1, CONTROL, 3'b001, 32'h0));
    ids.push_back(u_ahb.push(1, 1, CONTROL, 3'b011, 32'h0));
    ids.push_back(u_ahb.push(1, 0, CONTROL, 3'b000, 32'h0));
    ids.push_back(u_ahb.push(1, 0, STATUS, 3'b001, 32'h0));
    ids.push_back(u_ahb.push(1, 1, CONTROL, 3'b000, 32'h2));
    foreach (ids[k]) begin
      u_ahb.wait_for(ids[k]);
      if (u_ahb.transfers[ids[k]].response != ERROR)
        error($sformatf("access of size %0d to %h answered %0d, not ERROR", u_ahb.transfers[ids[k]].size,
                        u_ahb.transfers[ids[k]].address, u_ahb.transfers[ids[k]].response));
    end
    ids.delete();
    for (int offset = 1; offset < 256; offset++) begin
      if (offset == 8'h04 || offset == 8'h10 || offset == 8'h14 || offset == 8'h18 || offset == 8'h1C)
        continue;
      if (offset > 8'h20 && offset % 4 != 0 && offset % 17 != 0)
        continue;
      ids.push_back(u_ahb.push(1, offset % 8 < 4, 8'(offset), 3'b010, 32'h0));
    end
    foreach (ids[k]) begin
      u_ahb.wait_for(ids[k]);
      if (u_ahb.transfers[ids[k]].response != ERROR)
        error($sformatf("access to unmapped %h answered %0d", u_ahb.transfers[ids[k]].address,
                        u_ahb.transfers[ids[k]].response));
    end
    ids.delete();
    expect_register(CONTROL, 32'h1, 32'hFFFF_FFFF, "control after refused writes");

    // IDLE and BUSY with the slave selected answer OKAY at once
    for (int k = 0; k < 4; k++) begin
      id = u_ahb.push(1, 1, CONTROL, 3'b010, 32'h0);
      u_ahb.transfers[id].trans = k % 2 ? 2'b01 : 2'b00;
      ids.push_back(id);
    end
    foreach (ids[k]) begin
      u_ahb.wait_for(ids[k]);
      if (u_ahb.transfers[ids[k]].response != OKAY || u_ahb.transfers[ids[k]].waits != 0)
        error($sformatf("%s transfer answered %0d after %0d wait states", k % 2 ? "BUSY" : "IDLE",
                        u_ahb.transfers[ids[k]].response, u_ahb.transfers[ids[k]].waits));
    end
    ids.delete();
    expect_register(CONTROL, 32'h1, 32'hFFFF_FFFF, "control after IDLE and BUSY writes");

    // Back-to-back transfers, mixed with a second slave that inserts wait states
    for (int k = 0; k < 40; k++) begin
      int draw;
      draw = random_below(6);
      case (draw)
        0: ids.push_back(u_ahb.push(0, 1, CONTROL, 3'b010, 32'h0, random_below(2)));
        1: ids.push_back(u_ahb.push(0, 0, STATUS, 3'b010, 32'h0, random_below(2)));
        2: ids.push_back(u_ahb.push(1, 0, CONTROL, 3'b010, 32'h0, random_below(2)));
        3: ids.push_back(u_ahb.push(1, 0, STATUS, 3'b010, 32'h0, random_below(2)));
        4: ids.push_back(u_ahb.push(1, 1, 8'h0C, 3'b010, 32'h0, random_below(2)));
        default: ids.push_back(u_ahb.push(1, 0, 8'(BEATS0 + 4 * random_below(4)), 3'b010, 32'h0, random_below(2)));
      endcase
    end
    foreach (ids[k]) begin
      u_ahb.wait_for(ids[k]);
      if (u_ahb.transfers[ids[k]].to_rcb && u_ahb.transfers[ids[k]].address == CONTROL &&
          u_ahb.transfers[ids[k]].rdata !== 32'h1)
        error($sformatf("control reads %h in a burst", u_ahb.transfers[ids[k]].rdata));
      if (u_ahb.transfers[ids[k]].to_rcb && u_ahb.transfers[ids[k]].response != (u_ahb.transfers[ids[k]].address == 8'h0C ? ERROR : OKAY))
        error($sformatf("burst transfer to %h answered %0d", u_ahb.transfers[ids[k]].address,
                        u_ahb.transfers[ids[k]].response));
    end
    ids.delete();

    // Counters across the clocks, with known evictions
    for (int k = 0; k < 37; k++)
      send(0, make_beat(24'h00_2000 + 24'(k % 3 == 0), 2 + 4 * (k % 5), k % 2, random_mask(), random_lanes()));
    for (int k = 0; k < 23; k++)
      send(1, make_beat(24'h00_2100 + 24'(k % 2), 64 + 3 + 4 * (k % 3), 0, random_mask(), random_lanes()));
    wait_ports_idle();
    wait_quiet(40);
    check_counters("counters");

    // Counters read while beats stream in never run ahead of the ports
    owned_traffic(150, 2);
    last = 0;
    for (int k = 0; k < 20; k++) begin
      read_counter(BEATS0, value, waits);
      if (value < last || value > 32'(model.beats[0]))
        error($sformatf("BEATS0 reads %0d, after %0d, with %0d taken at the port", value, last, model.beats[0]));
      last = value;
    end
    wait_ports_idle();
    wait_quiet(40);
    check_counters("counters under traffic");

    // The flush bit reads zero, also while a flush runs
    id = u_ahb.push(1, 1, CONTROL, 3'b010, 32'h3);
    model.flush_begin();
    id = u_ahb.push(1, 0, CONTROL, 3'b010, 32'h0);
    u_ahb.wait_for(id);
    if (u_ahb.transfers[id].rdata !== 32'h1)
      error($sformatf("control reads %h during a flush", u_ahb.transfers[id].rdata));
    wait_flush_done("register flush");
    model.flush_end("register flush");

    // Enable as the core sees it
    set_enable(0);
    wait_enabled(0);
    set_enable(1);
    wait_enabled(1);

    // A transfer driven during a fabric reset is not taken
    u_ahb.drive_in_reset = 1;
    fork
      fabric_reset_minimum();
      begin
        fabric_cycles(2);
        id = u_ahb.push(1, 1, CONTROL, 3'b010, 32'h1);
      end
    join
    u_ahb.drive_in_reset = 0;
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF, "control after a write during the fabric reset");

    // R5, a write and a read in the first cycle after the fabric reset
    fork
      fabric_reset_minimum();
      begin
        fabric_cycles(2);
        ids.push_back(u_ahb.push(1, 1, CONTROL, 3'b010, 32'h1));
        ids.push_back(u_ahb.push(1, 0, CONTROL, 3'b010, 32'h0));
      end
    join
    foreach (ids[k])
      u_ahb.wait_for(ids[k]);
    if (u_ahb.transfers[ids[0]].response != OKAY || u_ahb.transfers[ids[1]].response != OKAY ||
        u_ahb.transfers[ids[1]].rdata !== 32'h1)
      error($sformatf("first transfers after the fabric reset: %0d, %0d reading %h",
                      u_ahb.transfers[ids[0]].response, u_ahb.transfers[ids[1]].response,
                      u_ahb.transfers[ids[1]].rdata));
    ids.delete();
    enable_bit = 1;

    // Initialization busy after a core reset
    fork
      core_reset_minimum();
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        for (int k = 0; k < 8; k++) begin
          register_read(STATUS, value);
          if (value[1] === 1'b1)
            break;
          if (k == 7)
            error("status never showed the tag initialization after a core reset");
        end
      end
    join
    wait_initialized();

    owned_traffic(40, 3);
    finish_traffic("registers");
  endtask

  // Core reset alone

  // Every port offering and beats taken in the cycle now running
  task automatic wait_flowing(string where, int limit = 2000);
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk);
      #(clk_period / 4);
      if (ingress_valid === 4'b1111 && (ingress_valid & ingress_ready) !== 4'b0000)
        return;
    end
    error($sformatf("%s: no cycle with every port offering and a beat taken", where));
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int waits;
    int id;
    int write_id;
    longint at;
    start_up();

    // In mid-traffic with L2 slow, the held beats going in at the first ready
    u_l2.drain_percent = 50;
    owned_traffic(600, 3, 1);
    clock_cycles(300);
    fork
      core_reset_minimum();
      begin
        register_read(CONTROL, value);
        if (value !== 32'h1)
          error($sformatf("control reads %h during the core reset", value));
      end
    join
    id = u_ahb.push(1, 0, BEATS0, 3'b010, 32'h0);
    u_ahb.wait_for(id);
    if (u_ahb.transfers[id].response != OKAY || u_ahb.transfers[id].rdata !== 32'h0)
      error($sformatf("BEATS0 right after the core reset: response %0d, %h", u_ahb.transfers[id].response,
                      u_ahb.transfers[id].rdata));
    while (first_ready_after_release < 0)
      @(posedge clk);
    clock_cycles(2);
    if (first_ready_after_release > INIT_CYCLES + 6)
      error($sformatf("ready rose %0d cycles after the core reset", first_ready_after_release));
    for (int port = 0; port < 4; port++)
      if (!accepted_at(port, first_ready_cycle))
        error($sformatf("port %0d did not take its held beat in the first ready cycle", port));
    u_l2.drain_percent = 100;
    clock_cycles(200);
    drop_beats();
    finish_traffic("core reset in traffic");

    // Beats taken up to the reset, at points spread over the clock period
    for (int trial = 0; trial < 8; trial++) begin
      int exercised;
      for (int k = 0; k < 150; k++)
        for (int port = 0; port < 4; port++)
          send(port, make_beat(24'h00_0404, 64 * (port / 2) + 32 * (port % 2) + (k / 2) % 32, k % 2,
                               random_mask(), random_lanes()));
      wait_flowing("core reset with beats flowing");
      exercised = reset_exercised;
      #(clk_period * (trial + 0.5) / 8.0);
      core_reset(core_reset_length);
      if (reset_exercised == exercised)
        error($sformatf("core reset %0d did not meet beats taken and offered", trial));
      wait_initialized();
      clock_cycles(20);
      drop_beats();
    end
    finish_traffic("core reset with beats flowing");

    // R18, a core reset during a flush
    for (int trial = 0; trial < 4; trial++) begin
      owned_traffic(40, 3);
      wait_ports_idle();
      model.flush_begin();
      write_id = u_ahb.push(1, 1, CONTROL, 3'b010, 32'h3);
      u_ahb.wait_for(write_id);
      clock_cycles(5 + 20 * trial);
      core_reset_minimum();
      for (int poll = 0; poll < 12; poll++) begin
        register_read(STATUS, value);
        if (value[0] === 1'b0)
          break;
        if (poll == 11)
          error("flush busy still set after a core reset");
      end
      wait_initialized();
    end

    // A flush written while the core is held in reset is ignored
    owned_traffic(20, 3);
    wait_ports_idle();
    clock_cycles(30);
    model.core_reset_begin();
    u_reset.hold();
    fabric_cycles(8);
    register_write(CONTROL, 32'h3);
    register_read(STATUS, value);
    if (value[0] !== 1'b0)
      error($sformatf("status %h shows a flush written during the core reset", value));
    fabric_cycles(4);
    u_reset.release_now();
    model.core_reset_end();
    wait_initialized();
    clock_cycles(300);
    owned_traffic(40, 3);
    finish_traffic("after a flush during reset");

    // R19, a counter read at each point of a core reset
    for (int offset = 0; offset < 10; offset++) begin
      int expected;
      for (int k = 0; k < 3; k++)
        send(0, make_beat(24'h00_3000, 4 * k, 0, 4'hF, random_lanes()));
      wait_ports_idle();
      wait_quiet(20);
      expected = model.beats[0];
      id = u_ahb.push(1, 0, BEATS0, 3'b010, 32'h0);
      fabric_cycles(offset);
      core_reset_minimum();
      u_ahb.wait_for(id);
      if (u_ahb.transfers[id].response != OKAY)
        error($sformatf("counter read across a core reset at %0d answered %0d", offset, u_ahb.transfers[id].response));
      if (u_ahb.transfers[id].rdata !== 32'h0 && u_ahb.transfers[id].rdata !== 32'(expected))
        error($sformatf("counter read across a core reset at %0d returned %h, not 0 or %0d", offset,
                        u_ahb.transfers[id].rdata, expected));
      wait_initialized();
    end

    // R6, a core reset with every credit out and lines waiting
    u_l2.drain_percent = 0;
    owned_traffic(80, 3);
    for (int k = 0; k < 3000 && u_l2.queue_count < L2_CREDITS; k++)
      @(posedge clk);
    if (u_l2.queue_count < L2_CREDITS)
      error("L2 queue never filled");
    clock_cycles(50);
    core_reset_minimum();
    drop_beats();
    wait_initialized();
    clock_cycles(20);
    u_l2.drain_percent = 30;
    owned_traffic(100, 3, 1);
    wait_ports_idle();
    u_l2.drain_percent = 100;
    finish_traffic("after a reset with credits out");
  endtask

  // Fabric reset alone

  task automatic test_fabric_reset();
    logic [31:0] value;
    int id;
    int ids [$];
    int snapshot [4];
    longint started;
    longint took;
    start_up();
    u_l2.drain_percent = 100;

    // In mid-traffic the grants stop and the FIFOs fill, and nothing is lost
    owned_traffic(300, 3);
    clock_cycles(150);
    fork
      fabric_reset_minimum();
      drop_beats();
    join
    id = u_ahb.push(1, 0, CONTROL, 3'b010, 32'h0);
    u_ahb.wait_for(id);
    if (u_ahb.transfers[id].rdata !== 32'h0 || u_ahb.transfers[id].response != OKAY)
      error($sformatf("control reads %h after the fabric reset", u_ahb.transfers[id].rdata));
    owned_traffic(20, 3);
    clock_cycles(30);
    for (int port = 0; port < 4; port++)
      snapshot[port] = accepted[port];
    clock_cycles(200);
    for (int port = 0; port < 4; port++)
      if (accepted[port] - snapshot[port] > FIFO_DEPTH)
        error($sformatf("port %0d took %0d beats with the enable cleared", port, accepted[port] - snapshot[port]));
    wait_enabled(0);
    set_enable(1);
    finish_traffic("fabric reset in traffic");

    // R4, a fabric reset at each point of a flush handshake
    owned_traffic(10, 1);
    wait_ports_idle();
    flush("timing a flush");
    started = u_ahb.cycle;
    flush("timing an empty flush");
    took = u_ahb.cycle - started;

    // Early offsets cut a flush with lines to send, late ones an empty flush near its acknowledge
    for (int offset = 0; offset < 24; offset++) begin
      int delay;
      delay = offset < 12 ? offset : int'(took) - 20 + offset;
      if (delay < 0)
        delay = 0;
      if (offset < 12)
        owned_traffic(6, 3);
      wait_ports_idle();
      wait_quiet(20);
      model.flush_begin();
      id = u_ahb.push(1, 1, CONTROL, 3'b010, 32'h3);
      fabric_cycles(delay);
      fabric_reset_minimum();
      clock_cycles(500);
      model.flush_end_either($sformatf("flush cut by a fabric reset at %0d", delay));
      expect_register(STATUS, 32'h0, 32'h1, "flush busy after the fabric reset");
      set_enable(1);
      clock_cycles(100);
    end
    finish_traffic("after fabric resets in flushes");

    // R4, a fabric reset at each point of a counter read
    for (int k = 0; k < 5; k++)
      send(0, make_beat(24'h00_4000, 4 * k, 0, 4'hF, random_lanes()));
    for (int k = 0; k < 2; k++)
      send(1, make_beat(24'h00_4000, 64 + 4 * k + 1, 0, 4'hF, random_lanes()));
    wait_ports_idle();
    wait_quiet(20);
    for (int offset = 0; offset < 16; offset++) begin
      id = u_ahb.push(1, 0, BEATS0, 3'b010, 32'h0);
      fabric_cycles(offset);
      fabric_reset_minimum();
      if (u_ahb.done.exists(id) && u_ahb.transfers[id].response == OKAY && u_ahb.transfers[id].rdata !== 32'(model.beats[0]))
        error($sformatf("counter read finished before the fabric reset returned %h", u_ahb.transfers[id].rdata));
      expect_register(BEATS1, 32'(model.beats[1]), 32'hFFFF_FFFF, $sformatf("counter read after a fabric reset at %0d", offset));
      expect_register(BEATS0, 32'(model.beats[0]), 32'hFFFF_FFFF, $sformatf("second read after a fabric reset at %0d", offset));
    end
    set_enable(1);
    owned_traffic(20, 3);
    finish_traffic("fabric reset");
  endtask

  // Both resets

  // Reset kinds are 0 core, 1 fabric, 2 both together, 3 core then fabric and 4 fabric then core
  task automatic reset_case(int kind, int gap);
    #(hclk_period * random_below(1000) / 1000.0);
    case (kind)
      0: core_reset(core_reset_length);
      1: fabric_reset_minimum();
      2:
        fork
          core_reset(core_reset_length);
          fabric_reset_minimum();
        join
      3:
        fork
          core_reset(core_reset_length);
          begin
            fabric_cycles(gap);
            fabric_reset_minimum();
          end
        join
      default:
        fork
          fabric_reset_minimum();
          begin
            fabric_cycles(gap);
            core_reset(core_reset_length);
          end
        join
    endcase
  endtask

  task automatic recover(int kind, string what);
    logic [31:0] value;
    if (kind != 1)
      wait_initialized();
    clock_cycles(150);
    register_read(STATUS, value);
    if (value[0] !== 1'b0)
      error($sformatf("%s: flush busy %h after the reset", what, value));
    if (kind != 0) begin
      expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF, what);
      set_enable(1);
    end
    wait_enabled(1);
  endtask

  task automatic test_reset_both();
    int id;
    logic [31:0] value;
    longint started;
    int took;
    start_up();
    u_l2.drain_percent = 100;
    owned_traffic(30, 3);
    finish_traffic("after the first reset");

    // Time an empty flush in fabric cycles
    started = u_ahb.cycle;
    flush("empty flush");
    took = int'(u_ahb.cycle - started);

    for (int kind = 0; kind < 5; kind++) begin
      // Flush handshake, start and end
      for (int step = 0; step < 16; step++) begin
        int delay;
        string what;
        delay = step < 8 ? step : took - 12 + step;
        what = $sformatf("reset kind %0d at %0d of a flush", kind, delay);
        if (step < 8)
          owned_traffic(4, 3);
        wait_ports_idle();
        wait_quiet(20);
        model.flush_begin();
        id = u_ahb.push(1, 1, CONTROL, 3'b010, 32'h3);
        expect_ready = 0;
        fabric_cycles(delay);
        reset_case(kind, step % 4);
        if (kind == 1)
          clock_cycles(400);
        if (kind == 1)
          model.flush_end_either(what);
        recover(kind, what);
        expect_ready = 1;
      end

      // Counter read
      for (int step = 0; step < 10; step++) begin
        string what;
        what = $sformatf("reset kind %0d at %0d of a counter read", kind, step);
        for (int k = 0; k < 2; k++)
          send(0, make_beat(24'h00_5000, 8 * k, 0, 4'hF, random_lanes()));
        wait_ports_idle();
        wait_quiet(20);
        id = u_ahb.push(1, 0, BEATS0, 3'b010, 32'h0);
        fabric_cycles(step);
        reset_case(kind, step % 4);
        u_ahb.wait_for(id);
        recover(kind, what);
        expect_register(BEATS0, 32'(model.beats[0]), 32'hFFFF_FFFF, what);
      end
    end

    owned_traffic(60, 3, 1);
    finish_traffic("reset_both");
  endtask

  // Arithmetic corners

  typedef struct {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] sum;
  } corner_t;

  task automatic test_fp_corners();
    corner_t corners [$];
    int set;
    int vectors;
    start_up();
    u_l2.drain_percent = 100;

    // Sums that the specification fixes, checked against the reference first
    corners = '{
      '{32'h3F80_0000, 32'h3F80_0000, 32'h4000_0000},
      '{32'h7FC0_1234, 32'h3F80_0000, 32'h7FFF_FFFF},
      '{32'hFF80_0001, 32'h7F80_0000, 32'h7FFF_FFFF},
      '{32'h7F80_0000, 32'hFF80_0000, 32'h7FFF_FFFF},
      '{32'h7F80_0000, 32'h7F80_0000, 32'h7F80_0000},
      '{32'hFF80_0000, 32'h3F80_0000, 32'hFF80_0000},
      '{32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'h7F80_0000},
      '{32'hFF7F_FFFF, 32'hFF7F_FFFF, 32'hFF80_0000},
      '{32'h0000_0001, 32'h0000_0000, 32'h0000_0000},
      '{32'h8040_0000, 32'h8000_0000, 32'h8000_0000},
      '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000},
      '{32'h8000_0000, 32'h0000_0000, 32'h0000_0000},
      '{32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000},
      '{32'hBF80_0000, 32'h3F80_0000, 32'h0000_0000},
      '{32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000},
      '{32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002},
      '{32'h4B00_0000, 32'h3F00_0000, 32'h4B00_0000},
      '{32'h4B00_0001, 32'h3F00_0000, 32'h4B00_0002},
      '{32'h00C0_0000, 32'h8080_0000, 32'h0000_0000},
      '{32'h8100_0000, 32'h00C0_0000, 32'h8000_0000},
      '{32'h0080_0000, 32'h0000_0001, 32'h0080_0000},
      '{32'h3F80_0000, 32'h0000_0001, 32'h3F80_0000},
      '{32'h8000_0000, 32'h0040_0000, 32'h0000_0000},
      '{32'h3F7F_FFFF, 32'h3380_0000, 32'h3F80_0000}
    };
    foreach (corners[k])
      if (add(corners[k].a, corners[k].b) !== corners[k].sum)
        error($sformatf("reference adds %h and %h to %h, the specification gives %h", corners[k].a,
                        corners[k].b, add(corners[k].a, corners[k].b), corners[k].sum));

    // The model's adder vectors
    vectors = check_adder_vectors();
    $display("%0d adder vectors checked", vectors);

    // The same sums in every lane of both banks, one port on each entry, direct writes included
    foreach (corners[k]) begin
      int bank;
      bank = k % 2;
      send(k % 4, make_beat(24'h00_6000 + 24'(k / 8), 64 * bank + 4 * (k / 4 % 16) + k % 4, 0, 4'hF,
                            {4{corners[k].a}}));
      send(k % 4, make_beat(24'h00_6000 + 24'(k / 8), 64 * bank + 4 * (k / 4 % 16) + k % 4, 0, 4'hF,
                            {4{corners[k].b}}));
      send((k + 1) % 4, make_beat(24'h00_6000 + 24'(k / 8), 64 * (1 - bank) + 4 * (k / 4 % 16) + (k + 1) % 4, 1,
                                  4'hF, {4{corners[k].a}}));
      send((k + 1) % 4, make_beat(24'h00_6000 + 24'(k / 8), 64 * (1 - bank) + 4 * (k / 4 % 16) + (k + 1) % 4, 1,
                                  4'hF, {4{corners[k].b}}));
    end
    wait_ports_idle();

    // The model's vectors through the block, four to a pair of beats, each port on its own lines
    send_adder_vectors();
    wait_ports_idle();

    // One NaN payload bit, or one exponent bit clear, in every lane
    for (int k = 0; k < 31; k++) begin
      logic [31:0] odd;
      odd = k < 23 ? (32'h7F80_0000 | (32'h1 << k)) : {1'b0, 8'hFF ^ (8'h1 << (k - 23)), 23'h12_3456};
      for (int bank = 0; bank < 2; bank++) begin
        send(k % 4, make_beat(24'h00_6200 + 24'(k), 64 * bank + 4 * (k / 4) + k % 4, bank, 4'hF,
                              {random_value(), odd, random_value(), odd}));
        send(k % 4, make_beat(24'h00_6200 + 24'(k), 64 * bank + 4 * (k / 4) + k % 4, bank, 4'hF,
                              {odd, random_value(), odd, {1'b1, odd[30:0]}}));
      end
    end

    // Corners and full-range words in random mixes
    for (int k = 0; k < 400; k++) begin
      corner_t pick;
      pick = corners[random_below(corners.size())];
      send(k % 4, make_beat(24'h00_6100, 64 * random_below(2) + 4 * random_below(16) + k % 4, random_below(2), random_mask(),
                            {pick.a, pick.b, 32'(random_below(1 << 30)) << 2 | 32'(random_below(4)),
                             corners[random_below(corners.size())].b}));
    end
    finish_traffic("fp_corners");
  endtask
