// Top-level testbench of the reduction combining buffer
module rcb_tb;

  import rcb_pkg::*;
  import rcb_tb_fp32::*;
  import rcb_tb_scoreboard::*;

  // Register map
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] BEATS0 = 8'h10;
  localparam logic [7:0] BEATS1 = 8'h14;
  localparam logic [7:0] EVICTIONS = 8'h18;
  localparam logic [7:0] REQUESTS = 8'h1C;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // Reset lengths, latencies and bounds of the specification
  localparam int CORE_RESET_CLK = 6;
  localparam int FABRIC_RESET_HCLK = 6;
  localparam int READY_LATENCY = 5;
  localparam int LINK_LATENCY = 6;
  localparam int INIT_CYCLES = 66;
  localparam int READY_AFTER_RESET = 72;
  localparam int GRANT_BOUND = 31;
  localparam int IDLE_FLUSH_CYCLES = 206;
  localparam int COUNTER_WAITS = 10;
  localparam int COUNTER_WAITS_ALONE = 7;

  // Bounds of the testbench itself
  localparam int FLUSH_POLLS = 400;

  // Clocks
  realtime clk_period = 1.176;
  realtime hclk_period = 2.5;
  realtime hclk_offset = 0.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  // Design ports
  logic rst_n;
  logic [3:0] ingress_valid;
  logic [3:0] ingress_ready;
  logic [35:0] ingress_addr [4];
  logic [3:0] ingress_mask [4];
  logic [127:0] ingress_data [4];
  logic l2_req_valid;
  logic [30:0] l2_req_addr;
  logic [7:0] l2_req_mask;
  logic [255:0] l2_req_data;
  logic l2_credit;
  logic l2_link_reset;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = 16'h0;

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
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench units
  rcb_tb_ingress u_port0 (.clk(clk), .valid(ingress_valid[0]), .ready(ingress_ready[0]),
                          .addr(ingress_addr[0]), .mask(ingress_mask[0]), .data(ingress_data[0]));
  rcb_tb_ingress u_port1 (.clk(clk), .valid(ingress_valid[1]), .ready(ingress_ready[1]),
                          .addr(ingress_addr[1]), .mask(ingress_mask[1]), .data(ingress_data[1]));
  rcb_tb_ingress u_port2 (.clk(clk), .valid(ingress_valid[2]), .ready(ingress_ready[2]),
                          .addr(ingress_addr[2]), .mask(ingress_mask[2]), .data(ingress_data[2]));
  rcb_tb_ingress u_port3 (.clk(clk), .valid(ingress_valid[3]), .ready(ingress_ready[3]),
                          .addr(ingress_addr[3]), .mask(ingress_mask[3]), .data(ingress_data[3]));

  rcb_tb_l2 u_l2 (.clk(clk), .l2_req_valid(l2_req_valid), .l2_link_reset(l2_link_reset), .l2_credit(l2_credit));

  rcb_tb_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(ahb_hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  rcb_tb_reset u_reset (.clk(clk), .hclk(hclk), .rst_n(rst_n));

  scoreboard model;
  string test_name = "";
  int errors = 0;
  int adder_lanes = 4;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  bit enable_bit = 0;

  function automatic void error(string message);
    errors++;
    $display("BENCH ERROR %s: %s at %0t", test_name, message, $time);
  endfunction

  // Stimulus random numbers, the same in every simulator
  function automatic int unsigned random_below(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (range == 0) ? 0 : int'(random_state % range);
  endfunction

  // Monitors
  longint cycle = 0;
  int accepted [4] = '{0, 0, 0, 0};
  int bank_accepted [2] = '{0, 0};
  int stall [4] = '{0, 0, 0, 0};
  int most_stall [4] = '{0, 0, 0, 0};
  longint last_accept [4] = '{0, 0, 0, 0};
  longint accept_time [4][$];
  longint first_ready_cycle = -1;
  bit checking = 0;
  bit expect_ready = 1;
  bit replay = 0;
  request_t replayed [2][$];
  int reset_low_edges = 0;
  int since_release = 1 << 30;
  bit reset_acted = 0;
  int first_ready_after_release = -1;

  always @(posedge clk) begin
    beat_t beat;
    request_t request;
    cycle++;

    // Core reset state as the pin shows it
    if (rst_n === 1'b0) begin
      reset_low_edges++;
      since_release = 0;
      first_ready_after_release = -1;
    end else begin
      reset_low_edges = 0;
      if (since_release < (1 << 30))
        since_release++;
    end
    if (reset_low_edges >= READY_LATENCY)
      reset_acted = 1;

    if (checking && reset_acted) begin
      if (reset_low_edges >= READY_LATENCY && ingress_ready !== 4'b0000)
        error($sformatf("ingress ready %b while the core is in reset", ingress_ready));
      if (reset_low_edges >= LINK_LATENCY && (l2_req_valid !== 1'b0 || l2_link_reset !== 1'b1))
        error($sformatf("request valid %b, link reset %b while the core is in reset", l2_req_valid, l2_link_reset));
      if (rst_n === 1'b1 && since_release > LINK_LATENCY && l2_link_reset !== 1'b0)
        error($sformatf("link reset %b %0d cycles after the core reset", l2_link_reset, since_release));
      if (rst_n === 1'b1 && since_release <= INIT_CYCLES) begin
        if (ingress_ready !== 4'b0000)
          error($sformatf("ingress ready %b %0d cycles after the core reset, before the tags are initialized",
                          ingress_ready, since_release));
      end
      if (rst_n === 1'b1 && ingress_ready != 4'b0000 && first_ready_after_release < 0) begin
        first_ready_after_release = since_release;
        first_ready_cycle = cycle;
      end
      if (rst_n === 1'b1 && since_release == READY_AFTER_RESET + 1 && first_ready_after_release < 0 && expect_ready)
        error($sformatf("ingress ready still low %0d cycles after the core reset", READY_AFTER_RESET));
      if ($isunknown(ingress_ready) || $isunknown(l2_req_valid) || $isunknown(l2_link_reset))
        error($sformatf("unknown control output: ready %b, request valid %b, link reset %b",
                        ingress_ready, l2_req_valid, l2_link_reset));
    end

    // Ingress handshakes in port order
    for (int port = 0; port < 4; port++) begin
      if (ingress_valid[port] === 1'b1 && ingress_ready[port] === 1'b1) begin
        beat.address = ingress_addr[port];
        beat.mask = ingress_mask[port];
        beat.data = ingress_data[port];
        accepted[port]++;
        bank_accepted[beat.address[5]]++;
        last_accept[port] = cycle;
        accept_time[port].push_back(cycle);
        stall[port] = 0;
        if (!replay)
          model.beat(beat);
      end else if (ingress_valid[port] === 1'b1) begin
        stall[port]++;
        if (stall[port] > most_stall[port])
          most_stall[port] = stall[port];
      end
    end

    // L2 requests
    if (checking && reset_acted && l2_req_valid === 1'b1 && l2_link_reset === 1'b0) begin
      request.address = l2_req_addr;
      request.mask = l2_req_mask;
      request.data = l2_req_data;
      if (replay) begin
        replayed[request.address[0]].push_back(request);
        model.requests++;
      end else begin
        model.request(request);
      end
    end
  end

  // Ingress closed while the core is in reset: from the third clk edge that samples rst_n low,
  // every ready is low at the next edge, for as long as rst_n stays low
  localparam int RESET_EDGES = 3;
  realtime rst_n_changed_at = 0.0;
  int rst_n_low_edges = 0;
  bit ingress_closed = 0;
  bit assertion_judged = 0;
  bit assertion_took = 0;
  bit assertion_offered = 0;
  int reset_assertions = 0;
  int reset_judged = 0;
  int reset_closed_cycles = 0;
  int reset_exercised = 0;

  always @(rst_n)
    rst_n_changed_at = $realtime;

  always @(posedge clk) begin
    // The cycle that ends at this edge
    if (ingress_closed) begin
      reset_closed_cycles++;
      if (!assertion_judged) begin
        assertion_judged = 1;
        reset_judged++;
      end
      if (ingress_ready !== 4'b0000)
        error($sformatf("ingress ready %b at clk edge %0d of a core reset, reset set at edge %0d",
                        ingress_ready, rst_n_low_edges + 1, RESET_EDGES));
      for (int port = 0; port < 4; port++)
        if (ingress_valid[port] === 1'b1 && ingress_ready[port] === 1'b1)
          error($sformatf("port %0d handshake at clk edge %0d of a core reset", port, rst_n_low_edges + 1));
      if (ingress_valid !== 4'b0000 && !assertion_offered) begin
        assertion_offered = 1;
        if (assertion_took)
          reset_exercised++;
      end
    end

    // This edge, counted only if rst_n was low before it
    if (rst_n === 1'b0 && rst_n_changed_at < $realtime) begin
      if (rst_n_low_edges == 0) begin
        reset_assertions++;
        assertion_judged = 0;
        assertion_took = 0;
        assertion_offered = 0;
      end
      rst_n_low_edges++;
      if (rst_n_low_edges <= RESET_EDGES && (ingress_valid & ingress_ready) !== 4'b0000)
        assertion_took = 1;
    end else begin
      rst_n_low_edges = 0;
    end
    ingress_closed = rst_n_low_edges >= RESET_EDGES;
  end

  // Beats and values
  function automatic beat_t make_beat(logic [23:0] tag, int set, int half, logic [3:0] mask, logic [127:0] data);
    beat_t beat;
    beat.address = {tag, set[5:0], set[6], half[0], 4'b0000};
    beat.mask = mask;
    beat.data = data;
    return beat;
  endfunction

  // Normal values of moderate size, so that sums stay normal
  function automatic logic [31:0] random_value();
    return {1'(random_below(2)), 8'(120 + random_below(16)), 23'(random_below(1 << 23))};
  endfunction

  function automatic logic [31:0] integer_value();
    return from_integer(1 + random_below(15));
  endfunction

  function automatic logic [127:0] random_lanes();
    return {random_value(), random_value(), random_value(), random_value()};
  endfunction

  function automatic logic [127:0] integer_lanes();
    return {integer_value(), integer_value(), integer_value(), integer_value()};
  endfunction

  function automatic logic [3:0] random_mask();
    return 4'(1 + random_below(15));
  endfunction

  // A zero mask is legal and allocates or evicts like any beat
  function automatic logic [3:0] any_mask();
    return random_below(12) == 0 ? 4'h0 : random_mask();
  endfunction

  function automatic void send(int port, beat_t beat, int idle_before = 0);
    case (port)
      0: u_port0.push(beat, idle_before);
      1: u_port1.push(beat, idle_before);
      2: u_port2.push(beat, idle_before);
      default: u_port3.push(beat, idle_before);
    endcase
  endfunction

  function automatic bit ports_idle();
    return u_port0.idle() && u_port1.idle() && u_port2.idle() && u_port3.idle();
  endfunction

  function automatic int port_backlog(int port);
    case (port)
      0: return u_port0.queue.size();
      1: return u_port1.queue.size();
      2: return u_port2.queue.size();
      default: return u_port3.queue.size();
    endcase
  endfunction

  task automatic wait_ports_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!ports_idle()) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        error($sformatf("ingress still holds beats after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic drop_beats();
    u_port0.drop();
    u_port1.drop();
    u_port2.drop();
    u_port3.drop();
  endtask

  // Nothing offered and no L2 request for the given number of cycles
  task automatic wait_quiet(int cycles = 64);
    int calm;
    calm = 0;
    while (calm < cycles) begin
      @(posedge clk);
      if (!ports_idle() || l2_req_valid === 1'b1)
        calm = 0;
      else
        calm++;
    end
  endtask

  task automatic clock_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Register access
  task automatic register_write(logic [7:0] address, logic [31:0] value, int want = OKAY);
    int response;
    u_ahb.write(address, value, response);
    if (response != want)
      error($sformatf("write of %h to %h answered %0d, expected %0d", value, address, response, want));
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] value, input int want = OKAY);
    int response;
    u_ahb.read(address, value, response);
    if (response != want)
      error($sformatf("read of %h answered %0d, expected %0d", address, response, want));
    if (response == OKAY && $isunknown(value))
      error($sformatf("read of %h returned %h", address, value));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] want, logic [31:0] care, string what);
    logic [31:0] value;
    register_read(address, value);
    if ((value & care) !== (want & care))
      error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, want, care));
  endtask

  task automatic set_enable(bit value);
    register_write(CONTROL, {31'b0, value});
    enable_bit = value;
  endtask

  // The enable takes a few cycles to reach the core
  task automatic wait_enabled(bit value);
    logic [31:0] status;
    for (int poll = 0; poll < 50; poll++) begin
      register_read(STATUS, status);
      if (status[2] == value)
        return;
    end
    error($sformatf("status never showed enabled = %0d", value));
  endtask

  // Flush and wait for busy to clear. The read right behind the write must already see busy.
  task automatic flush(string where);
    int write_id;
    int read_id;
    logic [31:0] status;
    model.flush_begin();
    write_id = u_ahb.push(1, 1, CONTROL, 3'b010, {30'b0, 1'b1, enable_bit});
    read_id = u_ahb.push(1, 0, STATUS, 3'b010, 32'h0);
    u_ahb.wait_for(read_id);
    if (u_ahb.transfers[write_id].response != OKAY || u_ahb.transfers[read_id].response != OKAY)
      error($sformatf("%s: flush write or status read not OKAY", where));
    if (u_ahb.transfers[read_id].rdata[0] !== 1'b1)
      error($sformatf("%s: status %h right after the flush write does not show busy", where,
                      u_ahb.transfers[read_id].rdata));
    wait_flush_done(where);
    model.flush_end(where);
  endtask

  task automatic wait_flush_done(string where);
    logic [31:0] status;
    for (int poll = 0; poll < FLUSH_POLLS; poll++) begin
      register_read(STATUS, status);
      if (status[0] === 1'b0)
        return;
    end
    error($sformatf("%s: flush still busy after %0d status reads", where, FLUSH_POLLS));
  endtask

  task automatic read_counter(logic [7:0] address, output logic [31:0] value, output int waits);
    int id;
    id = u_ahb.push(1, 0, address, 3'b010, 32'h0);
    u_ahb.wait_for(id);
    value = u_ahb.transfers[id].rdata;
    waits = u_ahb.transfers[id].waits;
    if (u_ahb.transfers[id].response != OKAY)
      error($sformatf("counter read of %h answered %0d", address, u_ahb.transfers[id].response));
    if (waits > COUNTER_WAITS)
      error($sformatf("counter read of %h took %0d wait states", address, waits));
  endtask

  // Counters against the model, evictions only where the model knows them
  task automatic check_counters(string where, bit with_evictions = 1);
    logic [31:0] value;
    int waits;
    read_counter(BEATS0, value, waits);
    if (value !== 32'(model.beats[0]))
      error($sformatf("%s: BEATS0 reads %0d, %0d beats went to bank 0", where, value, model.beats[0]));
    read_counter(BEATS1, value, waits);
    if (value !== 32'(model.beats[1]))
      error($sformatf("%s: BEATS1 reads %0d, %0d beats went to bank 1", where, value, model.beats[1]));
    read_counter(REQUESTS, value, waits);
    if (value !== 32'(model.requests))
      error($sformatf("%s: REQUESTS reads %0d, L2 saw %0d", where, value, model.requests));
    if (with_evictions) begin
      read_counter(EVICTIONS, value, waits);
      if (value !== 32'(model.evictions))
        error($sformatf("%s: EVICTIONS reads %0d, the model evicted %0d", where, value, model.evictions));
    end
  endtask

  // Resets
  realtime core_reset_length;

  task automatic core_reset(realtime length);
    model.core_reset_begin();
    u_reset.pulse(length);
    model.core_reset_end();
  endtask

  // Core reset released at a random point of the clock period
  task automatic core_reset_minimum();
    #(clk_period * random_below(1000) / 1000.0);
    core_reset(core_reset_length);
  endtask

  task automatic fabric_reset_minimum();
    u_ahb.fabric_reset(FABRIC_RESET_HCLK);
    enable_bit = 0;
  endtask

  task automatic wait_initialized();
    logic [31:0] status;
    wait (rst_n === 1'b1);
    for (int poll = 0; poll < 100; poll++) begin
      register_read(STATUS, status);
      if (status[1] === 1'b0)
        return;
    end
    error("tag initialization still busy after 100 status reads");
  endtask

  // Both resets from the first instant, at their minimum lengths
  task automatic start_up();
    fork
      begin
        u_reset.hold();
        #(core_reset_length);
        u_reset.release_now();
      end
      fabric_reset_minimum();
    join
    checking = 1;
    u_l2.checking = 1;
    u_ahb.checking = 1;
    model.core_reset_end();
    wait_initialized();
    expect_register(CONTROL, 32'h0, 32'h3, "control after reset");
    set_enable(1);
    wait_enabled(1);
  endtask

  // Rate of a bank over a window of cycles
  function automatic real rate(int beats, longint cycles);
    return (cycles == 0) ? 0.0 : real'(beats) / real'(cycles);
  endfunction

  task automatic measure(int bank, int settle, int window, output real value);
    int first;
    clock_cycles(settle);
    first = bank_accepted[bank];
    clock_cycles(window);
    value = rate(bank_accepted[bank] - first, window);
  endtask

  task automatic measure_both(int settle, int window, output real value0, output real value1);
    int first0;
    int first1;
    clock_cycles(settle);
    first0 = bank_accepted[0];
    first1 = bank_accepted[1];
    clock_cycles(window);
    value0 = rate(bank_accepted[0] - first0, window);
    value1 = rate(bank_accepted[1] - first1, window);
  endtask

  `include "rcb_tb_tests.svh"
  `include "rcb_tb_cases.svh"

  // Run
  initial begin
    int seed;
    real period;
    model = new("scoreboard");
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (!$value$plusargs("adder_lanes=%d", adder_lanes))
      adder_lanes = 4;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'(random_below(1));
    hclk_offset = hclk_period * random_below(1000) / 1000.0;
    core_reset_length = CORE_RESET_CLK * clk_period;

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(hclk_offset);
        forever #(hclk_period / 2) hclk = ~hclk;
      end
    join_none

    $display("test %s, clk period %0.3f ns, hclk period %0.3f ns", test_name, clk_period, hclk_period);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "hotline": test_hotline();
      "flush": test_flush();
      "flush_phases": test_flush_phases();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_both": test_reset_both();
      "fp_corners": test_fp_corners();
      "vectors": test_vectors();
      default: error($sformatf("no test named %s", test_name));
    endcase
    finish();
  end

  task automatic finish();
    errors += model.errors + u_l2.errors + u_ahb.errors;
    $display("reset ready check: %0d assertions of rst_n, %0d judged over %0d cycles, %0d with beats taken before and offered during the reset",
             reset_assertions, reset_judged, reset_closed_cycles, reset_exercised);
    $display("cycles %0d, beats %0d %0d %0d %0d, L2 requests %0d, matched %0d, loose %0d, optional %0d",
             cycle, accepted[0], accepted[1], accepted[2], accepted[3], u_l2.requests, model.matched,
             model.loose_requests, model.optional_requests);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    realtime limit;
    limit = 400_000.0;
    #(limit);
    $display("BENCH ERROR %s: watchdog expired at %0t", test_name, $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
