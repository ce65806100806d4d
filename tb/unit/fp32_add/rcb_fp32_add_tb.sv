// Unit testbench of the FP32 adder lane

module rcb_fp32_add_tb;

  localparam int LATENCY = 3;
  localparam int WIDE = 300;

  logic        clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  rcb_fp32_add dut (
    .clk(clk),
    .a(a),
    .b(b),
    .sum(sum)
  );

  // Reference events
  typedef enum int {
    EVENT_TIE,
    EVENT_ROUND_CARRY,
    EVENT_CANCELLATION,
    EVENT_EXACT_ZERO,
    EVENT_FLUSH,
    EVENT_OVERFLOW,
    EVENT_INFINITY,
    EVENT_NAN,
    EVENT_SUBNORMAL_INPUT,
    EVENT_COUNT
  } event_t;

  int unsigned event_total [EVENT_COUNT];

  // Reference sum
  // Both operands become exact integers in units of 2^-149, so the sum is exact before one
  // rounding step. This is a different method from the design's guard, round and sticky bits.
  function automatic logic [31:0] reference_sum(input logic [31:0] x, input logic [31:0] y, output logic [EVENT_COUNT-1:0] events);
    logic               x_nan;
    logic               y_nan;
    logic               x_infinite;
    logic               y_infinite;
    logic signed [WIDE-1:0] x_value;
    logic signed [WIDE-1:0] y_value;
    logic signed [WIDE-1:0] total;
    logic [WIDE-1:0]    magnitude;
    logic [WIDE-1:0]    quotient;
    logic [WIDE-1:0]    remainder;
    logic [WIDE-1:0]    half;
    logic               sign;
    int                 top;
    int                 shift;
    int                 biased;
    int                 input_top;

    events = '0;
    x_nan = (x[30:23] == 8'hFF) && (x[22:0] != 0);
    y_nan = (y[30:23] == 8'hFF) && (y[22:0] != 0);
    x_infinite = (x[30:23] == 8'hFF) && (x[22:0] == 0);
    y_infinite = (y[30:23] == 8'hFF) && (y[22:0] == 0);
    events[EVENT_SUBNORMAL_INPUT] = ((x[30:23] == 0) && (x[22:0] != 0)) || ((y[30:23] == 0) && (y[22:0] != 0));

    if (x_nan || y_nan || (x_infinite && y_infinite && (x[31] != y[31]))) begin
      events[EVENT_NAN] = 1'b1;
      return 32'h7FFF_FFFF;
    end

    if (x_infinite || y_infinite) begin
      events[EVENT_INFINITY] = 1'b1;
      return {x_infinite ? x[31] : y[31], 8'hFF, 23'd0};
    end

    x_value = '0;
    y_value = '0;
    if (x[30:23] != 0) begin
      x_value = WIDE'({1'b1, x[22:0]}) << (x[30:23] - 1);
    end
    if (y[30:23] != 0) begin
      y_value = WIDE'({1'b1, y[22:0]}) << (y[30:23] - 1);
    end
    if (x[31]) begin
      x_value = -x_value;
    end
    if (y[31]) begin
      y_value = -y_value;
    end
    total = x_value + y_value;

    if (total == 0) begin
      events[EVENT_EXACT_ZERO] = (x[30:23] != 0);
      return {x[31] & y[31], 31'd0};
    end

    sign = total < 0;
    magnitude = sign ? -total : total;
    top = 0;
    for (int i = 0; i < WIDE; i++) begin
      if (magnitude[i]) begin
        top = i;
      end
    end

    input_top = int'(x[30:23]) + 22;
    if (y[30:23] > x[30:23]) begin
      input_top = int'(y[30:23]) + 22;
    end
    events[EVENT_CANCELLATION] = (top + 8 < input_top);

    if (top < 23) begin
      events[EVENT_FLUSH] = 1'b1;
      return {sign, 31'd0};
    end

    shift = top - 23;
    quotient = magnitude >> shift;
    remainder = magnitude - (quotient << shift);
    if (shift > 0) begin
      half = WIDE'(1) << (shift - 1);
      events[EVENT_TIE] = (remainder == half);
      if ((remainder > half) || ((remainder == half) && quotient[0])) begin
        quotient = quotient + 1;
      end
    end
    if (quotient[24]) begin
      events[EVENT_ROUND_CARRY] = 1'b1;
      quotient = quotient >> 1;
      top = top + 1;
    end

    biased = top - 22;
    if (biased >= 255) begin
      events[EVENT_OVERFLOW] = 1'b1;
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, biased[7:0], quotient[22:0]};
  endfunction

  // Random source
  // A private generator keeps the stream the same in every simulator for a given seed.
  logic [63:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [31:0] random_operand();
    logic [31:0] value;
    value = next_random();
    case (random_range(0, 15))
      0: value[30:23] = 8'h00;
      1: value[30:23] = 8'hFF;
      2: value = {value[31], 8'hFF, 23'd0};
      3: value = 32'h8000_0000;
      4: value = 32'h7FFF_FFFF;
      default: ;
    endcase
    return value;
  endfunction

  // Random pairs
  task automatic random_pair(output logic [31:0] x, output logic [31:0] y);
    int kind;
    kind = random_range(0, 9);
    x = next_random();
    y = next_random();
    case (kind)
      0: begin
        x = random_operand();
        y = random_operand();
      end
      1: begin
        y[30:23] = 8'(int'(x[30:23]) + random_range(-2, 2));
      end
      2: begin
        y = {~x[31], x[30:0] ^ 31'(next_random() >> random_range(9, 31))};
      end
      3: begin
        x[30:23] = 8'(random_range(1, 254));
        y[30:23] = 8'(int'(x[30:23]) - random_range(0, 30));
      end
      4: begin
        x[30:23] = 8'(random_range(250, 254));
        y[30:23] = 8'(random_range(240, 254));
        y[31] = x[31];
      end
      5: begin
        x[30:23] = 8'(random_range(1, 3));
        y[30:23] = 8'(random_range(1, 3));
        y[31] = ~x[31];
      end
      6: begin
        x = random_operand();
        y = {y[31], 31'd0};
      end
      7: begin
        x[22:0] = 23'h7F_FFFF ^ 23'(next_random() >> random_range(26, 32));
        y[30:23] = 8'(int'(x[30:23]) - random_range(0, 26));
        y[31] = x[31];
      end
      8: begin
        x = 32'h8000_0000;
        y = random_operand();
      end
      default: begin
        x[30:23] = 8'(random_range(30, 250));
        y[30:23] = 8'(int'(x[30:23]) - random_range(1, 25));
        y[22:0] = y[22:0] & ~23'((1 << (int'(x[30:23]) - int'(y[30:23]))) - 1);
        y[22:0] = y[22:0] | 23'(1 << (int'(x[30:23]) - int'(y[30:23]) - 1));
      end
    endcase
  endtask

  // Adding -0.0 must return the operand
  // The bank sends lanes that a beat does not write through the adder with -0.0, so this is
  // checked on its own, apart from the reference.
  function automatic logic [31:0] pass_through(input logic [31:0] x);
    if ((x[30:23] == 8'hFF) && (x[22:0] != 0)) begin
      return 32'h7FFF_FFFF;
    end
    if (x[30:23] == 8'h00) begin
      return {x[31], 31'd0};
    end
    return x;
  endfunction

  // Stimulus lists
  logic [31:0] stimulus_a [$];
  logic [31:0] stimulus_b [$];
  logic [31:0] stimulus_sum [$];
  int unsigned file_vectors;
  int unsigned failures;
  int unsigned mismatches;
  int unsigned checked;
  int unsigned identity_checks;

  task automatic load_vectors(input string path);
    int    file;
    int    fields;
    string line;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [EVENT_COUNT-1:0] events;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open vector file %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if ((line.len() < 2) || (line.substr(0, 1) == "//")) begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h", x, y, z);
      if (fields != 3) begin
        $fatal(1, "bad vector line: %s", line);
      end
      if (reference_sum(x, y, events) !== z) begin
        $display("ERROR: reference disagrees with vector file: %08h + %08h gives %08h, file has %08h", x, y, reference_sum(x, y, events), z);
        failures++;
      end
      stimulus_a.push_back(x);
      stimulus_b.push_back(y);
      stimulus_sum.push_back(z);
      file_vectors++;
    end
    $fclose(file);
    if (file_vectors == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // Run
  initial begin
    string       path;
    int unsigned random_count;
    int unsigned seed;
    int unsigned total;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [EVENT_COUNT-1:0] events;

    failures = 0;
    mismatches = 0;
    checked = 0;
    identity_checks = 0;
    file_vectors = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if (!$value$plusargs("random=%d", random_count)) begin
      random_count = 200000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = {32'h9E37_79B9, seed} | 64'd1;

    load_vectors(path);

    for (int unsigned i = 0; i < random_count; i++) begin
      random_pair(x, y);
      z = reference_sum(x, y, events);
      stimulus_a.push_back(x);
      stimulus_b.push_back(y);
      stimulus_sum.push_back(z);
    end

    for (int unsigned i = 0; i < stimulus_a.size(); i++) begin
      z = reference_sum(stimulus_a[i], stimulus_b[i], events);
      for (int e = 0; e < EVENT_COUNT; e++) begin
        event_total[e] += events[e];
      end
    end

    // One new pair every cycle, each sum checked exactly LATENCY cycles later
    // Operands change on the falling edge, so they are stable like register outputs at the
    // next rising edge.
    total = stimulus_a.size();
    for (int unsigned cycle = 0; cycle < total + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        int unsigned index;
        index = cycle - LATENCY;
        checked++;
        if (sum !== stimulus_sum[index]) begin
          mismatches++;
          if (mismatches <= 20) begin
            $display("ERROR: %08h + %08h: sum %08h, expected %08h", stimulus_a[index], stimulus_b[index], sum, stimulus_sum[index]);
          end
        end
        if ((stimulus_b[index] == 32'h8000_0000) && (sum !== pass_through(stimulus_a[index]))) begin
          failures++;
          $display("ERROR: %08h + 80000000 gives %08h, which is not the operand itself", stimulus_a[index], sum);
        end
        identity_checks += (stimulus_b[index] == 32'h8000_0000);
      end
      if (cycle < total) begin
        a = stimulus_a[cycle];
        b = stimulus_b[cycle];
      end
    end

    $display("vectors: %0d from file, %0d random, seed %0d", file_vectors, random_count, seed);
    $display("events: tie %0d, round carry %0d, cancellation %0d, exact zero %0d, flush %0d, overflow %0d, infinity %0d, NaN %0d, subnormal input %0d",
             event_total[EVENT_TIE], event_total[EVENT_ROUND_CARRY], event_total[EVENT_CANCELLATION],
             event_total[EVENT_EXACT_ZERO], event_total[EVENT_FLUSH], event_total[EVENT_OVERFLOW],
             event_total[EVENT_INFINITY], event_total[EVENT_NAN], event_total[EVENT_SUBNORMAL_INPUT]);
    $display("operand + (-0.0) checked %0d times", identity_checks);
    if (identity_checks == 0) begin
      $display("ERROR: no operand was added to -0.0");
      failures++;
    end
    for (int e = 0; e < EVENT_COUNT; e++) begin
      if (event_total[e] == 0) begin
        $display("ERROR: no vector reached event %0d", e);
        failures++;
      end
    end
    if (checked != total) begin
      $display("ERROR: checked %0d sums of %0d", checked, total);
      failures++;
    end
    $display("fp32_add: %0d passed, %0d failed", checked - mismatches, mismatches + failures);
    if ((mismatches + failures) != 0) begin
      $fatal(1, "FP32 adder testbench failed");
    end
    $finish;
  end

endmodule
