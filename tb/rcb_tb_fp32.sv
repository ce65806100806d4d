// FP32 reference add of the testbench
package rcb_tb_fp32;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FFF_FFFF;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // Significands sit at bits 53:30, so 30 bits below the last place keep the guard bit exact
  localparam int LOW_BITS = 30;

  function automatic logic is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic logic is_infinity(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic logic [31:0] add(input logic [31:0] a, input logic [31:0] b);
    logic sign_a;
    logic sign_b;
    logic sign;
    int exponent_a;
    int exponent_b;
    int exponent;
    int shift;
    logic [63:0] greater;
    logic [63:0] lesser;
    logic [63:0] lost;
    logic [63:0] sum;
    logic [23:0] significand;
    logic guard;
    logic sticky;
    logic [31:0] swap;

    // NaN and infinity
    if (is_nan(a) || is_nan(b))
      return CANONICAL_NAN;
    if (is_infinity(a) && is_infinity(b))
      return (a[31] == b[31]) ? a : CANONICAL_NAN;
    if (is_infinity(a))
      return a;
    if (is_infinity(b))
      return b;

    // Subnormal inputs read as zero of their sign
    if (a[30:23] == 0)
      a = {a[31], 31'b0};
    if (b[30:23] == 0)
      b = {b[31], 31'b0};

    // Zero operands
    if (a[30:0] == 0 && b[30:0] == 0)
      return {a[31] & b[31], 31'b0};
    if (a[30:0] == 0)
      return b;
    if (b[30:0] == 0)
      return a;

    // Larger magnitude first
    if (b[30:0] > a[30:0]) begin
      swap = a;
      a = b;
      b = swap;
    end
    sign_a = a[31];
    sign_b = b[31];
    exponent_a = int'(a[30:23]);
    exponent_b = int'(b[30:23]);
    greater = {40'b0, 1'b1, a[22:0]} << LOW_BITS;
    lesser = {40'b0, 1'b1, b[22:0]} << LOW_BITS;

    // Align with a sticky bit
    shift = exponent_a - exponent_b;
    if (shift > 60) begin
      lesser = 64'd1;
    end else if (shift > 0) begin
      lost = lesser & ((64'd1 << shift) - 1);
      lesser = (lesser >> shift) | (lost != 0 ? 64'd1 : 64'd0);
    end

    if (sign_a == sign_b)
      sum = greater + lesser;
    else
      sum = greater - lesser;
    sign = sign_a;
    exponent = exponent_a;
    if (sum == 0)
      return 32'h0000_0000;

    // Normalize to bit 53
    if (sum[54]) begin
      sum = (sum >> 1) | {63'b0, sum[0]};
      exponent = exponent + 1;
    end
    while (!sum[53]) begin
      sum = sum << 1;
      exponent = exponent - 1;
    end

    // Results below the smallest normal are exact here and flush to zero
    if (exponent < 1)
      return {sign, 31'b0};

    // Round to nearest even
    significand = sum[53:30];
    guard = sum[29];
    sticky = sum[28:0] != 0;
    if (guard && (sticky || significand[0])) begin
      if (significand == 24'hFF_FFFF) begin
        significand = 24'h80_0000;
        exponent = exponent + 1;
      end else begin
        significand = significand + 1;
      end
    end

    if (exponent >= 255)
      return {sign, 8'hFF, 23'b0};
    return {sign, exponent[7:0], significand[22:0]};
  endfunction

  // Small integers to FP32, exact below 2**24
  function automatic logic [31:0] from_integer(input int value);
    logic sign;
    int magnitude;
    int exponent;
    logic [31:0] bits;
    if (value == 0)
      return 32'h0;
    sign = value < 0;
    magnitude = sign ? -value : value;
    exponent = 31;
    while (!magnitude[exponent])
      exponent--;
    if (exponent > 23)
      bits = 32'(magnitude) >> (exponent - 23);
    else
      bits = 32'(magnitude) << (23 - exponent);
    return {sign, 8'(exponent + 127), bits[22:0]};
  endfunction

endpackage
