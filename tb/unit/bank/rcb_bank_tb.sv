// Unit testbench of one bank, driven under the grant rules by a single head
module rcb_bank_tb;
  import rcb_pkg::*;

  parameter int ADDER_LANES = 4;

  localparam bit TWO_PASS = ADDER_LANES == 2;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic load = 1'b0;
  beat_t beat = '0;
  logic walk_start = 1'b0;
  logic line_pop = 1'b0;

  logic second_half_pending;
  logic [1:0] line_buffer_free;
  logic init_busy;
  logic walk_busy;
  logic pipeline_empty;
  logic line_buffer_empty;
  logic evicted;
  logic line_valid;
  logic [TAG_WIDTH-1:0] line_tag;
  logic [INDEX_WIDTH-1:0] line_index;
  logic [2*LANES-1:0] line_touched;
  logic [2*DATA_WIDTH-1:0] line_data;

  rcb_bank #(
    .ADDER_LANES(ADDER_LANES),
    .BANK(0)
  ) dut (
    .clk(clk),
    .reset(reset),
    .scan_enable(1'b0),
    .load(load),
    .beat(beat),
    .second_half_pending(second_half_pending),
    .line_buffer_free(line_buffer_free),
    .init_busy(init_busy),
    .walk_start(walk_start),
    .walk_busy(walk_busy),
    .pipeline_empty(pipeline_empty),
    .line_buffer_empty(line_buffer_empty),
    .evicted(evicted),
    .line_valid(line_valid),
    .line_tag(line_tag),
    .line_index(line_index),
    .line_touched(line_touched),
    .line_data(line_data),
    .line_pop(line_pop)
  );

  always #5 clk = !clk;

  // Sums stay exact because every value is a small integer
  function automatic logic [31:0] fp32_of(input int value);
    int magnitude;
    int top;
    if (value == 0)
      return 32'h0;
    magnitude = value < 0 ? -value : value;
    top = 0;
    for (int b = 0; b < 24; b++)
      if (magnitude[b])
        top = b;
    return {value < 0, 8'(127 + top), 23'(magnitude << (23 - top))};
  endfunction

  // Reference lines, in acceptance order
  typedef struct {
    logic [TAG_WIDTH-1:0] tag;
    logic [INDEX_WIDTH-1:0] index;
    logic [7:0] touched;
    int value [8];
  } line_t;

  logic model_valid [LINES];
  line_t model_line [LINES];
  line_t expected [$];
  int evictions_expected = 0;
  int evictions_seen = 0;
  int lines_checked = 0;
  int errors = 0;
  int covered [6] = '{default: 0};
  string covered_name [6] = '{"forward from S5", "forward from write-behind", "tag forward",
                              "other half from S0", "second-half read", "line buffer full"};

  function automatic void accept(input beat_t b);
    entry_id_t id;
    id = entry_of(b.address);
    if (model_valid[id.index] && model_line[id.index].tag != id.tag) begin
      expected.push_back(model_line[id.index]);
      evictions_expected++;
      model_valid[id.index] = 1'b0;
    end
    if (!model_valid[id.index]) begin
      model_valid[id.index] = 1'b1;
      model_line[id.index].tag = id.tag;
      model_line[id.index].index = id.index;
      model_line[id.index].touched = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      int bit_number;
      int value;
      bit_number = 4 * int'(id.half) + l;
      value = int'($signed(b.data[32*l +: 16]));
      if (b.mask[l]) begin
        if (model_line[id.index].touched[bit_number])
          model_line[id.index].value[bit_number] += value;
        else
          model_line[id.index].value[bit_number] = value;
        model_line[id.index].touched[bit_number] = 1'b1;
      end
    end
  endfunction

  function automatic void flush_model();
    for (int i = 0; i < LINES; i++) begin
      if (model_valid[i])
        expected.push_back(model_line[i]);
      model_valid[i] = 1'b0;
    end
  endfunction

  function automatic void check_head();
    line_t want;
    if (expected.size() == 0) begin
      $display("ERROR line %0d tag %h left the bank unexpectedly", line_index, line_tag);
      errors++;
      return;
    end
    want = expected.pop_front();
    if (line_tag != want.tag || line_index != want.index || line_touched != want.touched) begin
      $display("ERROR line %0d tag %h touched %b, expected line %0d tag %h touched %b",
               line_index, line_tag, line_touched, want.index, want.tag, want.touched);
      errors++;
    end
    for (int k = 0; k < 8; k++) begin
      if (want.touched[k] && line_data[32*k +: 32] !== fp32_of(want.value[k])) begin
        $display("ERROR line %0d lane %0d is %h, expected %h (%0d)", want.index, k,
                 line_data[32*k +: 32], fp32_of(want.value[k]), want.value[k]);
        errors++;
      end
    end
    lines_checked++;
  endfunction

  // Stage copies of the passes in S0 to S5
  logic copy_valid [6];
  entry_id_t copy_entry [6];
  logic copy_second = 1'b0;

  initial
    for (int s = 0; s < 6; s++)
      copy_valid[s] = 1'b0;

  always @(posedge clk) begin
    for (int s = 5; s > 0; s--) begin
      copy_valid[s] = copy_valid[s-1];
      copy_entry[s] = copy_entry[s-1];
    end
    if (load) begin
      copy_valid[0] = 1'b1;
      copy_entry[0] = entry_of(beat.address);
      copy_second = 1'b0;
    end else if (TWO_PASS && copy_valid[0] && !copy_second) begin
      copy_second = 1'b1;
    end else begin
      copy_valid[0] = 1'b0;
    end
    if (reset)
      for (int s = 0; s < 6; s++)
        copy_valid[s] = 1'b0;
    if (evicted)
      evictions_seen++;
    if (!reset) begin
      covered[0] += int'(dut.from_s5);
      covered[1] += int'(dut.from_write_behind);
      covered[2] += int'(dut.tag_from_s2 || dut.tag_from_s3);
      covered[3] += int'(dut.beat_evict && dut.other_half_in_s0);
      covered[4] += int'(dut.second_read);
      covered[5] += int'(line_buffer_free == 2'd0);
    end
  end

  // Grant rules 1, 2, 4 and 5
  function automatic logic eligible(input beat_t b);
    entry_id_t id;
    int reading;
    id = entry_of(b.address);
    for (int s = 0; s < 6; s++) begin
      if (copy_valid[s] && copy_entry[s].index == id.index) begin
        if (copy_entry[s].tag != id.tag)
          return 1'b0;
        if (s < 3 && copy_entry[s].half == id.half)
          return 1'b0;
      end
    end
    if (second_half_pending && copy_valid[0])
      return 1'b0;
    reading = int'(copy_valid[0]) + int'(copy_valid[1]);
    if (int'(line_buffer_free) < reading + 1)
      return 1'b0;
    if (TWO_PASS && copy_valid[0] && !copy_second)
      return 1'b0;
    return 1'b1;
  endfunction

  // Traffic modes
  typedef enum {IDLE, RANDOM, SEQUENTIAL, HOT} mode_t;
  mode_t mode = IDLE;
  int pop_percent = 100;
  logic head_valid = 1'b0;
  beat_t head;
  int sequence_number = 0;
  int gap = 0;
  int accepted = 0;

  function automatic beat_t random_beat();
    beat_t b;
    logic [3:0] mask;
    mask = 4'($urandom);
    if ($urandom_range(9) == 0)
      mask = 4'($urandom_range(1));
    b.mask = mask;
    for (int l = 0; l < LANES; l++)
      b.data[32*l +: 32] = {16'h0, 16'($signed($urandom_range(200)) - 100)};
    case (mode)
      RANDOM: b.address = {24'($urandom_range(2)), 6'($urandom_range(3)), 1'b0, 1'($urandom), 4'h0};
      SEQUENTIAL: b.address = {30'(sequence_number >> 1), 1'b0, 1'(sequence_number), 4'h0};
      default: b.address = {24'h5, 6'h9, 1'b0, 1'b1, 4'h0};
    endcase
    return b;
  endfunction

  // Heads hold 16-bit integers in their lanes, and the bank gets their FP32 codes
  function automatic beat_t encoded(input beat_t b);
    beat_t e;
    e = b;
    for (int l = 0; l < LANES; l++)
      e.data[32*l +: 32] = fp32_of(int'($signed(b.data[32*l +: 16])));
    return e;
  endfunction

  always @(negedge clk) begin
    load = 1'b0;
    line_pop = 1'b0;
    if (!reset) begin
      if (line_valid && $urandom_range(99) < pop_percent) begin
        check_head();
        line_pop = 1'b1;
      end
      if (mode != IDLE && !init_busy && !walk_busy) begin
        if (!head_valid) begin
          head = random_beat();
          head_valid = 1'b1;
        end
        if (eligible(head) && gap > 0) begin
          gap--;
        end else if (eligible(head)) begin
          load = 1'b1;
          beat = encoded(head);
          accept(head);
          accepted++;
          head_valid = 1'b0;
          if (mode == SEQUENTIAL)
            sequence_number++;
          // Same-entry beats 4 to 7 cycles apart
          if (mode == HOT)
            gap = $urandom_range(3);
        end
      end
    end
  end

  task automatic run(input mode_t m, input int cycles, input int pops, output real rate);
    int start;
    mode = m;
    pop_percent = pops;
    start = accepted;
    repeat (cycles) @(posedge clk);
    mode = IDLE;
    rate = real'(accepted - start) / real'(cycles);
    head_valid = 1'b0;
  endtask

  task automatic flush();
    pop_percent = 60;
    do
      @(negedge clk);
    while (!pipeline_empty);
    walk_start = 1'b1;
    flush_model();
    @(negedge clk);
    walk_start = 1'b0;
    wait (!walk_busy);
    wait (line_buffer_empty);
    repeat (4) @(posedge clk);
  endtask

  initial begin
    real rate;
    int init_cycles;
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int i = 0; i < LINES; i++)
      model_valid[i] = 1'b0;

    repeat (3) @(posedge clk);
    reset = 1'b0;
    init_cycles = 0;
    while (init_busy) begin
      @(posedge clk);
      init_cycles++;
    end
    if (init_cycles != LINES) begin
      $display("ERROR tag initialization took %0d cycles", init_cycles);
      errors++;
    end

    run(RANDOM, 3000, 50, rate);
    $display("random traffic: %0.3f beats per cycle", rate);
    run(SEQUENTIAL, 1000, 100, rate);
    $display("sequential evicting stream: %0.3f beats per cycle", rate);
    run(HOT, 400, 100, rate);
    $display("same-entry stream with gaps: %0.3f beats per cycle", rate);
    flush();
    run(RANDOM, 1000, 30, rate);
    flush();

    if (expected.size() != 0) begin
      $display("ERROR %0d lines never left the bank", expected.size());
      errors++;
    end
    if (evictions_seen != evictions_expected) begin
      $display("ERROR %0d evictions, expected %0d", evictions_seen, evictions_expected);
      errors++;
    end
    for (int c = 0; c < 6; c++) begin
      $display("%s: %0d", covered_name[c], covered[c]);
      // At two lanes a same-entry pass always finds its predecessor in write-behind, and the
      // pass in S0 next to an evicting pass is that beat's own second pass
      if (covered[c] == 0 && !(TWO_PASS && (c == 0 || c == 3))) begin
        $display("ERROR %s never happened", covered_name[c]);
        errors++;
      end
    end
    $display("%0d beats, %0d evictions, %0d lines checked", accepted, evictions_seen, lines_checked);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
