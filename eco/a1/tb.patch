--- a/design.json
+++ b/design.json
@@ -65,6 +65,7 @@
       "+test=hotline",
       "+test=flush",
       "+test=flush_phases",
+      "+test=flush_credits",
       "+test=registers",
       "+test=core_reset",
       "+test=fabric_reset",
--- a/design_g1000.json
+++ b/design_g1000.json
@@ -65,6 +65,7 @@
       "+test=hotline",
       "+test=flush",
       "+test=flush_phases",
+      "+test=flush_credits",
       "+test=registers",
       "+test=core_reset",
       "+test=fabric_reset",
--- a/tb/bench.json
+++ b/tb/bench.json
@@ -18,6 +18,7 @@
     "+test=hotline",
     "+test=flush",
     "+test=flush_phases",
+    "+test=flush_credits",
     "+test=registers",
     "+test=core_reset",
     "+test=fabric_reset",
--- a/tb/rcb_tb.sv
+++ b/tb/rcb_tb.sv
@@ -29,6 +29,16 @@
   localparam int COUNTER_WAITS = 10;
   localparam int COUNTER_WAITS_ALONE = 7;
 
+  // Flush cycles are counted from the first with ingress closed. A credit on the link in cycle c is
+  // registered in cycle c + 1 and counted in cycle c + 2, the last of the EMPTY phase at the
+  // earliest. Ready is low for one cycle more, so ingress is closed for c + 4 cycles. An idle
+  // flush's EMPTY phase ends with cycle 204, so a credit in cycle 202 is the last that keeps the
+  // flush at 206 cycles. The credit of bank 0's line at index 63 comes one cycle later.
+  localparam int CREDIT_TO_READY = 4;
+  localparam int EMPTY_LAST_CYCLE = 204;
+  localparam int LAST_PROMPT_CYCLE = IDLE_FLUSH_CYCLES - CREDIT_TO_READY;
+  localparam int END_LINES_FLUSH_CYCLES = 207;
+
   // Bounds of the testbench itself
   localparam int FLUSH_POLLS = 400;
 
@@ -466,7 +476,7 @@
       error($sformatf("%s: status %h right after the flush write does not show busy", where,
                       u_ahb.transfers[read_id].rdata));
     wait_flush_done(where);
-    model.flush_end(where);
+    model.flush_end(where, u_l2.queue_count);
   endtask
 
   task automatic wait_flush_done(string where);
@@ -621,6 +631,7 @@
       "hotline": test_hotline();
       "flush": test_flush();
       "flush_phases": test_flush_phases();
+      "flush_credits": test_flush_credits();
       "registers": test_registers();
       "core_reset": test_core_reset();
       "fabric_reset": test_fabric_reset();
