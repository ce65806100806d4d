// One lane of the bank adder, which adds two IEEE binary32 values in three stages and rounds to
// nearest even. The first stage orders the operands by magnitude and shifts the smaller one right,
// keeping guard, round and sticky bits. The second adds or subtracts and counts leading zeros, and
// the third normalizes, rounds and packs. Subnormals are read and written as zero of their sign,
// and every NaN result is 0x7FFFFFFF.

module rcb_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Operand classes
  logic        a_normal;
  logic        b_normal;
  logic        a_exponent_max;
  logic        b_exponent_max;
  logic        a_nan;
  logic        b_nan;
  logic        a_infinite;
  logic        b_infinite;
  logic        invalid;
  logic        infinite;

  assign a_normal = |a[30:23];
  assign b_normal = |b[30:23];
  assign a_exponent_max = &a[30:23];
  assign b_exponent_max = &b[30:23];
  assign a_nan = a_exponent_max & (|a[22:0]);
  assign b_nan = b_exponent_max & (|b[22:0]);
  assign a_infinite = a_exponent_max & ~(|a[22:0]);
  assign b_infinite = b_exponent_max & ~(|b[22:0]);
  assign invalid = a_nan | b_nan | (a_infinite & b_infinite & (a[31] ^ b[31]));
  assign infinite = a_infinite | b_infinite;

  // Order by magnitude
  // A subnormal compares below every normal and its fraction is cleared below, so the raw
  // compare orders the flushed operands correctly.
  logic        swap;
  logic [22:0] a_fraction;
  logic [22:0] b_fraction;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [22:0] big_fraction;
  logic [23:0] small_mantissa;
  logic [7:0]  distance;

  assign swap = b[30:0] > a[30:0];
  assign a_fraction = a[22:0] & {23{a_normal}};
  assign b_fraction = b[22:0] & {23{b_normal}};
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];
  assign big_sign = swap ? b[31] : a[31];
  assign big_exponent = swap ? b[30:23] : a[30:23];
  assign big_fraction = swap ? b_fraction : a_fraction;
  assign small_mantissa = swap ? {a_normal, a_fraction} : {b_normal, b_fraction};
  assign distance = swap ? b_minus_a : a_minus_b;

  // Alignment shift with sticky
  logic [25:0] aligned;
  logic        sticky;

  always_comb begin
    aligned = {small_mantissa, 2'b00};
    sticky = 1'b0;

    if (|distance[7:5]) begin
      sticky = |aligned;
      aligned = '0;
    end

    if (distance[4]) begin
      sticky = sticky | (|aligned[15:0]);
      aligned = aligned >> 16;
    end

    if (distance[3]) begin
      sticky = sticky | (|aligned[7:0]);
      aligned = aligned >> 8;
    end

    if (distance[2]) begin
      sticky = sticky | (|aligned[3:0]);
      aligned = aligned >> 4;
    end

    if (distance[1]) begin
      sticky = sticky | (|aligned[1:0]);
      aligned = aligned >> 2;
    end

    if (distance[0]) begin
      sticky = sticky | aligned[0];
      aligned = aligned >> 1;
    end
  end

  // S3 registers
  logic        s3_sign;
  logic [7:0]  s3_exponent;
  logic [22:0] s3_fraction;
  logic [25:0] s3_aligned;
  logic        s3_sticky;
  logic        s3_subtract;
  logic        s3_invalid;
  logic        s3_infinite;

  always_ff @(posedge clk) begin
    s3_sign <= big_sign;
    s3_exponent <= big_exponent;
    s3_fraction <= big_fraction;
    s3_aligned <= aligned;
    s3_sticky <= sticky;
    s3_subtract <= a[31] ^ b[31];
    s3_invalid <= invalid;
    s3_infinite <= infinite;
  end

  // Add or subtract
  // The sticky bit takes part as a plain bit. When it is set the exponents differ by two or
  // more, so the bits that decide the rounding still come out right after a subtraction.
  logic [26:0] big_operand;
  logic [26:0] small_operand;
  logic [27:0] magnitude;

  assign big_operand = {|s3_exponent, s3_fraction, 3'b000};
  assign small_operand = {s3_aligned, s3_sticky};
  assign magnitude = {1'b0, big_operand} + ({1'b0, small_operand} ^ {28{s3_subtract}}) + {27'd0, s3_subtract};

  // Leading zero count
  // A one is appended below the sum, so the count is 28 exactly when the sum is zero.
  logic [4:0] leading_zeros;

  logic [31:0] padded;

  assign padded = {magnitude, 4'b1000};

  always_comb begin
    logic [31:0]      zero;
    logic [31:0][4:0] count;

    for (int i = 0; i < 32; i++) begin
      zero[i] = ~padded[i];
      count[i] = '0;
    end

    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        count[i] = zero[2 * i + 1] ? (count[2 * i] | 5'(1 << level)) : count[2 * i + 1];
        zero[i] = zero[2 * i + 1] & zero[2 * i];
      end
    end

    leading_zeros = count[0];
  end

  // S4 registers
  logic        s4_sign;
  logic [7:0]  s4_exponent;
  logic [27:0] s4_magnitude;
  logic [4:0]  s4_leading_zeros;
  logic        s4_subtract;
  logic        s4_invalid;
  logic        s4_infinite;

  always_ff @(posedge clk) begin
    s4_sign <= s3_sign;
    s4_exponent <= s3_exponent;
    s4_magnitude <= magnitude;
    s4_leading_zeros <= leading_zeros;
    s4_subtract <= s3_subtract;
    s4_invalid <= s3_invalid;
    s4_infinite <= s3_infinite;
  end

  // Normalize
  // The shift leaves the leading one in bit 27, which the packed result does not keep.
  logic [26:0] normalized;
  logic        zero_sum;
  logic        round_up;
  logic [9:0]  exponent;

  assign normalized = 27'(s4_magnitude << s4_leading_zeros);
  assign zero_sum = &s4_leading_zeros[4:2];
  assign round_up = normalized[3] & (normalized[4] | (|normalized[2:0]));
  assign exponent = {2'b00, s4_exponent} + 10'd1 - {5'd0, s4_leading_zeros};

  // Round and pack
  // A carry out of the fraction moves into the exponent field, which gives the right result
  // for a mantissa that rounds up to 2.0.
  logic [32:0] rounded;
  logic        overflow;
  logic        tiny;
  logic        zero_sign;
  logic [31:0] result;

  assign rounded = {exponent, normalized[26:4]} + {32'd0, round_up};
  assign overflow = ~rounded[32] & (rounded[31:23] >= 9'd255);
  assign tiny = rounded[32] | (rounded[32:23] == 10'd0);
  assign zero_sign = s4_sign & ~(zero_sum & s4_subtract);

  always_comb begin
    if (s4_invalid) begin
      result = 32'h7FFF_FFFF;
    end else if (s4_infinite | overflow) begin
      result = {s4_sign, 8'hFF, 23'd0};
    end else if (zero_sum | tiny) begin
      result = {zero_sign, 31'd0};
    end else begin
      result = {s4_sign, rounded[30:0]};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
