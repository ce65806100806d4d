--- a/tb/unit/back/rcb_control_tb.sv
+++ b/tb/unit/back/rcb_control_tb.sv
@@ -17,6 +17,7 @@
   localparam logic [7:0] BEATS0 = 8'h10;
   localparam logic [7:0] REQUESTS = 8'h1C;
   localparam logic [2:0] WORD = 3'b010;
+  localparam int L2_CREDITS = 4;
 
   // Clocks with a random ratio
   real clk_half;
@@ -75,6 +76,7 @@
   logic [1:0] bank_pipeline_empty;
   logic [1:0] bank_line_buffer_empty;
   logic drain_empty;
+  logic credits_home;
   logic [1:0] bank_load;
   logic [1:0] bank_evicted;
   logic request_sent;
@@ -128,6 +130,7 @@
     .bank_pipeline_empty(bank_pipeline_empty),
     .bank_line_buffer_empty(bank_line_buffer_empty),
     .drain_empty(drain_empty),
+    .credits_home(credits_home),
     .bank_load(bank_load),
     .bank_evicted(bank_evicted),
     .request_sent(request_sent),
@@ -159,6 +162,8 @@
   int drain_hold = 0;
   int init_timer = 0;
   int starve = 0;
+  int credits_out = 0;
+  logic credits_held = 1'b0;
   logic [31:0] expected_count [4] = '{0, 0, 0, 0};
 
   always_comb begin
@@ -172,6 +177,7 @@
       bank_line_buffer_empty[b] = line_buffer[b] == 0;
     end
     drain_empty = drain_hold == 0;
+    credits_home = credits_out == 0;
   end
 
   // Driven on the falling edge, so that the devices sample settled inputs
@@ -192,6 +198,7 @@
       line_buffer = '{0, 0};
       drain_hold = 0;
       init_timer = 64;
+      credits_out = L2_CREDITS;
       expected_count = '{0, 0, 0, 0};
     end else begin
       if (init_timer != 0)
@@ -232,9 +239,13 @@
         starve--;
       else if ($urandom_range(200) == 0)
         starve = 60;
+      // L2 returns one credit a cycle, none while starving
+      if (credits_out != 0 && starve == 0 && !credits_held)
+        credits_out--;
       if (drain_hold != 0 && starve == 0 && $urandom_range(1) == 0) begin
         drain_hold--;
         sent = 1'b1;
+        credits_out++;
       end
       for (int p = 0; p < 4; p++) begin
         fifo_ready[p] = accept_open && fifo_count[p] < 4;
@@ -268,6 +279,7 @@
         check(fifo_count[0] + fifo_count[1] + fifo_count[2] + fifo_count[3] == 0 && pipe_timer[0] + pipe_timer[1] == 0
               && walk_timer[0] + walk_timer[1] == 0 && line_buffer[0] + line_buffer[1] == 0 && drain_hold == 0,
               "flush acknowledged with lines still in the block");
+        check(credits_home, "flush acknowledged with a credit still out");
       end
     end
     acknowledge_previous = flush_acknowledge;
@@ -433,6 +445,35 @@
     check(flush_starts >= starts + 1 && flush_started_at > written_at, "flush cleared busy without running");
   endtask
 
+  // A flush with a credit held out must stay in EMPTY past the point at which the lines are gone,
+  // and end as soon as the last credit is back
+  task automatic flush_credit_held();
+    int held;
+    credits_held = 1'b1;
+    `WAIT_UNTIL(clk, !credits_home, 20000, "no credit out before the flush")
+    fork
+      flush_checked();
+      begin
+        // Sampled at the rising edge, where the core reads its inputs, because the model moves the
+        // line buffer and drain status on the falling edge
+        for (int cycle = 0; !(u_core.flush_state == 3'd4 && u_core.phase_settled && &bank_line_buffer_empty
+                              && drain_empty); cycle++) begin
+          if (cycle > 20000) begin
+            fail("flush never reached the end of EMPTY");
+            break;
+          end
+          @(posedge clk);
+        end
+        for (held = 0; held < 50 && u_core.flush_state == 3'd4; held++)
+          @(posedge clk);
+        check(held == 50, $sformatf("flush left EMPTY with a credit out, held %0d of 50 cycles", held));
+        credits_held = 1'b0;
+        `WAIT_UNTIL(clk, credits_home, 200, "credits never came home")
+        `WAIT_UNTIL(clk, u_core.flush_state != 3'd4, 2, "flush still in EMPTY after the last credit came home")
+      end
+    join
+  endtask
+
   // A request that met a reset may still be in the core synchronizer, so wait it out first
   task automatic quiet_handshakes();
     repeat (4) @(negedge clk);
@@ -626,6 +667,10 @@
     flush_status(4000);
     check(flush_started_at > written_at, "flush written during the handshake return did not run");
 
+    // Flush held by a credit
+    quiet_handshakes();
+    flush_credit_held();
+
     // Resets in each phase of both handshakes
     for (int phase = 0; phase < 4; phase++) begin
       flush_phase(phase, 1'b0);
