diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -363,10 +363,14 @@
 * every older beat has entered, no lookup was accepted in cycles k-4 to k-2, and no other beat entered
   in k-3 to k-1,
 * at least eight queue entries were free at the start of cycle k-1,
-* no domain command, WAY_DISABLE flush or power-down drain holds the pipeline, unless the beat was
-  already held in the buffer when it started.
-
-A beat held by a domain command enters in e+1 at the earliest, and one held by a power-down drain in d+2.
+* no domain command, WAY_DISABLE change or power-down drain holds the pipeline, unless the beat was
+  already held in the buffer when it started. A WAY_DISABLE change holds it from cycle E+2, where E is
+  the aclk edge of the write's later transfer (see `Register timing`_), until its flush is done in some
+  cycle f, whether the flush waits for a command or not.
+
+A beat held by a domain command enters in e+1 at the earliest, one held by a WAY_DISABLE change in f+2,
+and one held by a power-down drain in d+2. A beat accepted in E+1 is already held when the change starts,
+so with nothing else in flight it enters in E+3, ahead of the flush, and the flush then removes its line.
 So slots are at least four cycles apart, and a beat that meets an idle pipeline enters in b+2, or in
 b+5 if a lookup was accepted in b as well.
 
@@ -383,8 +387,9 @@
 hold in cycle x:
 
 * ``rst_n`` is high and the core is not in reset (see `Resets`_),
-* no domain command or WAY_DISABLE flush is running or starting, so it is low from c+1 to e-1 for a
-  command accepted in c that finishes in e (see `Domain commands`_),
+* no domain command is running or starting, so it is low from c+1 to e-1 for a command accepted in c
+  that finishes in e (see `Domain commands`_),
+* no WAY_DISABLE change is waiting for its flush or running it, so it is low from E+2 to f,
 * no power-down drain is running or starting, so it is low from r+1 to d (see `Power handshake`_),
 * no beat is held in the fill buffer at the end of x, and no beat has its slot k in cycle x-1, x or x+1,
   so it is low from the cycle after a beat's acceptance to its slot k+2,
@@ -398,8 +403,9 @@
 ``fl_ready`` is high in cycle x+1 when the core is not in reset and fewer than two beats are held at
 the end of x. A beat is held from its acceptance to the end of its slot k+2. Beats are accepted during
 domain commands and power-downs and wait in the buffer. ``dc_ready`` is low from the cycle after a
-command's handshake through its ``dc_done`` cycle and while a WAY_DISABLE flush runs, and otherwise
-high when the core is not in reset.
+command's handshake through its ``dc_done`` cycle, while a WAY_DISABLE flush runs and in the cycle
+in which a flush goes ahead of a command (see `Domain commands`_), and otherwise high when the core is
+not in reset.
 
 Domain commands
 ===============
@@ -418,8 +424,13 @@
 
 A write that changes WAY_DISABLE, whose later transfer is at aclk edge E (see `Register timing`_), starts a
 flush-all of its own. It starts in E+2, or in the ``dc_done`` cycle of a command that runs then, and runs
-as a flush-all accepted in that cycle, without ``dc_done``. A command whose handshake falls in that cycle
-goes first.
+as a flush-all accepted in that cycle, without ``dc_done``. A command whose handshake falls in E+2 goes
+first, unless a power-down drain starts in E+2, as it does when ``pm_sw_off_req`` rises in E+1 with the
+upper group on (see `Power handshake`_). Then ``dc_ready`` is low in E+2 and the flush goes first,
+because the drain waits for the flush and a command accepted after r waits for the drain. For example,
+with the change taking effect in E+1 and ``pm_sw_off_req`` rising in E+1, a command presented from E+2
+on is accepted after the flush, and it runs after the clear of ways 4-7. With the request in E+2 or
+later the command goes first, and it is ahead of the drain.
 
 Neither command touches the pseudo-LRU state or the counters.
 
@@ -599,7 +610,10 @@
 #. When they have finished, the block clears the valid bits of ways 4-7 and the occupancy of every
    domain in those ways in one cycle d, stops the upper clock, holds the domain's reset and raises
    ``pm_sw_off_ack`` in d+1. Cycle d is at least r+1. It comes later while a command runs or beats wait,
-   and with no command running and the fill buffer empty in cycle r it is at most r+16.
+   and with no command running and the fill buffer empty in cycle r it is at most r+16. The clear waits
+   for the command accepted up to r and for the flush of a WAY_DISABLE change whose write took effect up
+   to r, never for a later one. No command accepted after r runs ahead of that flush (see
+   `Domain commands`_), so the drain never waits for work that waits for the clear.
 #. Every lookup, beat and command accepted from r+1 on is executed after the clear and sees ways 4-7 off.
    They never hit, and fills use ways 0-3 only. The pseudo-LRU state keeps its bits.
 #. The SoC raises ``pm_iso_en``, waits at least two cycles and opens the switches.
