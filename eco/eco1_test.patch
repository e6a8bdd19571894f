diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -614,10 +614,30 @@
 Isolation raised out of this order, with the upper group on, is a SoC error, and the block stays safe.
 If ``pm_iso_en`` rises in cycle i and stays high, lookups accepted in cycles i-2 and later do not hit
 ways 4-7. A lookup accepted in i-3 or earlier keeps its hit, because its line was registered before the
-clamps closed. In every cycle in which ``iso_q`` is high, the valid bits of ways 4-7 and the occupancy in
-them are cleared and fills use ways 0-3. Whether a beat in flight when isolation rose installs in ways
-4-7 first is free, and either way no such line is valid afterwards and OCC counts only lines in ways
-0-3. A beat whose victim was chosen in ways 4-7 before isolation rose still counts in FILLS. No micro-op read from an isolated way is ever delivered.
+clamps closed. No micro-op read from an isolated way is ever delivered.
+
+In every cycle in which ``iso_q`` is high, the valid bits of ways 4-7 and the occupancy in them are
+cleared. This holds for isolation of any length, a pulse of one cycle included. A beat in flight meets
+it by the slots of the beat (see `Flow control`_), and the first row that applies decides:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - ``iso_q`` high in
+     - outcome for the beat
+   * - slot k or k+1
+     - The usable mask is restricted to ways 0-3.
+   * - slot k+2, victim in ways 4-7
+     - The clear wins over the install. The beat counts in FILLS and touches the pseudo-LRU state, but
+       it leaves no valid line and moves no occupancy.
+   * - slot k+3 or later
+     - The line is installed and its occupancy moved, and the clear then removes both.
+
+So OCC[d] counts exactly the valid lines owned by d after every isolation pulse, and only lines in ways
+0-3 while isolation stays high. For example, a beat accepted in cycle b that meets an idle pipeline has
+its slot k in b+2. With ``pm_iso_en`` high in b+1 or b+2 it uses ways 0-3, and with ``pm_iso_en`` high
+in b+3 alone an install in ways 4-7 is cancelled and OCC does not change.
 
 A request dropped before ``pm_sw_off_ack`` rose is a SoC error too. The block finishes the power-down,
 raises the acknowledge and then restores at once. A request raised again during a restore is served
diff -ruN a/model/uoc_model.sv b/model/uoc_model.sv
--- a/model/uoc_model.sv
+++ b/model/uoc_model.sv
@@ -33,6 +33,7 @@
     logic [511:0] uops;
     bit           command_op;
     logic [3:0]   command_dom;
