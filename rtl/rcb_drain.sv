// Drain from the two line buffers to the L2 link.
// Bank 0 sits at the far side of the block, so its head line first moves into a transfer register
// next to the egress. The transfer register and bank 1's head then take turns (round robin) for the
// egress register, which is loaded only with a credit in hand and so holds each request for exactly
// one cycle. Credits start at zero after reset and come back from L2 once the link reset has ended.
module rcb_drain
  import rcb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  input  logic [1:0] line_valid,
  input  logic [23:0] line_tag [2],
  input  logic [5:0] line_index [2],
  input  logic [7:0] line_touched [2],
  input  logic [255:0] line_data [2],
  output logic [1:0] line_pop,

  output logic l2_req_valid,
  output logic [30:0] l2_req_addr,
  output logic [7:0] l2_req_mask,
  output logic [255:0] l2_req_data,
  input  logic l2_credit,
  input  logic link_reset,
  output logic l2_link_reset,

  output logic empty,
  output logic request_sent
);

  // Link reset
  logic link_reset_previous;

  always_ff @(posedge clk) begin
    l2_link_reset <= link_reset;
    link_reset_previous <= l2_link_reset;
  end

  // Credit return
  // A credit is counted against the link reset of the cycle in which it arrived at the port,
  // so that a credit that meets a high l2_link_reset is dropped even though it is used a cycle later.
  logic credit_returned;
  logic credit_counted;

  always_ff @(posedge clk) begin
    if (reset)
      credit_returned <= 1'b0;
    else
      credit_returned <= l2_credit;
  end

  assign credit_counted = credit_returned && !link_reset_previous;

  // Arbitration
  logic transfer_valid;
  logic prefer_bank1;
  logic take_transfer;
  logic take_bank1;
  logic [2:0] credits;
  logic send;
  logic send_transfer;
  logic send_bank1;

  assign take_transfer = transfer_valid && (!line_valid[1] || !prefer_bank1);
  assign take_bank1 = line_valid[1] && (!transfer_valid || prefer_bank1);
  assign send = (credits != 3'd0) && (take_transfer || take_bank1);
  assign send_transfer = send && take_transfer;
  assign send_bank1 = send && take_bank1;

  always_ff @(posedge clk) begin
    if (reset)
      prefer_bank1 <= 1'b0;
    else if (send)
      prefer_bank1 <= send_transfer;
  end

  // Credit counter
  always_ff @(posedge clk) begin
    if (reset)
      credits <= 3'd0;
    else
      credits <= credits + 3'(credit_counted) - 3'(send);
  end

  // Transfer register
  logic transfer_load;
  logic transfer_clk;
  logic [23:0] transfer_tag;
  logic [5:0] transfer_index;
  logic [7:0] transfer_touched;
  logic [255:0] transfer_data;

  assign transfer_load = line_valid[0] && (!transfer_valid || send_transfer);
  assign line_pop = {send_bank1, transfer_load};

  always_ff @(posedge clk) begin
    if (reset)
      transfer_valid <= 1'b0;
    else if (transfer_load)
      transfer_valid <= 1'b1;
    else if (send_transfer)
      transfer_valid <= 1'b0;
  end

  rcb_clock_gate u_transfer_gate (
    .clk(clk),
    .enable(transfer_load),
    .scan_enable(scan_enable),
    .gated_clk(transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    if (transfer_load) begin
      transfer_tag <= line_tag[0];
      transfer_index <= line_index[0];
      transfer_touched <= line_touched[0];
      transfer_data <= line_data[0];
    end
  end

  // Egress selection
  logic [30:0] egress_address;
  logic [7:0] egress_mask;
  logic [255:0] egress_line;
  logic [255:0] egress_data;

  always_comb begin
    if (take_bank1) begin
      egress_address = {line_tag[1], line_index[1], 1'b1};
      egress_mask = line_touched[1];
      egress_line = line_data[1];
    end else begin
      egress_address = {transfer_tag, transfer_index, 1'b0};
      egress_mask = transfer_touched;
      egress_line = transfer_data;
    end
  end

  // Untouched lanes go out as zero
  always_comb begin
    for (int lane = 0; lane < 2 * LANES; lane++) begin
      egress_data[lane * LANE_WIDTH +: LANE_WIDTH] = egress_mask[lane] ? egress_line[lane * LANE_WIDTH +: LANE_WIDTH] : '0;
    end
  end

  // Egress register
  logic egress_clk;

  always_ff @(posedge clk) begin
    if (reset)
      l2_req_valid <= 1'b0;
    else
      l2_req_valid <= send;
  end

  rcb_clock_gate u_egress_gate (
    .clk(clk),
    .enable(send),
    .scan_enable(scan_enable),
    .gated_clk(egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    if (send) begin
      l2_req_addr <= egress_address;
      l2_req_mask <= egress_mask;
      l2_req_data <= egress_data;
    end
  end

  // Status
  assign empty = !transfer_valid && !l2_req_valid;
  assign request_sent = l2_req_valid;

  // Invariant
`ifndef SYNTHESIS
  // Assertions judge nothing until an edge has sampled reset high and one more
  // edge has passed. From a random start, reset is itself a random 0 until
  // rst_n leaves the synchronizer, and before that edge no register is defined.
  bit reset_sampled = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1)
      reset_sampled <= 1'b1;
    reset_seen <= reset_sampled;
  end

  // L2 holds at most its own credits
  credits_bounded : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) credits <= 3'(L2_CREDITS));
`endif

endmodule
