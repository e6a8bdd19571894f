diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -615,9 +615,9 @@
 high. The clamp enable is ``iso_q & ~test_mode``.
 
 Isolation raised out of this order, with the upper group on, is a SoC error, and the block stays safe.
-If ``pm_iso_en`` rises in cycle i and stays high, lookups accepted in cycles i-2 and later do not hit
-ways 4-7. A lookup accepted in i-3 or earlier keeps its hit, because its line was registered before the
-clamps closed. No micro-op read from an isolated way is ever delivered.
+If ``pm_iso_en`` rises in cycle i, for one cycle or more, a lookup accepted in i-3 or earlier keeps its
+hit, because its line was registered before the clamps closed, and lookups accepted from i-2 on do not hit
+the lines that the clear removes. No micro-op read from an isolated way is ever delivered.
 
 In every cycle in which ``iso_q`` is high, the valid bits of ways 4-7 and the occupancy in them are
 cleared. This holds for isolation of any length, a pulse of one cycle included. A beat in flight meets
@@ -630,7 +630,8 @@
    * - ``iso_q`` high in
      - outcome for the beat
    * - slot k or k+1
-     - The usable mask is restricted to ways 0-3.
+     - The usable mask is restricted to ways 0-3, the duplicate test sees no line of ways 4-7, and the
+       quota test reads OCC[d] as the clear leaves it, that is the lines of d in ways 0-3 alone.
    * - slot k+2, victim in ways 4-7
      - The clear wins over the install. The beat counts in FILLS and touches the pseudo-LRU state, but
        it leaves no valid line and moves no occupancy.
@@ -642,6 +643,13 @@
 its slot k in b+2. With ``pm_iso_en`` high in b+1 or b+2 it uses ways 0-3, and with ``pm_iso_en`` high
 in b+3 alone an install in ways 4-7 is cancelled and OCC does not change.
 
+The rule for the quota test is the same for a pulse of one cycle as for isolation that stays high: a
+beat that meets the clear in slot k or k+1 is judged on the occupancy after it. For example, take domain
+2 with QUOTA[2] = 1 and its only line in way 5, and a beat of domain 2 into a set with no valid line.
+With ``pm_iso_en`` high in cycle b+1 alone, the clear empties way 5 and OCC[2] becomes 0, so the beat is
+below quota and is installed in way 0. Without the pulse the beat is at quota with no own line in its
+set, and it is dropped.
+
 A request dropped before ``pm_sw_off_ack`` rose is a SoC error too. The block finishes the power-down,
 raises the acknowledge and then restores at once. A request raised again during a restore is served
 after the restore has finished.
