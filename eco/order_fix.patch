--- a/rtl/larkana_uoc.sv
+++ b/rtl/larkana_uoc.sv
@@ -176,6 +176,12 @@
 
   logic         inval_busy;
   logic         inval_busy_next;
+  logic         inval_running;
+  logic         flush_waiting;
+  logic         inval_ahead;
+  logic         flush_open;
+  logic         flush_start;
+  logic         fill_ahead_flush;
   logic         walk_issue;
   logic [5:0]   walk_set;
   logic [3:0]   walk_dom;
@@ -256,9 +262,11 @@
     .fill_uops          (head_uops),
     .fill_issue         (fill_issue),
     .fill_release       (fill_release),
-    .command_busy       (inval_busy),
+    .command_busy       (inval_running),
+    .flush_waiting      (flush_waiting),
     .power_draining     (power_draining),
     .fill_ahead_command (fill_ahead_command),
+    .fill_ahead_flush   (fill_ahead_flush),
     .fill_ahead_power   (fill_ahead_power),
     .hold_next          (hold_next),
     .walk_issue         (walk_issue),
@@ -314,6 +322,8 @@
     .fl_last            (fl_last),
     .fl_uops            (fl_uops),
     .command_mark       (command_mark),
+    .flush_open         (flush_open),
+    .flush_start        (flush_start),
     .power_mark         (power_mark),
     .drop_now           (drop_now),
     .drop_dom           (drop_dom),
@@ -325,6 +335,7 @@
     .pending_next       (fill_pending_next),
     .nonempty           (fill_nonempty),
     .head_ahead_command (fill_ahead_command),
+    .head_ahead_flush   (fill_ahead_flush),
     .head_ahead_power   (fill_ahead_power),
     .ahead_command      (ahead_command),
     .ahead_power        (ahead_power),
@@ -388,8 +399,12 @@
     .way_disable_flush (way_disable_flush),
     .pipe_empty        (pipe_empty),
     .ahead_beats       (ahead_command),
+    .power_draining    (power_draining),
     .busy              (inval_busy),
     .busy_next         (inval_busy_next),
+    .running           (inval_running),
+    .flush_waiting     (flush_waiting),
+    .ahead_of_power    (inval_ahead),
     .walk_issue        (walk_issue),
     .walk_set          (walk_set),
     .walk_dom          (walk_dom),
@@ -397,6 +412,8 @@
     .clear_dom         (clear_dom),
     .clear_dom_id      (clear_dom_id),
     .command_mark      (command_mark),
+    .flush_open        (flush_open),
+    .flush_start       (flush_start),
     .drop_now          (drop_now),
     .drop_dom          (drop_dom),
     .walk_drop         (walk_drop)
@@ -410,7 +427,7 @@
     .pm_sw_off_req   (pm_sw_off_req),
     .pm_sw_off_ack   (pm_sw_off_ack),
     .pipe_empty      (pipe_empty),
-    .inval_busy      (inval_busy),
+    .inval_ahead     (inval_ahead),
     .ahead_beats     (ahead_power),
     .hi_on           (hi_on),
     .draining        (power_draining),
--- a/rtl/uoc_fill_buffer.sv
+++ b/rtl/uoc_fill_buffer.sv
@@ -21,6 +21,8 @@
   input  logic [511:0] fl_uops,
 
   input  logic         command_mark,
+  input  logic         flush_open,
+  input  logic         flush_start,
   input  logic         power_mark,
   input  logic         drop_now,
   input  logic [3:0]   drop_dom,
@@ -33,6 +35,7 @@
   output logic         pending_next,
   output logic         nonempty,
   output logic         head_ahead_command,
+  output logic         head_ahead_flush,
   output logic         head_ahead_power,
   output logic         ahead_command,
   output logic         ahead_power,
@@ -53,6 +56,7 @@
   logic [1:0]         entry_install;
   logic [1:0]         entry_deliver;
   logic [1:0]         entry_ahead_command;
+  logic [1:0]         entry_ahead_flush;
   logic [1:0]         entry_ahead_power;
   logic [1:0][47:0]   entry_vaddr;
   logic [1:0][11:0]   entry_ctx;
@@ -79,8 +83,9 @@
   assign beat_deliver_count = (fl_deliver < fl_count) ? fl_deliver : fl_count;
 
   // Entry flags
-  // A command or a power-down marks the beats already held as ahead of it. They still issue while the
-  // command or power-down holds the pipeline, and it waits for them, so that they run before it.
+  // A command, a way-disable change or a power-down marks the beats already held as ahead of it. They still
+  // issue while it holds the pipeline, and it waits for them, so that they run before it. The flush of a
+  // change takes the marks made at the change when it starts.
   always_ff @(posedge clk) begin
     for (int i = 0; i < 2; i++) begin
       if (!rst_n) begin
