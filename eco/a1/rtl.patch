--- a/rtl/rcb.sv
+++ b/rtl/rcb.sv
@@ -193,6 +193,7 @@
 
   // Drain and L2 link
   logic drain_empty;
+  logic credits_home;
   logic request_sent;
 
   rcb_drain u_drain (
@@ -213,6 +214,7 @@
     .link_reset(reset),
     .l2_link_reset(l2_link_reset),
     .empty(drain_empty),
+    .credits_home(credits_home),
     .request_sent(request_sent)
   );
 
@@ -250,6 +252,7 @@
     .bank_pipeline_empty(bank_pipeline_empty),
     .bank_line_buffer_empty(bank_line_buffer_empty),
     .drain_empty(drain_empty),
+    .credits_home(credits_home),
     .bank_load(bank_load),
     .bank_evicted(bank_evicted),
     .request_sent(request_sent),
--- a/rtl/rcb_core_control.sv
+++ b/rtl/rcb_core_control.sv
@@ -1,8 +1,8 @@
 // Core-side control: the synchronized core reset, the enable, the flush sequence and the core half
 // of the flush and counter handshakes with the register slave.
 // A flush closes ingress, drains the FIFOs into the banks, lets the pipelines empty, walks both banks
-// and waits until the last line has left the drain. Each handshake is four-phase, and the core acts
-// only on a rising synchronized request.
+// and waits until the last line has left the drain and L2 has returned every credit. Each handshake
+// is four-phase, and the core acts only on a rising synchronized request.
 module rcb_core_control (
   input  logic clk,
   input  logic rst_n,
@@ -27,6 +27,7 @@
   input  logic [1:0] bank_pipeline_empty,
   input  logic [1:0] bank_line_buffer_empty,
   input  logic drain_empty,
+  input  logic credits_home,
   input  logic [1:0] bank_load,
   input  logic [1:0] bank_evicted,
   input  logic request_sent,
@@ -149,7 +150,7 @@
           flush_next = FLUSH_EMPTY;
       end
       FLUSH_EMPTY: begin
-        if (phase_settled && &bank_line_buffer_empty && drain_empty)
+        if (phase_settled && &bank_line_buffer_empty && drain_empty && credits_home)
           flush_next = flush_wanted ? FLUSH_DRAIN : FLUSH_IDLE;
       end
       default: begin
--- a/rtl/rcb_drain.sv
+++ b/rtl/rcb_drain.sv
@@ -3,6 +3,7 @@
 // next to the egress. The transfer register and bank 1's head then take turns (round robin) for the
 // egress register, which is loaded only with a credit in hand and so holds each request for exactly
 // one cycle. Credits start at zero after reset and come back from L2 once the link reset has ended.
+// Every credit is home when the count is back at L2_CREDITS, so L2 then holds no request of ours.
 module rcb_drain
   import rcb_pkg::*;
 (
@@ -26,6 +27,7 @@
   output logic l2_link_reset,
 
   output logic empty,
+  output logic credits_home,
   output logic request_sent
 );
 
@@ -172,6 +174,7 @@
   // Status
   assign empty = !transfer_valid && !l2_req_valid;
   assign request_sent = l2_req_valid;
+  assign credits_home = credits == 3'(L2_CREDITS);
 
   // Invariant
 `ifndef SYNTHESIS