+    longint       slot;
   } op_t;
 
   typedef struct {
@@ -106,6 +107,10 @@
     bit           deadline_enable;
     int           execute_delay;
 
+    // beat slots: slot k of the last beat and the recent lookup acceptances
+    longint       last_slot;
+    longint       lookup_cycles [$];
+
     // last outcome, for tests that steer the array
     int           last_way;
     bit           last_installed;
@@ -149,6 +154,8 @@
       miss_kill_until = -100;
       flush_cycle = -100;
       deadline_enable = 0;
+      last_slot = -100;
+      lookup_cycles.delete();
     endfunction
 
     // pseudo-LRU
@@ -211,6 +218,40 @@
       return allow[dom] & enabled_ways(accepted);
     endfunction
 
+    // a beat: iso_q high in slot k or k+1, so pm_iso_en high in k-1 or k
+    function logic [7:0] fill_enabled_ways(op_t op);
+      logic [7:0] mask;
+      mask = ~way_disable;
+      if (upper_off(op.accepted) || iso_seen(op.slot - 1, op.slot))
+        mask &= 8'h0F;
+      return mask;
+    endfunction
+
+    // iso_q high in slot k+2
+    function bit fill_iso_at_merge(op_t op);
+      return iso_seen(op.slot + 1, op.slot + 1);
+    endfunction
+
+    // Slot k of a beat accepted in this cycle. Queue space and the holds of commands and drains are not
+    // followed, so such a beat executes early, which only matters if isolation meets it.
+    function longint beat_slot(longint accepted);
+      longint k;
+      bit moved;
+      k = accepted + 2;
+      if (k < last_slot + 4)
+        k = last_slot + 4;
+      do begin
+        moved = 0;
+        foreach (lookup_cycles[i])
+          if (lookup_cycles[i] >= k - 4 && lookup_cycles[i] <= k - 2) begin
+            k = lookup_cycles[i] + 5;
+            moved = 1;
+          end
+      end while (moved);
+      last_slot = k;
+      return k;
+    endfunction
+
     // the upper group is off for work accepted from the cycle after the request until two cycles after isolation drops
     function bit upper_off(longint accepted);
       return accepted >= upper_off_from && accepted < upper_on_from;
@@ -302,6 +343,9 @@
       op.set = vaddr[10:5];
       op.limit = limit;
       pending.push_back(op);
+      lookup_cycles.push_back(cycle);
+      while (lookup_cycles.size() > 8)
+        void'(lookup_cycles.pop_front());
     endfunction
 
     function void accept_fill(longint cycle, logic [47:0] vaddr, logic [11:0] ctx, logic [3:0] dom,
@@ -319,6 +363,7 @@
       op.last = last;
       op.uops = uops;
       op.blocked = command_busy && (command_op == 0) && (command_dom == dom);
+      op.slot = beat_slot(cycle);
       pending.push_back(op);
     endfunction
 
@@ -372,9 +417,16 @@
         iso_history.delete(cycle - 64);
     endfunction
 
-    // execute operations accepted execute_delay cycles ago, then apply isolation
+    // lookups and commands execute_delay cycles after acceptance, beats in their slot k+1
+    function bit due(op_t op, longint cycle);
+      if (op.kind == OP_FILL)
+        return op.slot + 1 <= cycle;
+      return op.accepted <= cycle - execute_delay;
+    endfunction
+
+    // execute the operations that are due, in acceptance order, then apply isolation
     function void tick(longint cycle);
-      while (pending.size() > 0 && pending[0].accepted <= cycle - execute_delay) begin
+      while (pending.size() > 0 && due(pending[0], cycle)) begin
         op_t op;
         op = pending.pop_front();
         if (clear_pending && op.accepted >= upper_off_from) begin
@@ -445,7 +497,7 @@
       if (!(op.first && op.last) || op.blocked)
         return;
       dom = op.key.dom;
-      enabled = enabled_ways(op.accepted);
+      enabled = fill_enabled_ways(op);
       usable = allow[dom] & enabled;
       if (find_way(op.key, op.set, enabled) >= 0)
         return;
@@ -473,6 +525,14 @@
         return;
       end
 
+      // cancelled by the clear in k+2, which removes the victim's line as well
+      if (way >= 4 && fill_iso_at_merge(op)) begin
+        touch(op.set, way);
+        fills[dom]++;
+        last_way = way;
+        return;
+      end
+
       // occupancy moves with the line
       if (!valid[op.set][way]) begin
         occupancy[dom]++;
diff -ruN a/tb/larkana_uoc_tb.sv b/tb/larkana_uoc_tb.sv
--- a/tb/larkana_uoc_tb.sv
+++ b/tb/larkana_uoc_tb.sv
@@ -2004,6 +2004,130 @@
     check_counters(13);
   endtask
 
+  // one-cycle isolation pulses against upper-group beats
+
+  // pm_iso_en high in cycle pulse alone, up to cycle stop_at
+  task automatic iso_pulse_drive(longint pulse, longint stop_at);
+    while (cycle < stop_at) begin
+      pm_iso_en = (cycle == pulse);
+      step();
+    end
+    pm_iso_en = 1'b0;
+  endtask
+
+  // model OCC against the isolation rules
+  function automatic void iso_pulse_expect(int dom, int expected, string what);
+    check(model.occupancy[dom] == expected,
+          $sformatf("model: OCC[%0d] %0d after %s, expected %0d", dom, model.occupancy[dom], what, expected));
+  endfunction
+
+  // kind 0: beat into invalid way 4 beside its own line in way 0 (ALLOW 0xF1)
+  // kind 1: beat evicting a way-4 line of domain 7, own line in way 0 (ALLOW 0x11)
+  // kind 2: kind 1 with a lookup accepted beside the beat, so k = b+5
+  task automatic iso_pulse_case(int kind, int offset);
+    longint      b;
+    longint      k;
+    int          n;
+    int          set;
+    int          dom;
+    int          lines;
+    bit          early;
+    bit          narrowed;
+    logic [47:0] own;
+    logic [47:0] other;
+    logic [47:0] line;
+    logic [47:0] hit_line;
+    int unsigned fills_before;
+    int unsigned fills_other;
+    int unsigned drops_before;
+    string       name;
+    string       what;
+
+    n = kind * 9 + offset + 4;
+    set = 8 + n;
+    dom = (kind == 0) ? 6 : 8;
+    own = make_vaddr(32'h1100 + n, set, 0);
+    other = make_vaddr(32'h1200 + n, set, 0);
+    line = make_vaddr(32'h1300 + n, set, 0);
+    hit_line = make_vaddr(32'h1400 + n, 60, 0);
+    case (kind)
+      0:       name = "beat into invalid way 4";
+      1:       name = "beat evicting domain 7 in way 4";
+      default: name = "beat evicting domain 7 in way 4, k = b+5";
+    endcase
+    what = $sformatf("%s, pm_iso_en in k%s%0d", name, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+
+    // no valid line, every OCC 0
+    wait_idle(4);
+    command(1'b1, 4'd0);
+    wait_idle(4);
+    if (kind != 0)
+      fill(other, 7);
+    fill(own, dom);
+    if (kind == 2)
+      fill(hit_line, 9);
+    wait_idle(4);
+    fills_before = model.fills[dom];
+    fills_other = model.fills[7];
+    drops_before = model.drops;
+
+    // beat in b, pm_iso_en in k+offset alone
+    b = cycle + 8;
+    k = b + ((kind == 2) ? 5 : 2);
+    fill(line, dom, 12'h0, 2'b0, 8, 15, 1, 1, b);
+    if (kind == 2)
+      lookup(hit_line, 9, 12'h0, 2'b0, 4'd8, b);
+    iso_pulse_drive(k + offset, k + 8);
+    check(fl_last_accept == b, $sformatf("%s: beat accepted in cycle %0d, not %0d", what, fl_last_accept, b));
+    if (kind == 2)
+      check(fe_last_accept == b, $sformatf("%s: lookup accepted in cycle %0d, not %0d", what, fe_last_accept, b));
+    check(model.last_slot == k, $sformatf("model: %s, slot k %0d, expected %0d", what, model.last_slot, k));
+    if (fl_last_accept == b)
+      boundaries_hit++;
+    wait_idle(4);
+    axi_read(12'h004);
+
+    // iso_q in k-1 or earlier: before the beat; in k or k+1: ways 0-3; in k+2: cancelled; later: removed
+    early = offset <= -2;
+    narrowed = offset == -1 || offset == 0;
+    lines = early ? 2 : 1;
+    iso_pulse_expect(dom, lines, what);
+    if (kind != 0)
+      iso_pulse_expect(7, 0, what);
+
+    // every domain, as a move can land on the wrong owner
+    for (int d = 0; d < DOMAINS; d++) begin
+      axi_read(12'h180 + 12'(4 * d), 0);
+      check(last_read_data == 32'(model.occupancy[d]),
+            $sformatf("OCC[%0d] read %0d after %s, expected %0d", d, last_read_data, what, model.occupancy[d]));
+    end
+    check(model.fills[dom] == fills_before + 1 && model.drops == drops_before,
+          $sformatf("model: %s, FILLS[%0d] +%0d and DROPS +%0d, expected +1 and +0", what, dom,
+                    model.fills[dom] - fills_before, model.drops - drops_before));
+    check(model.fills[7] == fills_other, $sformatf("model: %s, FILLS[7] moved", what));
+    axi_read(12'h240 + 12'(4 * dom));
+    if (kind != 0)
+      axi_read(12'h240 + 12'(4 * 7));
+    axi_read(12'h00C);
+    probe(line, dom, early || narrowed, $sformatf("beat line, %s", what));
+    probe(own, dom, !narrowed, $sformatf("own way-0 line, %s", what));
+    if (kind != 0)
+      probe(other, 7, 0, $sformatf("domain 7 line, %s", what));
+  endtask
+
+  task automatic test_iso_pulse();
+    set_allow(6, 8'hF1);
+    set_allow(7, 8'h10);
+    set_allow(8, 8'h11);
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = -4; offset <= 4; offset++)
+        iso_pulse_case(kind, offset);
+    check_counters(6);
+    check_counters(7);
+    check_counters(8);
+    check_counters(9);
+  endtask
+
   // core reset in mid-traffic
 
   task automatic reset_traffic(int n);
@@ -2831,7 +2955,7 @@
 
     initial_reset();
     if (!(test_name inside {"workload", "order", "entry", "alloc", "iso", "reset_core", "reset_axi", "domain", "power",
-                            "backpressure", "axi", "random"})) begin
+                            "backpressure", "axi", "random", "iso_pulse"})) begin
       check(0, {"unknown test ", test_name});
       finish_run();
     end
@@ -2849,7 +2973,7 @@
   initial begin @(tests_start); if (test_name == "order") begin test_order(); end_run(); end end
   initial begin @(tests_start); if (test_name == "entry") begin test_entry(); end_run(); end end
   initial begin @(tests_start); if (test_name == "alloc") begin test_alloc(); end_run(); end end
-  initial begin @(tests_start); if (test_name == "iso") begin test_iso(); end_run(); end end
+  initial begin @(tests_start); if (test_name == "iso") begin test_iso(); test_iso_pulse(); end_run(); end end
   initial begin @(tests_start); if (test_name == "reset_core") begin test_reset_core(); end_run(); end end
   initial begin @(tests_start); if (test_name == "reset_axi") begin test_reset_axi(); end_run(); end end
   initial begin @(tests_start); if (test_name == "domain") begin test_domain(); end_run(); end end
@@ -2857,5 +2981,6 @@
   initial begin @(tests_start); if (test_name == "backpressure") begin test_backpressure(); end_run(); end end
   initial begin @(tests_start); if (test_name == "axi") begin test_axi(); end_run(); end end
   initial begin @(tests_start); if (test_name == "random") begin test_random(); end_run(); end end
+  initial begin @(tests_start); if (test_name == "iso_pulse") begin test_iso_pulse(); end_run(); end end
 
 endmodule