@@ -89,6 +94,7 @@
         entry_install[i] <= 1'b0;
         entry_deliver[i] <= 1'b0;
         entry_ahead_command[i] <= 1'b0;
+        entry_ahead_flush[i] <= 1'b0;
         entry_ahead_power[i] <= 1'b0;
       end
       else if (accept && tail == 1'(i)) begin
@@ -97,13 +103,15 @@
         entry_install[i] <= beat_install;
         entry_deliver[i] <= 1'b1;
         entry_ahead_command[i] <= 1'b0;
+        entry_ahead_flush[i] <= 1'b0;
         entry_ahead_power[i] <= 1'b0;
       end
       else begin
         entry_valid[i] <= entry_valid[i] & ~(release_head & head == 1'(i));
         entry_issued[i] <= entry_issued[i] | (issue & head == 1'(i));
         entry_deliver[i] <= entry_deliver[i] & ~flush;
-        entry_ahead_command[i] <= entry_ahead_command[i] | command_mark;
+        entry_ahead_command[i] <= entry_ahead_command[i] | command_mark | (flush_start & entry_ahead_flush[i]);
+        entry_ahead_flush[i] <= entry_ahead_flush[i] | flush_open;
         entry_ahead_power[i] <= entry_ahead_power[i] | power_mark;
       end
     end
@@ -163,7 +171,10 @@
   assign pending_next = accept | (head_waiting & ~issue) | other_waiting;
   assign nonempty = |entry_valid;
   assign head_ahead_command = entry_ahead_command[head];
-  assign head_ahead_power = entry_ahead_power[head];
+  assign head_ahead_flush = entry_ahead_flush[head];
+
+  // A beat that the drain marks in its first cycle counts as ahead of it in that cycle too.
+  assign head_ahead_power = entry_ahead_power[head] | power_mark;
   assign ahead_command = |(entry_valid & entry_ahead_command);
   assign ahead_power = |(entry_valid & entry_ahead_power);
 
--- a/rtl/uoc_invalidate.sv
+++ b/rtl/uoc_invalidate.sv
@@ -3,6 +3,8 @@
 // them have drained. A domain switch then
 // walks the 64 sets, clearing the valid bits whose domain matches, and zeroes the domain's occupancy once the
 // last walk step has passed, while a flush-all clears every valid bit and all occupancy in one cycle.
+// A command accepted, or a way-disable change made, while a power-down drains waits for the drain's clear,
+// and the drain waits only for the command and change that came before it.
 module uoc_invalidate (
   input  logic       clk,
   input  logic       rst_n,
@@ -17,9 +19,13 @@
   input  logic       way_disable_flush,
   input  logic       pipe_empty,
   input  logic       ahead_beats,
+  input  logic       power_draining,
 
   output logic       busy,
   output logic       busy_next,
+  output logic       running,
+  output logic       flush_waiting,
+  output logic       ahead_of_power,
   output logic       walk_issue,
   output logic [5:0] walk_set,
   output logic [3:0] walk_dom,
@@ -28,6 +34,8 @@
   output logic [3:0] clear_dom_id,
 
   output logic       command_mark,
+  output logic       flush_open,
+  output logic       flush_start,
   output logic       drop_now,
   output logic [3:0] drop_dom,
   output logic       walk_drop
@@ -47,6 +55,9 @@
   logic [3:0] dom_q;
   logic       notify_q;
   logic       flush_pending;
+  logic       flush_pending_next;
+  logic       running_behind;
+  logic       pending_behind;
   logic [5:0] count;
   logic       accept;
   logic       start_flush;
@@ -70,7 +81,7 @@
         end
       end
       DRAIN: begin
-        if (pipe_empty && !ahead_beats) begin
+        if (pipe_empty && !ahead_beats && !(running_behind && power_draining)) begin
           if (op_q) begin
             clear_all = 1'b1;
             done = 1'b1;
@@ -108,7 +119,7 @@
       state <= state_next;
       ready_q <= rst_pin_n & (state_next == IDLE) & ~done;
       dc_done <= done & notify_q;
-      flush_pending <= (flush_pending & ~start_flush) | way_disable_flush;
+      flush_pending <= flush_pending_next;
       count <= (state == WALK) ? count + 6'd1 : 6'd0;
     end
   end
@@ -125,25 +136,59 @@
     end
   end
 
-  assign busy = state != IDLE;
-  assign busy_next = state_next != IDLE;
+  // A way-disable change holds the pipeline from its write until its flush is done, as a running command
+  // does, and shows as busy meanwhile. A change during a pending flush joins it.
+  assign flush_pending_next = (flush_pending & ~start_flush) | way_disable_flush;
+  assign flush_open = way_disable_flush & (~flush_pending | start_flush);
+  assign flush_start = start_flush;
+  assign flush_waiting = flush_pending;
+
+  assign running = state != IDLE;
+  assign busy = running | flush_pending;
+  assign busy_next = (state_next != IDLE) | flush_pending_next;
+
+  // Order against a power-down drain
+  // A command or change that comes while the drain runs is behind it. The drain waits for the others.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      running_behind <= 1'b0;
+      pending_behind <= 1'b0;
+    end
+    else begin
+      if (accept)
+        running_behind <= power_draining;
+      else if (start_flush)
+        running_behind <= power_draining & pending_behind;
+      else
+        running_behind <= power_draining & running_behind;
+
+      if (flush_open)
+        pending_behind <= power_draining;
+      else
+        pending_behind <= power_draining & pending_behind;
+    end
+  end
+
+  assign ahead_of_power = (running & ~running_behind) | (flush_pending & ~pending_behind);
 
   assign walk_issue = state == WALK;
   assign walk_set = count;
   assign walk_dom = dom_q;
   assign clear_dom_id = dom_q;
 
-  // Beats held at the start run first. A domain switch drops the installs of its domain's beats accepted
-  // from the handshake through the dc_done cycle.
-  assign command_mark = accept | start_flush;
+  // Beats held at a command's handshake, or at a way-disable change, run first. A domain switch drops the
+  // installs of its domain's beats accepted from the handshake through the dc_done cycle.
+  assign command_mark = accept;
   assign drop_now = accept & ~dc_op;
   assign drop_dom = dc_dom;
-  assign walk_drop = (busy | dc_done) & ~op_q;
+  assign walk_drop = (running | dc_done) & ~op_q;
 
   // Checks
   no_ready_in_reset: assert property (@(posedge clk)
     ready_q |-> rst_n);
   walk_drained: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     (state == DRAIN && state_next == WALK) |-> pipe_empty && !ahead_beats);
+  behind_drain_waits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    (state == DRAIN && running_behind && power_draining) |=> state == DRAIN);
 
 endmodule
--- a/rtl/uoc_lookup.sv
+++ b/rtl/uoc_lookup.sv
@@ -39,8 +39,10 @@
   output logic         fill_release,
 
   input  logic         command_busy,
+  input  logic         flush_waiting,
   input  logic         power_draining,
   input  logic         fill_ahead_command,
+  input  logic         fill_ahead_flush,
   input  logic         fill_ahead_power,
   input  logic         hold_next,
   input  logic         walk_issue,
@@ -157,10 +159,12 @@
   assign accept = fe_req_valid & ready_q;
   assign fe_req_ready = ready_q;
 
-  // While a command or a power-down holds the pipeline, only the beats accepted before it issue.
+  // While a command, a way-disable change or a power-down holds the pipeline, only the beats accepted
+  // before it issue.
   logic fill_allowed;
 
-  assign fill_allowed = ~(command_busy & ~fill_ahead_command) & ~(power_draining & ~fill_ahead_power);
+  assign fill_allowed = ~(command_busy & ~fill_ahead_command) & ~(flush_waiting & ~fill_ahead_flush)
+                      & ~(power_draining & ~fill_ahead_power);
   assign fill_issue = fill_pending & fill_allowed & ~s1_valid & ~s2_valid & ~s3_valid & (space_q >= 9'd8) & rst_n;
 
   // The input register loads from the pins unless a fill or walk issues, which never meets an acceptance.
--- a/rtl/uoc_power_ctrl.sv
+++ b/rtl/uoc_power_ctrl.sv
@@ -1,5 +1,5 @@
 // Power controller of the switched way group (ways 4-7). On pm_sw_off_req it holds new operations, waits
-// for the pipeline, the beats accepted before and the invalidate engine to drain, clears the upper valid
+// for the pipeline, the beats and the command accepted before it to drain, clears the upper valid
 // bits and occupancy, stops the group's clock, holds its reset and raises pm_sw_off_ack. When the request
 // drops it runs the clock with the reset held for four cycles and then drops the acknowledge. During a core
 // reset it loads OFF if the domain is isolated or a power-down is requested, and ON otherwise.
@@ -12,7 +12,7 @@
   output logic pm_sw_off_ack,
 
   input  logic pipe_empty,
-  input  logic inval_busy,
+  input  logic inval_ahead,
   input  logic ahead_beats,
 
   output logic hi_on,
@@ -50,7 +50,7 @@
         end
       end
       DRAIN: begin
-        if (pipe_empty && !inval_busy && !ahead_beats && !drain_start) begin
+        if (pipe_empty && !inval_ahead && !ahead_beats && !drain_start) begin
           hi_clear = 1'b1;
           state_next = OFF;
         end
