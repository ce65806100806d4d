// Unit testbench of the ingress FIFOs and the allocator
module rcb_front_tb
  import rcb_pkg::*;
  import front_model_pkg::*;
#(
  parameter int ADDER_LANES = 4
);

  // Longest wait of a head, in cycles in which its bank is not held by rules 4 to 6
  localparam int BOUND = ADDER_LANES == 2 ? 43 : 31;
  localparam int MESSAGE_LIMIT = 20;

  logic clk;
  logic reset;
  bit reset_request = 1;

  logic [3:0] in_valid;
  logic [3:0] in_ready;
  beat_t in_beat [4];
  logic accept_open;
  logic [3:0] head_valid;
  beat_t head_beat [4];
  logic [3:0] pop;
  logic [3:0] empty;
  logic grant_enable;
  logic [1:0] second_half_pending;
  logic [1:0] line_buffer_free [2];
  logic [1:0] bank_load;
  beat_t bank_beat [2];

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Design under test
  for (genvar p = 0; p < 4; p++) begin : g_port
    rcb_ingress_fifo u_fifo (
      .clk(clk),
      .reset(reset),
      .reset_next(reset),
      .scan_enable(1'b0),
      .in_valid(in_valid[p]),
      .in_ready(in_ready[p]),
      .in_beat(in_beat[p]),
      .accept_open(accept_open),
      .head_valid(head_valid[p]),
      .head_beat(head_beat[p]),
      .pop(pop[p]),
      .empty(empty[p])
    );
  end

  rcb_allocator #(
    .ADDER_LANES(ADDER_LANES)
  ) u_allocator (
    .clk(clk),
    .reset(reset),
    .scan_enable(1'b0),
    .head_valid(head_valid),
    .head_beat(head_beat),
    .pop(pop),
    .grant_enable(grant_enable),
    .second_half_pending(second_half_pending),
    .line_buffer_free(line_buffer_free),
    .bank_load(bank_load),
    .bank_beat(bank_beat)
  );

  // Test state
  front_model model;
  string test;
  int cycles;
  int errors = 0;
  int bound_errors = 0;
  longint cycle = 0;
  bit draining = 0;
  int waited [4];
  bit over_bound [4];
  int longest [4];
  int grants [4];
  int sequence_number [4];
  bit offered [4];
  beat_t offer [4];

  function automatic logic [ADDRESS_WIDTH-1:0] address_of(int bank, int index, int tag, int half);
    logic [ADDRESS_WIDTH-1:0] address;
    address = '0;
    address[35:12] = TAG_WIDTH'(tag);
    address[11:6] = INDEX_WIDTH'(index);
    address[5] = 1'(bank);
    address[4] = 1'(half);
    return address;
  endfunction

  function automatic beat_t beat_to(int bank, int index, int tag, int half);
    beat_t beat;
    beat.address = address_of(bank, index, tag, half);
    beat.mask = 4'($urandom_range(1, 15));
    for (int i = 0; i < LANES; i++) begin
      beat.data[32*i +: 32] = $urandom();
    end
    return beat;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Traffic of each test: returns whether port p offers a beat this cycle, and the beat
  function automatic bit wants(int p);
    case (test)
      "lockout", "hotline", "otherhalf": begin
        if (test == "otherhalf" && p == 0) begin
          return $urandom_range(0, 15) == 0;
        end
        if (test == "hotline" && p == 0) begin
          return $urandom_range(0, 3) == 0;
        end
        return 1;
      end
      "crowd": begin
        return $urandom_range(0, 3) != 0;
      end
      default: begin
        return $urandom_range(0, 9) < 7;
      end
    endcase
  endfunction

  function automatic beat_t next_beat(int p);
    int n;
    n = sequence_number[p];
    sequence_number[p]++;
    case (test)
      "lockout": begin
        // Ports 0 and 1 hit one entry, ports 2 and 3 walk distinct entries of the same bank
        if (p < 2) begin
          return beat_to(0, 5, 'h123, 0);
        end
        return beat_to(0, 8 * p + n % 8, 'h200 + p, 0);
      end
      "hotline": begin
        // Port 1 streams one entry, port 0 wants the same line index under another tag
        if (p == 0) begin
          return beat_to(0, 5, 'h456, n % 2);
        end
        if (p == 1) begin
          return beat_to(0, 5, 'h123, 0);
        end
        return beat_to(0, 8 * p + n % 8, 'h200 + p, 0);
      end
      "otherhalf": begin
        // Port 0 wants the other half of the line that port 1 streams into
        if (p == 0) begin
          return beat_to(0, 5, 'h123, 1);
        end
        if (p == 1) begin
          return beat_to(0, 5, 'h123, 0);
        end
        return beat_to(0, 8 * p + n % 8, 'h200 + p, 0);
      end
      "crowd": begin
        return beat_to(1, 9, $urandom_range(0, 1), $urandom_range(0, 1));
      end
      default: begin
        return beat_to($urandom_range(0, 1), $urandom_range(0, 3), $urandom_range(0, 1), $urandom_range(0, 1));
      end
    endcase
  endfunction

  // Bank-side inputs: random in the random test, always open elsewhere
  task automatic drive_bank_inputs();
    if (test == "random" && !draining) begin
      if ($urandom_range(0, 31) == 0) begin
        grant_enable = !grant_enable;
      end
      if ($urandom_range(0, 63) == 0) begin
        accept_open = !accept_open;
      end
      for (int b = 0; b < 2; b++) begin
        second_half_pending[b] = $urandom_range(0, 9) == 0;
        line_buffer_free[b] = $urandom_range(0, 3) == 0 ? 2'($urandom_range(0, 3)) : 2'd3;
      end
    end else begin
      grant_enable = 1'b1;
      accept_open = 1'b1;
      second_half_pending = '0;
      line_buffer_free[0] = 2'd3;
      line_buffer_free[1] = 2'd3;
    end
  endtask

  task automatic drive_ports();
    for (int p = 0; p < 4; p++) begin
      if (!offered[p] && !draining && wants(p)) begin
        offer[p] = next_beat(p);
        offered[p] = 1;
      end
      in_valid[p] = offered[p];
      in_beat[p] = offer[p];
    end
  endtask

  // Cycle-by-cycle comparison with the model
  task automatic compare();
    int free [2];
    for (int p = 0; p < 4; p++) begin
      if (in_ready[p] !== model.ready[p]) begin
        fail($sformatf("port %0d ready %b, model %b", p, in_ready[p], model.ready[p]));
      end
      if (head_valid[p] !== model.head_valid(p)) begin
        fail($sformatf("port %0d head valid %b, model %b", p, head_valid[p], model.head_valid(p)));
      end else if (head_valid[p] && head_beat[p] !== model.head(p)) begin
        fail($sformatf("port %0d head %h, model %h", p, head_beat[p], model.head(p)));
      end
      if (empty[p] !== !model.head_valid(p)) begin
        fail($sformatf("port %0d empty %b", p, empty[p]));
      end
    end
    for (int b = 0; b < 2; b++) begin
      free[b] = int'(line_buffer_free[b]);
    end
    model.decide(grant_enable, second_half_pending, free);
    for (int p = 0; p < 4; p++) begin
      if (pop[p] !== model.pop[p]) begin
        fail($sformatf("port %0d pop %b, model %b", p, pop[p], model.pop[p]));
      end
      if (pop[p] === 1'b1 && head_valid[p] !== 1'b1) begin
        fail($sformatf("port %0d popped without a head", p));
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (bank_load[b] !== model.load(b)) begin
        fail($sformatf("bank %0d load %b, model %b", b, bank_load[b], model.load(b)));
      end else if (bank_load[b] && bank_beat[b] !== model.load_beat(b)) begin
        fail($sformatf("bank %0d beat %h, model %h", b, bank_beat[b], model.load_beat(b)));
      end
      if (bank_load[b] === 1'b1 && bank_of(bank_beat[b].address) != 1'(b)) begin
        fail($sformatf("bank %0d loaded a beat of the other bank", b));
      end
    end
  endtask

  // Wait of every head, taken from the design's own outputs. A cycle in which the inputs of
  // rules 4 to 6 could hold the head's bank is not counted.
  task automatic check_waits();
    for (int p = 0; p < 4; p++) begin
      int b;
      bit held;
      if (head_valid[p] !== 1'b1) begin
        continue;
      end
      b = int'(bank_of(head_beat[p].address));
      held = !grant_enable || second_half_pending[b] || line_buffer_free[b] != 2'd3;
      if (pop[p]) begin
        grants[p]++;
        if (waited[p] > longest[p]) begin
          longest[p] = waited[p];
        end
        waited[p] = 0;
        over_bound[p] = 0;
      end else if (!held) begin
        waited[p]++;
        if (waited[p] > BOUND && !over_bound[p]) begin
          over_bound[p] = 1;
          bound_errors++;
          fail($sformatf("port %0d head waited more than %0d cycles", p, BOUND));
        end
      end
    end
  endtask

  task automatic run_cycle();
    bit valid_now [4];
    beat_t beat_now [4];
    @(posedge clk);
    #1;
    reset = reset_request;
    drive_bank_inputs();
    drive_ports();
    @(negedge clk);
    if (reset) begin
      model.clear();
    end else begin
      compare();
      check_waits();
      for (int p = 0; p < 4; p++) begin
        valid_now[p] = in_valid[p];
        beat_now[p] = in_beat[p];
        if (in_valid[p] && in_ready[p]) begin
          offered[p] = 0;
        end
      end
      model.advance(valid_now, beat_now, accept_open);
    end
    cycle++;
  endtask

  initial begin
    int reset_cycle;
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    model = new(ADDER_LANES);
    for (int p = 0; p < 4; p++) begin
      waited[p] = 0;
      over_bound[p] = 0;
      longest[p] = 0;
      grants[p] = 0;
      sequence_number[p] = 0;
      offered[p] = 0;
      offer[p] = '0;
    end
    reset = 1'b1;
    in_valid = '0;
    grant_enable = 1'b1;
    accept_open = 1'b1;
    second_half_pending = '0;
    line_buffer_free[0] = 2'd3;
    line_buffer_free[1] = 2'd3;
    for (int p = 0; p < 4; p++) begin
      in_beat[p] = '0;
    end

    repeat (3) run_cycle();
    reset_request = 0;

    // A second reset in mid-traffic of the random test
    reset_cycle = test == "random" ? cycles / 2 : -1;
    for (int i = 0; i < cycles; i++) begin
      if (i == reset_cycle) begin
        reset_request = 1;
        repeat (2) run_cycle();
        reset_request = 0;
        for (int p = 0; p < 4; p++) begin
          waited[p] = 0;
          over_bound[p] = 0;
        end
      end
      run_cycle();
    end

    // Drain: every accepted beat must leave
    draining = 1;
    for (int i = 0; i < 400 && !(&empty && model.head_valid(0) == 0 && model.head_valid(1) == 0
                                 && model.head_valid(2) == 0 && model.head_valid(3) == 0); i++) begin
      run_cycle();
    end
    if (!(&empty)) begin
      fail("FIFOs not empty after the drain");
    end

    $display("test %s, adder lanes %0d, %0d cycles", test, ADDER_LANES, cycles);
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d grants, longest wait %0d cycles (bound %0d)", p, grants[p], longest[p], BOUND);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors, %0d over the bound", errors, bound_errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
