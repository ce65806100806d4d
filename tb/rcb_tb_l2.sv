// L2 side of the reduction link: request queue and credit return
module rcb_tb_l2
  import rcb_pkg::*;
(
  input  logic clk,
  input  logic l2_req_valid,
  input  logic l2_link_reset,
  output logic l2_credit
);

  // Percent of cycles in which L2 frees one slot (zero holds every slot)
  int drain_percent = 100;
  int queue_count = 0;
  int credits_out = 0;
  int requests = 0;
  int errors = 0;
  int most_queued = 0;
  bit checking = 0;

  // In a replay one credit comes a fixed number of cycles after each request
  int credit_delay = 0;
  longint edges = 0;
  longint credit_due [$];

  initial l2_credit = 0;

  always @(posedge clk) begin
    edges++;
    if (checking) begin
      if (l2_link_reset === 1'b1) begin
        credits_out = 0;
        if (l2_req_valid !== 1'b0) begin
          errors++;
          $display("BENCH ERROR l2: request valid %b while the link is in reset at %0t", l2_req_valid, $time);
        end
      end else if (l2_link_reset !== 1'b0 || $isunknown(l2_req_valid)) begin
        errors++;
        $display("BENCH ERROR l2: link reset %b, request valid %b at %0t", l2_link_reset, l2_req_valid, $time);
      end else if (l2_req_valid) begin
        requests++;
        if (credits_out == 0) begin
          errors++;
          $display("BENCH ERROR l2: request without a credit at %0t", $time);
        end else begin
          credits_out--;
        end
        queue_count++;
        if (credit_delay > 0)
          credit_due.push_back(edges - 1 + credit_delay);
        if (queue_count > L2_CREDITS) begin
          errors++;
          $display("BENCH ERROR l2: queue overflow, %0d requests held at %0t", queue_count, $time);
        end
      end
    end
    if (queue_count > most_queued)
      most_queued = queue_count;

    if (credit_delay > 0) begin
      if (credit_due.size() > 0 && credit_due[0] == edges) begin
        void'(credit_due.pop_front());
        queue_count--;
        credits_out++;
        l2_credit <= 1'b1;
      end else begin
        l2_credit <= 1'b0;
      end
    end else begin
      // Free a slot
      if (queue_count > 0 && drain_percent > 0 && $urandom_range(99) < drain_percent)
        queue_count--;

      // Return one credit per free slot, never during a link reset
      if (checking && l2_link_reset === 1'b0 && queue_count + credits_out < L2_CREDITS) begin
        l2_credit <= 1'b1;
        credits_out++;
      end else begin
        l2_credit <= 1'b0;
      end
    end
  end

endmodule
