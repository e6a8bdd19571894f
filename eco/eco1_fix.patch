diff -ruN a/rtl/uoc_allocator.sv b/rtl/uoc_allocator.sv
--- a/rtl/uoc_allocator.sv
+++ b/rtl/uoc_allocator.sv
@@ -170,19 +170,24 @@
   logic [3:0] take_dom_q;
 
   logic       victim_valid;
+  logic       install_kept;
 
   assign owner = fill_victim[2] ? victim_owner_hi : victim_owner_lo;
   assign moved = owner != dom_q;
   assign victim_valid = valid_row_q[fill_victim];
 
+  // An install in ways 4-7 that meets isolation is cleared with the valid bits, so it must not move
+  // occupancy in the next cycle either, when a one-cycle pulse has already gone.
+  assign install_kept = fill_install & ~(iso & fill_victim[2]);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       add_q <= 1'b0;
       take_q <= 1'b0;
     end
     else begin
-      add_q <= fill_install & (~victim_valid | moved);
-      take_q <= fill_install & victim_valid & moved;
+      add_q <= install_kept & (~victim_valid | moved);
+      take_q <= install_kept & victim_valid & moved;
     end
   end
 