--- a/tb/rcb_tb_cases.svh
+++ b/tb/rcb_tb_cases.svh
@@ -224,6 +224,7 @@
     evicted = model.requests;
     register_write(CONTROL, 32'h3);
     wait_flush_done("replay flush");
+    model.flush_end("replay flush", u_l2.queue_count);
     clock_cycles(8);
 
     for (bank = 0; bank < 2; bank++) begin
--- a/tb/rcb_tb_l2.sv
+++ b/tb/rcb_tb_l2.sv
@@ -22,6 +22,9 @@
   longint edges = 0;
   longint credit_due [$];
 
+  // Slots that L2 frees only at the given edges, while drain_percent is zero
+  longint free_due [$];
+
   initial l2_credit = 0;
 
   always @(posedge clk) begin
@@ -67,8 +70,18 @@
       end
     end else begin
       // Free a slot
-      if (queue_count > 0 && drain_percent > 0 && $urandom_range(99) < drain_percent)
+      if (free_due.size() > 0 && free_due[0] <= edges) begin
+        if (free_due[0] < edges || queue_count == 0 || drain_percent > 0) begin
+          errors++;
+          $display("BENCH ERROR l2: slot due at edge %0d freed at %0d with %0d held, drain %0d%% at %0t",
+                   free_due[0], edges, queue_count, drain_percent, $time);
+        end
+        void'(free_due.pop_front());
+        if (queue_count > 0)
+          queue_count--;
+      end else if (queue_count > 0 && drain_percent > 0 && $urandom_range(99) < drain_percent) begin
         queue_count--;
+      end
 
       // Return one credit per free slot, never during a link reset
       if (checking && l2_link_reset === 1'b0 && queue_count + credits_out < L2_CREDITS) begin
--- a/tb/rcb_tb_scoreboard.sv
+++ b/tb/rcb_tb_scoreboard.sv
@@ -209,8 +209,10 @@
         due_expected[address] = expected[address].size();
     endfunction
 
-    // Busy has cleared: all that was due must have reached L2
-    function void flush_end(string where);
+    // Busy has cleared: all that was due must have reached L2, and L2 must have freed its slot
+    function void flush_end(string where, int l2_held);
+      if (l2_held != 0)
+        error($sformatf("%s: L2 still holds %0d request(s) of this link at the flush acknowledge", where, l2_held));
       for (int set = 0; set < 128; set++)
         if (due[set])
           error($sformatf("%s: line %h was valid at the flush and never reached L2", where,
--- a/tb/rcb_tb_tests.svh
+++ b/tb/rcb_tb_tests.svh
@@ -344,7 +344,7 @@
     end
     u_l2.drain_percent = 100;
     wait_flush_done("starved flush");
-    model.flush_end("starved flush");
+    model.flush_end("starved flush", u_l2.queue_count);
 
     // R17, a second flush right behind the first while beats keep coming
     owned_traffic(200, 3, 1);
@@ -358,7 +358,7 @@
       write_id = u_ahb.push(1, 1, CONTROL, 3'b010, 32'h3);
     u_ahb.wait_for(write_id);
     wait_flush_done("merged flushes");
-    model.flush_end("merged flushes");
+    model.flush_end("merged flushes", u_l2.queue_count);
 
     finish_traffic("flush");
   endtask
@@ -397,14 +397,17 @@
     end
     u_ahb.wait_for(write_id);
     wait_flush_done(where);
-    model.flush_end(where);
+    model.flush_end(where, u_l2.queue_count);
   endtask
 
-  task automatic expect_closed(string where, int closed, bit exact);
+  // No flush is shorter than an idle one, and some have an exact length
+  task automatic expect_closed(string where, int closed, int exact = 0);
     $display("%s: ingress closed for %0d cycles", where, closed);
-    if (closed < IDLE_FLUSH_CYCLES || (exact && closed != IDLE_FLUSH_CYCLES))
+    if (closed < IDLE_FLUSH_CYCLES)
       error($sformatf("%s: ingress closed for %0d cycles, an idle flush takes %0d", where, closed,
                       IDLE_FLUSH_CYCLES));
+    else if (exact > 0 && closed != exact)
+      error($sformatf("%s: ingress closed for %0d cycles, %0d expected", where, closed, exact));
   endtask
 
   // Lines at the first and the last index of both banks, in both halves
@@ -423,7 +426,7 @@
     wait_quiet(64);
     for (int trial = 0; trial < 3; trial++) begin
       closed_flush($sformatf("idle flush %0d", trial), closed);
-      expect_closed($sformatf("idle flush %0d", trial), closed, 1);
+      expect_closed($sformatf("idle flush %0d", trial), closed, IDLE_FLUSH_CYCLES);
       fabric_cycles(1 + trial);
     end
 
@@ -436,12 +439,12 @@
     wait_ports_idle();
     wait_quiet(32);
     closed_flush("walk after a core reset", closed);
-    expect_closed("walk after a core reset", closed, 1);
+    expect_closed("walk after a core reset", closed, END_LINES_FLUSH_CYCLES);
     end_lines(24'h00_8801);
     wait_ports_idle();
     wait_quiet(32);
     closed_flush("second walk after a core reset", closed);
-    expect_closed("second walk after a core reset", closed, 1);
+    expect_closed("second walk after a core reset", closed, END_LINES_FLUSH_CYCLES);
     wait_quiet(16);
     model.check_drained("walks after a core reset");
 
@@ -466,7 +469,7 @@
                                  random_lanes()), 1);
       clock_cycles(offset);
       closed_flush(where, closed);
-      expect_closed(where, closed, 0);
+      expect_closed(where, closed);
       wait_ports_idle();
       u_l2.drain_percent = 100;
       wait_quiet(16);
@@ -475,6 +478,158 @@
     finish_traffic("flush_phases");
   endtask
 
+  // Credits withheld across a flush
+
+  // Lines at the first indexes of both banks, which the walk sends in its first cycles
+  task automatic first_lines(int count, logic [23:0] tag);
+    for (int k = 0; k < count; k++)
+      send(k % 4, make_beat(tag, 64 * (k % 2) + k / 2, 0, random_mask(), random_lanes()));
+    wait_ports_idle();
+    wait_quiet(32);
+  endtask
+
+  // Writes a flush and waits for ingress to close. The first closed cycle is cycle 0 of the flush,
+  // and start is L2's count of clock edges in it. Ingress is sampled at the falling edge, so that
+  // the cycle count does not depend on the order in which processes run at the rising edge.
+  task automatic open_flush(string where, output int write_id, output longint start);
+    write_id = u_ahb.push(1, 1, CONTROL, 3'b010, {30'b0, 1'b1, enable_bit});
+    start = -1;
+    for (int waited = 0; waited < 400; waited++) begin
+      @(negedge clk);
+      if (ingress_ready === 4'b0000) begin
+        start = u_l2.edges;
+        model.flush_begin();
+        return;
+      end
+    end
+    error($sformatf("%s: ingress not closed 400 cycles after the flush write", where));
+  endtask
+
+  // Flush with L2 freeing one held slot, and returning its credit, in each given cycle. Ingress
+  // must stay closed until the last credit is counted, and for no less than an idle flush.
+  task automatic withheld_flush(string where, int returns [$]);
+    int write_id;
+    int closed;
+    int exact;
+    longint start;
+    open_flush(where, write_id, start);
+    if (start < 0)
+      return;
+    foreach (returns[k])
+      u_l2.free_due.push_back(start + returns[k]);
+    closed = 1;
+    while (closed < 20000) begin
+      @(negedge clk);
+      if (ingress_ready !== 4'b0000)
+        break;
+      closed++;
+    end
+    u_ahb.wait_for(write_id);
+    wait_flush_done(where);
+    model.flush_end(where, u_l2.queue_count);
+
+    exact = returns[returns.size() - 1] + CREDIT_TO_READY;
+    if (exact < IDLE_FLUSH_CYCLES)
+      exact = IDLE_FLUSH_CYCLES;
+    expect_closed(where, closed, exact);
+    if (u_l2.free_due.size() != 0) begin
+      error($sformatf("%s: L2 still had %0d slot(s) to free after the flush", where, u_l2.free_due.size()));
+      u_l2.free_due.delete();
+    end
+  endtask
+
+  task automatic test_flush_credits();
+    logic [31:0] value;
+    int write_id;
+    longint start;
+    int returns [$];
+    start_up();
+    u_l2.drain_percent = 100;
+
+    // Lines of the flush held in L2, with a credit in the last cycle of an idle flush's EMPTY phase
+    first_lines(1, 24'h00_9100);
+    u_l2.drain_percent = 0;
+    returns = '{EMPTY_LAST_CYCLE};
+    withheld_flush("one credit held", returns);
+    u_l2.drain_percent = 100;
+
+    first_lines(2, 24'h00_9200);
+    u_l2.drain_percent = 0;
+    returns = '{120, EMPTY_LAST_CYCLE};
+    withheld_flush("two credits held", returns);
+    u_l2.drain_percent = 100;
+
+    first_lines(3, 24'h00_9300);
+    u_l2.drain_percent = 0;
+    returns = '{EMPTY_LAST_CYCLE, EMPTY_LAST_CYCLE + 2, 230};
+    withheld_flush("three credits held", returns);
+    u_l2.drain_percent = 100;
+
+    // Every credit home in the last cycle that keeps the idle length, and one cycle later
+    first_lines(4, 24'h00_9400);
+    u_l2.drain_percent = 0;
+    returns = '{LAST_PROMPT_CYCLE - 3, LAST_PROMPT_CYCLE - 2, LAST_PROMPT_CYCLE - 1, LAST_PROMPT_CYCLE};
+    withheld_flush("four credits home just in time", returns);
+    u_l2.drain_percent = 100;
+
+    first_lines(4, 24'h00_9500);
+    u_l2.drain_percent = 0;
+    returns = '{LAST_PROMPT_CYCLE - 6, LAST_PROMPT_CYCLE - 4, LAST_PROMPT_CYCLE - 2, LAST_PROMPT_CYCLE + 1};
+    withheld_flush("four credits home a cycle late", returns);
+    u_l2.drain_percent = 100;
+
+    // Four evictions held from before the flush, so that each walked line waits for a credit
+    first_lines(4, 24'h00_9600);
+    u_l2.drain_percent = 0;
+    for (int k = 0; k < 4; k++)
+      send(k % 4, make_beat(24'h00_9601, 64 * (k % 2) + k / 2, 1, random_mask(), random_lanes()));
+    wait_ports_idle();
+    for (int k = 0; k < 200 && u_l2.queue_count < L2_CREDITS; k++)
+      @(posedge clk);
+    if (u_l2.queue_count != L2_CREDITS)
+      error($sformatf("L2 holds %0d evicted lines before the flush, %0d expected", u_l2.queue_count, L2_CREDITS));
+    returns = '{40, 90, 150, EMPTY_LAST_CYCLE, EMPTY_LAST_CYCLE + 10, EMPTY_LAST_CYCLE + 12, 230, 250};
+    withheld_flush("lines behind held credits", returns);
+    u_l2.drain_percent = 100;
+
+    // A core reset cancels a flush that waits for credits, and L2 keeps what it holds. The next
+    // flush waits for the credits that L2 returns after the link reset as its queue frees.
+    for (int held = 2; held <= 4; held += 2) begin
+      string where;
+      where = $sformatf("flush with %0d credits held at a core reset", held);
+      first_lines(held, 24'h00_9700 + 24'(held));
+      u_l2.drain_percent = 0;
+      open_flush(where, write_id, start);
+      u_ahb.wait_for(write_id);
+      while (u_l2.edges < start + EMPTY_LAST_CYCLE + 20)
+        @(negedge clk);
+      register_read(STATUS, value);
+      if (value[0] !== 1'b1)
+        error($sformatf("%s: flush done with %0d request(s) held in L2", where, u_l2.queue_count));
+      core_reset_minimum();
+      for (int poll = 0; poll < 12; poll++) begin
+        register_read(STATUS, value);
+        if (value[0] === 1'b0)
+          break;
+        if (poll == 11)
+          error($sformatf("%s: flush busy still set after the core reset", where));
+      end
+      if (u_l2.queue_count != held)
+        error($sformatf("%s: L2 holds %0d request(s) after the core reset, %0d expected", where,
+                        u_l2.queue_count, held));
+      wait_initialized();
+      if (held == 2)
+        returns = '{EMPTY_LAST_CYCLE, 240};
+      else
+        returns = '{60, 120, EMPTY_LAST_CYCLE, 240};
+      withheld_flush($sformatf("first flush after a core reset with %0d credits held", held), returns);
+      u_l2.drain_percent = 100;
+    end
+
+    owned_traffic(40, 3);
+    finish_traffic("flush_credits");
+  endtask
+
   // Registers
 
   task automatic test_registers();
@@ -608,7 +763,7 @@
     if (u_ahb.transfers[id].rdata !== 32'h1)
       error($sformatf("control reads %h during a flush", u_ahb.transfers[id].rdata));
     wait_flush_done("register flush");
-    model.flush_end("register flush");
+    model.flush_end("register flush", u_l2.queue_count);
 
     // Enable as the core sees it
     set_enable(0);
