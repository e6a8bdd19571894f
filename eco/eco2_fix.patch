diff -ruN a/rtl/uoc_allocator.sv b/rtl/uoc_allocator.sv
--- a/rtl/uoc_allocator.sv
+++ b/rtl/uoc_allocator.sv
@@ -73,6 +73,19 @@
     end
   end
 
+  // Quota after an isolation pulse
+  // With iso in the beat's slot k or k+1 the test must see the clear of ways 4-7, which at_quota_q, a
+  // cycle behind the counters, has not seen yet. The beat then reads the lower count alone, registered
+  // from the same cycle for the domain that moves to cycle 2. Since that count never exceeds the total,
+  // lo_at_quota_q implies at_quota_q of the same domain, so an AND is enough to select it.
+  logic iso_d;
+  logic lo_at_quota_q;
+
+  always_ff @(posedge clk) begin
+    iso_d <= iso;
+    lo_at_quota_q <= {1'b0, occupancy_lo[s1_dom]} >= dom_quota[10*s1_dom +: 10];
+  end
+
   // Restricted tree walk
   // A way is picked when it is a candidate and every bit on its path points to it or finds no candidate
   // on the side it points to. The picks are one-hot for a non-empty candidate set, and each is a flat
@@ -115,7 +128,7 @@
   logic       install;
   logic       drop;
 
-  assign at_quota = at_quota_q[s2_dom];
+  assign at_quota = at_quota_q[s2_dom] & (lo_at_quota_q | ~(iso | iso_d));
   assign duplicate = |{match_hi, match_lo};
   assign own_lines = {dom_match_hi, dom_match_lo};
   assign own_usable = usable & own_lines;
