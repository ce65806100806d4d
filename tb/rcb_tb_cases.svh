  // Cases written by the reference model, included in rcb_tb

  localparam string ADDER_CASES = "tests/cases/fp32_add.hex";
  localparam string STIMULUS_CASE = "tests/cases/ports_stimulus.hex";
  localparam string GRANTS_CASE = "tests/cases/ports_grants.hex";
  localparam string L2_CASE = "tests/cases/ports_l2.hex";

  // Opens a case file past its first line. A missing file is an error.
  function automatic int open_case(string name);
    int file;
    string line;
    file = $fopen(name, "r");
    if (file == 0) begin
      error($sformatf("cannot read %s", name));
      return 0;
    end
    void'($fgets(line, file));
    return file;
  endfunction

  function automatic int check_adder_vectors();
    int file;
    int count;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] sum;
    count = 0;
    file = open_case(ADDER_CASES);
    if (file == 0)
      return 0;
    while ($fscanf(file, "%h %h %h", a, b, sum) == 3) begin
      count++;
      if (add(a, b) !== sum)
        error($sformatf("reference adds %h and %h to %h, the model's vector gives %h", a, b, add(a, b), sum));
    end
    $fclose(file);
    if (count == 0)
      error($sformatf("no vectors in %s", ADDER_CASES));
    return count;
  endfunction

  // Each vector is a direct write of a followed by b in one lane. Port p sends to lines of
  // index p modulo 4, and a new tag for every eight pairs evicts the lines before.
  task automatic send_adder_vectors();
    int file;
    logic [31:0] a [$];
    logic [31:0] b [$];
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] sum;
    int group;
    file = open_case(ADDER_CASES);
    if (file == 0)
      return;
    while ($fscanf(file, "%h %h %h", word_a, word_b, sum) == 3) begin
      a.push_back(word_a);
      b.push_back(word_b);
    end
    $fclose(file);
    while (a.size() % 4 != 0) begin
      a.push_back(32'h0);
      b.push_back(32'h0);
    end
    group = 0;
    for (int first = 0; first < a.size(); first += 32) begin
      for (int step = 0; step < 2; step++)
        for (int k = first; k < first + 32 && k < a.size(); k += 4) begin
          int slot;
          slot = (k - first) / 4;
          send(slot % 4, make_beat(24'h00_7000 + 24'(group), 64 * (slot / 4 % 2) + 4 * (group % 16) + slot % 4,
                                   group / 16 % 2, 4'hF,
                                   step == 0 ? {a[k + 3], a[k + 2], a[k + 1], a[k]} : {b[k + 3], b[k + 2], b[k + 1], b[k]}));
        end
      group++;
    end
  endtask

  typedef struct {
    longint offer;
    int port;
    beat_t beat;
  } offer_t;

  // Replay of the model's port-level case. Handshake cycles follow from the model's grants, since
  // ready is high exactly when the FIFO will hold fewer than four beats, so a grant that the block
  // makes in another cycle shows up at the next full FIFO. L2 requests are compared bit-exact,
  // in order within each bank.
  task automatic test_vectors();
    offer_t offers [4][$];
    int grant_cycle [4][$];
    int grant_count [2];
    request_t wanted [2][$];
    longint transfer [4][$];
    int file;
    longint offer;
    int port;
    logic [35:0] address;
    logic [3:0] mask;
    logic [127:0] data;
    int bank;
    int number;
    longint when;
    logic [30:0] line;
    logic [7:0] line_mask;
    logic [255:0] line_data;
    request_t request;
    longint start;
    int total;
    int evicted;
    int count [4];
    int next [4];
    bit ready_now [4];
    int pops;

    // Read the case
    total = 0;
    grant_count = '{0, 0};
    file = open_case(STIMULUS_CASE);
    if (file != 0) begin
      while ($fscanf(file, "%h %h %h %h %h", offer, port, address, mask, data) == 5) begin
        offer_t item;
        item.offer = offer;
        item.port = port;
        item.beat.address = address;
        item.beat.mask = mask;
        item.beat.data = data;
        offers[port].push_back(item);
        total++;
      end
      $fclose(file);
    end
    file = open_case(GRANTS_CASE);
    if (file != 0) begin
      while ($fscanf(file, "%h %h %h %h", when, bank, port, number) == 4) begin
        grant_cycle[port].push_back(int'(when));
        grant_count[bank]++;
        if (number != grant_cycle[port].size() - 1)
          error($sformatf("grant file lists beat %0d of port %0d out of order", number, port));
      end
      $fclose(file);
    end
    file = open_case(L2_CASE);
    if (file != 0) begin
      while ($fscanf(file, "%h %h %h", line, line_mask, line_data) == 3) begin
        request.address = line;
        request.mask = line_mask;
        request.data = line_data;
        wanted[line[0]].push_back(request);
      end
      $fclose(file);
    end
    if (total == 0 || wanted[0].size() + wanted[1].size() == 0) begin
      error("the port-level case is missing or empty");
      return;
    end

    // Transfer cycles that the model's grants imply
    for (port = 0; port < 4; port++) begin
      count[port] = 0;
      next[port] = 0;
      ready_now[port] = 1;
    end
    for (int cycle_now = 0; cycle_now < 200000; cycle_now++) begin
      bit busy;
      busy = 0;
      for (port = 0; port < 4; port++) begin
        bit pushed;
        pushed = 0;
        if (next[port] < offers[port].size()) begin
          busy = 1;
          if (cycle_now >= offers[port][next[port]].offer &&
              (next[port] == 0 || cycle_now > transfer[port][next[port] - 1]) && ready_now[port]) begin
            transfer[port].push_back(cycle_now);
            next[port]++;
            pushed = 1;
          end
        end
        pops = 0;
        for (int k = 0; k < grant_cycle[port].size(); k++)
          if (grant_cycle[port][k] == cycle_now)
            pops++;
        count[port] = count[port] + int'(pushed) - pops;
        ready_now[port] = count[port] < FIFO_DEPTH;
      end
      if (!busy)
        break;
    end

    // Cycle 0 follows the enable, the four initial credits and all four ready
    start_up();
    replay = 1;
    for (int k = 0; k < 2000; k++) begin
      @(posedge clk);
      #0.01;
      if (ingress_ready === 4'b1111 && u_l2.credits_out == L2_CREDITS && u_l2.queue_count == 0)
        break;
    end
    u_l2.credit_delay = 6;
    start = u_port0.edges + 1;
    for (port = 0; port < 4; port++)
      for (int k = 0; k < offers[port].size(); k++)
        case (port)
          0: u_port0.push(offers[port][k].beat, 0, start + offers[port][k].offer);
          1: u_port1.push(offers[port][k].beat, 0, start + offers[port][k].offer);
          2: u_port2.push(offers[port][k].beat, 0, start + offers[port][k].offer);
          default: u_port3.push(offers[port][k].beat, 0, start + offers[port][k].offer);
        endcase
    for (port = 0; port < 4; port++)
      count[port] = accepted[port];
    wait_ports_idle();

    // Handshakes against the model, one cycle earlier than the monitor records them
    for (port = 0; port < 4; port++)
      for (int k = 0; k < transfer[port].size(); k++)
        if (accept_time[port][count[port] + k] - 1 - start != transfer[port][k]) begin
          error($sformatf("beat %0d of port %0d transferred in cycle %0d, the model's grants give %0d", k, port,
                          accept_time[port][count[port] + k] - 1 - start, transfer[port][k]));
          break;
        end

    // Idle, then the flush
    clock_cycles(64);
    wait_quiet(64);
    evicted = model.requests;
    register_write(CONTROL, 32'h3);
    wait_flush_done("replay flush");
    clock_cycles(8);

    for (bank = 0; bank < 2; bank++) begin
      if (replayed[bank].size() != wanted[bank].size())
        error($sformatf("bank %0d sent %0d requests, the model %0d", bank, replayed[bank].size(), wanted[bank].size()));
      for (int k = 0; k < wanted[bank].size(); k++) begin
        if (k >= replayed[bank].size())
          break;
        if (replayed[bank][k] !== wanted[bank][k]) begin
          error($sformatf("request %0d of bank %0d: %h %h %h, the model %h %h %h", k, bank,
                          replayed[bank][k].address, replayed[bank][k].mask, replayed[bank][k].data,
                          wanted[bank][k].address, wanted[bank][k].mask, wanted[bank][k].data));
          break;
        end
      end
    end
    $display("replay: %0d beats, %0d requests during the traffic, %0d in all", total, evicted, model.requests);

    // Counters against the case
    model.beats[0] = grant_count[0];
    model.beats[1] = grant_count[1];
    model.evictions = evicted;
    u_l2.credit_delay = 0;
    check_counters("replay");
  endtask
