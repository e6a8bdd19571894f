ECO 1 (release 1.1): occupancy after a one-cycle isolation pulse
================================================================

Release 1.0 left one place where the block did not do what its specification says. When ``pm_iso_en``
is raised out of sequence for a single cycle and ``iso_q`` meets an upper-group beat in its slot k+2, the
clear of ways 4-7 wins over the beat's install, but the beat's occupancy move is registered in k+2 and
lands in k+3, after the clear. OCC of the beat's domain ends one too high. When the victim was a valid
line of another domain, the move also takes one line from the owner read through the closed clamps,
which is domain 0, and its upper count wraps to 511. Quotas are judged on OCC, so the domain keeps a
wrong quota until it is invalidated or the group powers down.

We mended it as after a release: a patch of the RTL and the test, applied to a copy of the sources in the
build folder, and an ECO on the released routed database. The sources, scripts and layout of 1.0 stay as
they were, and ``make`` still builds 1.0 in ``build/final``.

The failing test
----------------

"Larkana-UOC interface" left the outcome of that cycle free ("whether a beat in flight when isolation
rose installs in ways 4-7 first is free"), so the patch settles it first. In every cycle in which
``iso_q`` is high the valid bits and occupancy of ways 4-7 are cleared, and a beat meets the clear by its
slots: ``iso_q`` in k or k+1 restricts it to ways 0-3, in k+2 it cancels an install in ways 4-7 (FILLS is
counted and the pseudo-LRU touched, but no line stays valid and no occupancy moves), and in k+3 or later
the line is installed and then removed with its occupancy. The reference model follows the same rule,
with each beat's slot k worked out from the flow-control rules instead of a fixed delay after acceptance.

The test was written from that text in the testbench's own style, and runs inside ``test=iso``, because
the sign-off command takes at most 12 runs. Each case starts from a flush-all, accepts one beat in a
known cycle b and pulses ``pm_iso_en`` for one cycle at k-4 to k+4. There are three cases: a beat into an
invalid way 4, a beat that evicts domain 7's line in way 4, and that eviction with a lookup accepted
beside the beat, so that k = b+5 instead of b+2. After each pulse it reads STATUS, OCC of all 16
domains, FILLS and DROPS over AXI against the model, and probes the three lines.

On the RTL of 1.0 (``make eco1-bench-on-1.0``, the test patch alone) every run but ``test=iso`` passes,
and ``test=iso`` fails at the pulse in k+1 of each case, which is ``iso_q`` in k+2::

    CHECK FAIL cycle 2142: OCC[6] read 2 after beat into invalid way 4, pm_iso_en in k+1, expected 1
    CHECK FAIL cycle 3868: OCC[0] read 511 after beat evicting domain 7 in way 4, pm_iso_en in k+1, expected 0
    CHECK FAIL cycle 3916: OCC[8] read 2 after beat evicting domain 7 in way 4, pm_iso_en in k+1, expected 1
    CHECK FAIL cycle 5740: OCC[0] read 511 after beat evicting domain 7 in way 4, k = b+5, pm_iso_en in k+1, expected 0
    CHECK FAIL cycle 5788: OCC[8] read 2 after beat evicting domain 7 in way 4, k = b+5, pm_iso_en in k+1, expected 1
    BENCH FAIL

These are the simulator's lines. Under the sign-off command the run prints the first of them and then
stops where the RTL's own assertion ``occupancy_bounded`` fires on the take from a zero count. With the fix every run
passes (15 of 15 items, ``make eco1-bench``).

The fix
-------

The cause is the move, not the clear, so the fix drops the move of an install in ways 4-7 that meets
``iso_q`` (``eco/eco1_fix.patch``)::

    assign install_kept = fill_install & ~(iso & fill_victim[2]);
    ...
      add_q <= install_kept & (~victim_valid | moved);
      take_q <= install_kept & victim_valid & moved;

The power controller's own clear of ways 4-7 needs no such term, since it comes only after the pipeline
and the fill buffer have drained. No register is added, so scan and the clock tree are untouched.

The ECO on the routed database
------------------------------

``flow/eco1.tcl`` starts from the released ``6_final.odb`` and makes the netlist change by hand, since no
tool computes a functional patch. Each of ``u_alloc.add_q`` and ``u_alloc.take_q`` gets an OA21 gate in
front of its D pin, D = (~iso_q | ~fill_victim[2]) & D_old. Both complements are already in the layout:
the script follows buffers and inverters from each register's QN and takes the copy of the wanted
polarity nearest to the register (``net2172`` for ``~iso_q``, 17.4 um away, and the QN net ``_014609_``
of ``fill_victim[2]``, 16.5 um away). Each gate goes into the nearest run of fill cells wide enough for
it outside the VDD_SW fence, the fill cells under it are removed, and the rest of the run is filled
again. Only the touched nets lose their wires, and the router's incremental mode routes them in 7.5 s
with no violation.

.. list-table::
   :header-rows: 1
   :widths: 28 22 28 22

   * - cell
     - master
     - place (um), orientation
     - fill cells removed
   * - ``eco1_u_alloc_add_q_gate``
     - OA21x2_ASAP7_75t_R
     - (13.608, 111.51), FS
     - 2
   * - ``eco1_u_alloc_take_q_gate``
     - OA21x2_ASAP7_75t_R
     - (14.202, 111.24), N
     - 1

The new nets are ``eco1_u_alloc_add_q_d`` and ``eco1_u_alloc_take_q_d``. The first gate fills the two
cells it replaced exactly, and the gap left beside the second is closed by ``eco1_fill_404_230``
(DECAPx2) and ``eco1_fill_404_236`` (FILLERxp5). The picture ``runs/eco1_cells.png`` (``make eco1-picture``) shows M1 to M3 around the
two gates, which are outlined in red.

The whole stage, with the flow's final report and GDS merge, takes under two minutes on 8 threads. Its
DEF, GDS and netlist are in ``build/eco1/final``, and it restarts on the content of its script, the fix
patch and the released database.

Frozen check
------------

The ECO's sign-off configuration, ``signoff/larkana_uoc_eco1.toml``, takes the released DEF as the
frozen start and keeps pins, pin order, outline, placement and the clock tree. Its own goals bound the
frozen figures:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - value
     - goal
   * - cells_added
     - 2
     - at most 2, one gate a register
   * - cells_removed, cells_moved, cells_resized
     - 0, 0, 0
     - 0 removed, 0 moved
   * - nets_rerouted
     - 7
     - at most 7

The seven nets are the six touched ones (the two old D nets, the two new ones, ``net2172`` and
``_014609_``) and the scan input of ``u_alloc.add_q`` (``_015352_``), which the router took up beside the
register's D pin. The check counts no fill cell as removed.

Timing of the two registers
---------------------------

The gate costs the D path of ``u_alloc.add_q`` 66 ps at SS, which still leaves it far from the worst
path (sign-off slack files of the ECO against those of 1.0):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - endpoint, corner
     - 1.0
     - 1.1
     - change
   * - ``u_alloc.add_q`` D, setup at SS
     - +152.9 ps
     - +87.3 ps
     - -65.6 ps
   * - ``u_alloc.take_q`` D, setup at SS
     - +195.6 ps
     - +129.0 ps
     - -66.6 ps
   * - ``u_alloc.add_q`` D, hold at FF
     - +60.4 ps
     - +61.0 ps
     - +0.6 ps
   * - ``u_alloc.take_q`` D, hold at FF
     - +61.1 ps
     - +59.9 ps
     - -1.2 ps

Before and after
----------------

Figures of the release run, ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
``b711d87`` with an empty build folder, which signed off 1.0 and then 1.1 in one command (2 h 21 min,
exit 0).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.0
     - 1.1
     - change
   * - setup at SS (``func``, ``func_sw_off``)
     - +42.847 ps
     - +42.850 ps
     - +0.003 ps
   * - hold at FF (all modes)
     - +13.888 ps
     - +13.942 ps
     - +0.054 ps
   * - setup, ``scan_shift`` at SS
     - +3.963 ns
     - +3.963 ns
     - 0
   * - worst slew at SS, worst load
     - 292.8 ps, 7.15 fF
     - 292.8 ps, 7.15 fF
     - 0
   * - static drop VDD / VDD_SW / VSS
     - 1.00 / 1.02 / 1.35%
     - 1.00 / 1.02 / 1.35%
     - 0
   * - power at the workload
     - 108.2552 mW
     - 108.2555 mW
     - +0.3 uW
   * - cell area
     - 12,689.18 um2
     - 12,689.38 um2
     - +0.20 um2
   * - placed cells, nets
     - 81,417, 87,176
     - 81,419, 87,178
     - +2, +2
   * - wire length, vias
     - 1,076,668 um, 990,821
     - 1,076,708 um, 990,879
     - +40 um, +58
   * - clock latency, skew, port skew
     - 333.1, 32.6, 21.1 ps
     - 333.1, 32.6, 21.1 ps
     - 0
   * - synthesized cells (the netlist that equivalence compares)
     - 67,832
     - 68,238
     - +406

Setup and hold moved by hundredths of a picosecond, on the same worst paths as in 1.0 (setup from
``dc_valid`` into ``u_fill.entry_install[0]``, hold from ``fl_uops[263]`` into ``u_fill.entry_uops[775]``),
so the margins of 1.0 are kept. The last row is the synthesis of the patched RTL, which sign-off proves
equal both to the patched RTL and to the ECO's layout; it was not laid out, since the layout is that of
1.0 with two gates.

Sign-off
--------

::

    signoff run signoff/larkana_uoc_eco1.toml -j 8 --record
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 80 s
    PASS  placement    4 of 4 items passed, 90 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  design       14 of 14 items passed, 188 s
    PASS  frozen       5 of 5 items passed, 471 s
    PASS  grid         9 of 9 items passed, 477 s
    PASS  bench        15 of 15 items passed, 487 s
    PASS  equiv        6 of 6 items passed, 538 s
    PASS  coverage     3 of 3 items passed, 540 s
    PASS  macros       7 of 7 items passed, 555 s
    PASS  crossings    6 of 6 items passed, 639 s
    PASS  parasitics   3 of 3 items passed, 835 s
    PASS  electrical   19 of 19 items passed, 837 s
    PASS  corners      14 of 14 items passed, 846 s
    PASS  slack        54 of 54 items passed, 847 s
    PASS  lvs          7 of 7 items passed, 903 s
    PASS  rtl          6 of 6 items passed, 1408 s
    PASS  power        3 of 3 items passed, 1410 s
    PASS  gatesim      24 of 24 items passed, 1788 s
    PASS  ir           3 of 3 items passed, 1828 s
    PASS  routing      6 of 6 items passed, 1954 s
    PASS  exceptions   3 of 3 items passed, 3206 s
    PASS  constrained  26 of 26 items passed, 3208 s
    PASS  clocks       21 of 21 items passed, 3209 s
    PASS  sdc          29 of 29 items passed, 3212 s
    PASS  mutants      2 of 2 items passed, 3252 s
    PASS  drc          3 of 3 items passed, 3252 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS larkana_uoc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The same command first signed off 1.0 again on its unchanged layout: SIGNOFF PASS, 29 checks passed,
with frozen, antenna, levels, faults and record not applicable. Equivalence (6 of 6 items) proves the
ECO's final netlist equal to the patched RTL's synthesis, and the ``rtl`` check that synthesis equal to
the patched RTL. Mutants caught 29 of 30 and 20 of 20 on the patched copy; the survivor is the one of
1.0, a stuck clamp enable on bit 0 of the clamp bus, which the RTL ties low. Coverage is 100% of lines
and branches, and the gate-level runs pass on the synthesized and the final netlist (24 of 24).

The project's checks then passed on the ECO's layout, each with its run on a bad input failing as it
must: scan shift through all 18 chains (2,314 cycles; no flop was added, so no chain changed), four-state
reset on the patched RTL and on the ECO's netlist, power-down on the ECO's final netlist, clamps in the
netlist and the DEF (530 of 530), the UPF against the layout (4 of 4 items), targets, and the routed
gates, read from the ECO's own routing metrics (0 router violations, 0 antenna nets) and final report.
The floorplan check was not repeated for 1.1, because the placement is frozen and the frozen check
compares it. The hand-off views of 1.1 and their manifest were built from the ECO's database, and
check-views passed (35 of 35) with its two bad views failing.

Two builds of each release, the kept build folder and the release run's fresh clone, gave the same
sha256 for every view of their manifests, the GDS included (``runs/handoff_manifest.tsv``,
``runs/handoff_manifest_1.1.tsv``), and the same final DEF, GDS and netlist. The manifests' commit column
reads ``b711d87`` for 1.0 and ``b711d87-dirty`` for 1.1, because the run had written the ECO's figures
to ``runs/signoff.csv`` by then.

DRC on further windows
----------------------

The deck checks a fifth of the die's 704 windows in a run, drawn by the run's seed and weighted toward
the windows with more wires. On the 1.1 layout we ran ``signoff run signoff/larkana_uoc_eco1.toml --only
drc --seed N -j 4 --out build/eco1/drc/seedN`` for seeds 1 and 2 side by side, for 52 minutes of wall
time (about 4 GB each), beside the default draw of the release run. ``runs/drc_windows.py`` places each
run's clips on the window grid (``runs/drc_windows_1.1.csv``):

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - run
     - windows
     - new
     - union
     - result
   * - release run (default seed)
     - 141
     - 141
     - 141 (20.0%)
     - PASS, 0 violations, 152,253 stock markers
   * - seed 1
     - 141
     - 75
     - 216 (30.7%)
     - PASS, 0 violations, 159,164 stock markers
   * - seed 2
     - 141
     - 47
     - 263 (37.4%)
     - PASS, 0 violations, 153,112 stock markers

So 263 of the 704 windows (37.4%) have been checked with no violation. The weighting draws the dense
windows again and again, so each further seed adds fewer new ones, and the sparse windows at the die's
edges and over the macros are the least checked. The stock markers lie in the 13 rules that stock blocks
also break, which the command does not judge. The release run of 1.0 drew the same 141 windows as that
of 1.1.

Not run or weak
---------------

- The model finds a beat's slot k from the acceptance order of lookups and beats, but not from queue
  space or from the holds of commands and drains. Such a beat executes early in the model, which matters
  only if an isolation pulse meets it, and no test does that.
- The test uses way 4 only, does not observe the pseudo-LRU touch of a cancelled install directly, and
  starts every case from a flush-all, so a wrong OCC is never carried into a quota decision.
- The settled text does not say whether the restriction to ways 0-3 in slots k and k+1 also applies to
  the duplicate compare. The model assumes it does. In the RTL the compare in k+1 uses the ways enabled
  in slot k, and the tag words of ways 4-7 come through the clamps, which close with ``iso_q``. No test
  makes a pulse meet a duplicate held in ways 4-7, so their agreement there is not shown.
- Mutants and coverage of the patched copy run only in the whole sign-off run, not in CI.
- DRC has checked 263 of the die's 704 windows (37.4%), and LVS traces metal without extracting
  devices; the rest of the die and the devices are not checked.

Corner bench (after the release)
--------------------------------

The second and third points above were taken up after the release by a bench of our own,
``tests/cases/eco1_corners_tb.sv``. It drives the RTL of 1.1 and the reference model together, cycle by
cycle, as the locked bench does, compares every response, micro-op and register read, and after each
case compares the valid and pseudo-LRU rows through the hierarchy. Its 370 cases are a pulse at k-4 to
k+4 of a beat into each of ways 4-7 (an invalid way, an eviction, and an eviction with k = b+5), the
occupancy after each carried into later quota decisions without a flush-all, a pulse meeting a duplicate
held in ways 4-7, a domain at quota only through a line in ways 4-7, and the pseudo-LRU touch of an
install cancelled in k+2. That touch cannot show in a later victim choice, since every install that
makes an upper way valid again rewrites the bits it wrote, so the bench reads the LRU row directly.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - cases passed
     - cases failed
     - time
   * - 1.1, simulator
     - 354
     - 16
     - under 4 s for 168,470 cycles
   * - 1.1, Verilator
     - 354
     - 16
     - 2 s, after a 2-minute build
   * - 1.0 (test patch only), simulator
     - 326
     - 44
     - under 4 s
   * - 1.0, Verilator, error limit 1,000
     - 326
     - 44
     - 2 s

On 1.0 the 28 further failures are every pulse at k+1 with its quota case, and the occupancy after the
cancelled installs (OCC[0] reads 511 through the closed clamps), as the locked test found. Duplicates in
ways 4-7 agree with the model at every offset, because the compare-valid bits are masked in k and the
clamps close the upper match in k+1.

The 16 failures on 1.1 are one disagreement, in the dup case whose held line is the domain's only one
(QUOTA 1) and the at-quota case, with the pulse in k-1 or k, for each of ways 4-7::

    FAIL atquota: domain at QUOTA 1 through its line in way 4, beat into an empty set, pm_iso_en in k-1:
      13 checks failed (beat in cycle 143588, slot k 143590, pm_iso_en in 143589, so iso_q in 143590),
      first at cycle 143677: RTL: OCC[11] read 0 (0x00000000), the model gives 1

``u_alloc.at_quota_q`` is registered from the occupancy of the cycle before, so in slot k+1 it still
holds the count from before the clear that ``iso_q`` makes in k or k+1. The block drops the beat (DROPS
+1), where the model clears first and installs it in way 0. The interface text restricts the usable mask
in k and k+1 but does not say which occupancy the quota test reads, so this is listed as review row EC-2
and in ``signoff/pending``, not mended: ``make eco1-corners`` passes only while the failing cases are
exactly those of ``tests/cases/eco1_corners_misses.txt``, and ``make eco1-corners-on-1.0`` only while
1.0 fails further cases. Both run in CI. Still not run: a beat whose slot is pushed by queue space or by
command holds, isolation with ``test_mode`` high, and these cases on a gate-level netlist.
