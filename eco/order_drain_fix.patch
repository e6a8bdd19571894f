diff -ruN a/rtl/larkana_uoc.sv b/rtl/larkana_uoc.sv
--- a/rtl/larkana_uoc.sv
+++ b/rtl/larkana_uoc.sv
@@ -400,6 +400,7 @@
     .pipe_empty        (pipe_empty),
     .ahead_beats       (ahead_command),
     .power_draining    (power_draining),
+    .power_drain_next  (power_hold_next),
     .busy              (inval_busy),
     .busy_next         (inval_busy_next),
     .running           (inval_running),
diff -ruN a/rtl/uoc_invalidate.sv b/rtl/uoc_invalidate.sv
--- a/rtl/uoc_invalidate.sv
+++ b/rtl/uoc_invalidate.sv
@@ -4,7 +4,8 @@
 // walks the 64 sets, clearing the valid bits whose domain matches, and zeroes the domain's occupancy once the
 // last walk step has passed, while a flush-all clears every valid bit and all occupancy in one cycle.
 // A command accepted, or a way-disable change made, while a power-down drains waits for the drain's clear,
-// and the drain waits only for the command and change that came before it.
+// and the drain waits only for the command and change that came before it. A command never passes a flush
+// that the drain waits for.
 module uoc_invalidate (
   input  logic       clk,
   input  logic       rst_n,
@@ -20,6 +21,7 @@
   input  logic       pipe_empty,
   input  logic       ahead_beats,
   input  logic       power_draining,
+  input  logic       power_drain_next,
 
   output logic       busy,
   output logic       busy_next,
@@ -62,6 +64,7 @@
   logic       accept;
   logic       start_flush;
   logic       done;
+  logic       flush_first;
 
   assign dc_ready = ready_q;
   assign accept = dc_valid & ready_q;
@@ -117,7 +120,7 @@
     end
     else begin
       state <= state_next;
-      ready_q <= rst_pin_n & (state_next == IDLE) & ~done;
+      ready_q <= rst_pin_n & (state_next == IDLE) & ~done & ~flush_first;
       dc_done <= done & notify_q;
       flush_pending <= flush_pending_next;
       count <= (state == WALK) ? count + 6'd1 : 6'd0;
@@ -171,6 +174,11 @@
 
   assign ahead_of_power = (running & ~running_behind) | (flush_pending & ~pending_behind);
 
+  // A change that takes effect in the cycle before a drain starts is ahead of the drain, and its flush would
+  // start in the drain's first cycle. A command taken then would be behind the drain and hold the engine
+  // until the clear, which waits for the flush, so dc_ready stays low in that cycle and the flush goes first.
+  assign flush_first = flush_open & power_drain_next & ~power_draining;
+
   assign walk_issue = state == WALK;
   assign walk_set = count;
   assign walk_dom = dom_q;
@@ -188,6 +196,8 @@
     ready_q |-> rst_n);
   walk_drained: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     (state == DRAIN && state_next == WALK) |-> pipe_empty && !ahead_beats);
+  no_command_past_flush: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    accept |-> !(flush_pending && !pending_behind && power_draining));
   behind_drain_waits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     (state == DRAIN && running_behind && power_draining) |=> state == DRAIN);
 
