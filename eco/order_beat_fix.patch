--- a/rtl/uoc_fill_buffer.sv
+++ b/rtl/uoc_fill_buffer.sv
@@ -84,8 +84,10 @@
 
   // Entry flags
   // A command, a way-disable change or a power-down marks the beats already held as ahead of it. They still
-  // issue while it holds the pipeline, and it waits for them, so that they run before it. The flush of a
-  // change takes the marks made at the change when it starts.
+  // issue while it holds the pipeline, and it waits for them, so that they run before it. A beat accepted
+  // in the cycle in which a change takes effect is ahead of its flush too, since the change holds the
+  // pipeline only from the next cycle. The flush of a change takes the marks made at the change when it
+  // starts.
   always_ff @(posedge clk) begin
     for (int i = 0; i < 2; i++) begin
       if (!rst_n) begin
@@ -103,7 +105,7 @@
         entry_install[i] <= beat_install;
         entry_deliver[i] <= 1'b1;
         entry_ahead_command[i] <= 1'b0;
-        entry_ahead_flush[i] <= 1'b0;
+        entry_ahead_flush[i] <= flush_open;
         entry_ahead_power[i] <= 1'b0;
       end
       else begin
