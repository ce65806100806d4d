// Property of one adder lane: every word it puts out with an all-ones exponent is an infinity or 0x7FFFFFFF
module rcb_fp32_add_nan (
  input logic clk,
  input logic [31:0] a,
  input logic [31:0] b
);

  logic [31:0] sum;
  logic [1:0] steps = 2'd0;

  rcb_fp32_add u_add (
    .clk(clk),
    .a(a),
    .b(b),
    .sum(sum)
  );

  // The sum is judged once the three stages hold inputs of the check, so the start state does not count
  always_ff @(posedge clk)
    if (steps != 2'd3)
      steps <= steps + 2'd1;

  always_comb
    if (steps == 2'd3)
      assert (sum[30:23] != 8'hFF || sum[22:0] == 23'd0 || sum == 32'h7FFF_FFFF);

endmodule
