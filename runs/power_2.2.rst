Release 2.2: power recovery
===========================

Release 2.2 is release 2.1 with its logic power cut by clock gates designed into the RTL, rebuilt from
RTL through the whole flow at the 1.2 GHz grade. This record starts with where 2.1's power goes, so that
every later figure has its before.

Power of 2.1 on the workload
----------------------------

The figures below come from sign-off's own power run of the 2.1 release run (commit ``c7548b4``): the
locked workload at 833 ps on 2.1's final netlist with its extracted parasitics at TT. ``make power-units``
(``flow/report_power_units.py``) sorts sign-off's per-instance table by group and by unit, and it agrees
with sign-off's group figures to within 0.005 mW. The macros carry the configuration's 1.3 mW each on top
of their Liberty power.

.. list-table:: 2.1 by group
   :header-rows: 1

   * - group
     - cells
     - mW
   * - clock network (tree buffers and the two clock gates)
     - 659
     - 12.04
   * - registers
     - 17,719
     - 26.85
   * - combinational
     - 78,311
     - 3.83
   * - macros
     - 18
     - 83.90
   * - total
     -
     - 126.61
   * - logic (total less macros)
     -
     - 42.72

.. list-table:: 2.1 by unit (mW)
   :header-rows: 1

   * - unit
     - total
     - clock
     - registers
     - comb.
     - flops
     - free-running
   * - ``u_queue``
     - 24.69
     - 6.55
     - 17.22
     - 0.93
     - 11,360
     - 100%
   * - ``u_lookup``
     - 4.06
     - 1.04
     - 2.75
     - 0.27
     - 1,728
     - 100%
   * - ``u_regs``
     - 3.05
     - 0.88
     - 2.16
     - 0.01
     - 1,470
     - 95% (74 behind the AXI phase gate)
   * - ``u_fill``
     - 2.44
     - 0.64
     - 1.77
     - 0.03
     - 1,187
     - 100%
   * - ``u_wg_lo`` (less its macros' 41.99)
     - 2.11
     - 0.67
     - 1.19
     - 0.25
     - 786
     - 100%
   * - ``u_wg_hi`` (less its macros' 41.91)
     - 2.18
     - 0.85
     - 1.18
     - 0.15
     - 793
     - 0% (786 behind the upper group's gate)
   * - ``u_alloc``
     - 0.77
     - 0.22
     - 0.53
     - 0.02
     - 346
     - 100%
   * - clock tree above the leaves
     - 1.20
     - 1.20
     -
     -
     -
     -
   * - top (port and repair buffers)
     - 2.17
     -
     - 0.01
     - 2.16
     - 24
     -

``u_inval``, ``u_power`` and ``u_clamp`` take 0.04 mW together. The register figure is close to 1.5 uW a
flop in every unit, whether its data moves or not (``u_queue`` 1.52, ``u_lookup`` 1.59, ``u_alloc`` 1.53,
the staging of ``u_wg_lo`` 1.51), so it is almost all the clock pin's internal energy, about 1.25 fJ a
cycle. Cells that synthesis left at the top are given to a unit by their connections (1.28 mW), and the
report's own test of that rule put 83% of the cells that keep a unit's name back in their unit, so the
combinational column of a unit is the least certain figure here.

The plan's estimate against the measurement
-------------------------------------------

The plan put the queue's clocks at about 12 mW and the net gain of gating them at about 10 mW. The
measurement gives more: the 10,240 entry flops take 15.5 mW of register power (1.52 uW each) and about
5.9 mW of ``u_queue``'s 6.55 mW of leaf buffers, so the entries' clocks cost about 21 mW, some 9 mW above
the estimate. Behind gates the entries take the clock only when written, at most 8 of 160 a cycle on the
workload, which leaves the 160 gates' own clock pins, the tree up to them and the D-pin energy of the
unwritten rows (the plan's 1 to 3 mW). The staging flops of the two way groups, 1,536 in all, take
2.37 mW of register power, close to the plan's 2 mW. The difference changes the plan's margin, not its
design: the gates stay as planned, and the target of 32.0 mW is expected with several mW to spare
rather than 2. Hold repair is the cost to watch, since 2.1 already carries 18,608 repair buffers
(2.03 mW), most of them hold buffers.

Skew budget by crossing class
-----------------------------

Paths cross a gate boundary in every cycle, so before routing each class got a budget from 2.1's own
margins on sign-off's parasitics (``make lp-crossings`` on 2.1's final layout, the router's timer at one
corner at a time). A class's budget is what it may lose to skew and still stand beside 2.1's worst figure
of its kind (+11.7 ps hold at FF, +40.7 ps setup at SS).

.. list-table:: Margins of 2.1 and the budget of 2.2 (ps)
   :header-rows: 1

   * - class
     - check
     - 2.1 margin
     - budget: skew that 2.2 may add
   * - ``edge_uops`` (ungated) into the entries
     - hold at FF
     - +17.4
     - 5.7 (gated entries at most that much later than ``edge_uops``)
   * - entries into ``rn_uop`` through the read rotation
     - setup at SS
     - +254.5
     - 200 (entries may launch that much later)
   * - write staging into the macros
     - hold at FF
     - +15.5
     - 3.8 (macro clock at most that much later than the staging)
   * - compare to enable (tag macro to data-macro enable)
     - setup at SS
     - +53.6
     - 12.9 (data macros at most that much earlier than the tag macro)

The first clock-tree run (gates sized by their register count, the macros hung beside the nearest
register leaf) built 1,723 tree buffers against 2.0's 612 and left the data macros late (up to 469 ps
at SS, where the write staging averaged 392 ps), because the free-running tree behind the upper group's
gate now reaches only 18 registers. On the tree's estimated wires ``edge_uops`` into the entries held at
-0.4 ps at FF and compare to enable kept +22.1 ps at SS (``make lp-crossings`` on the tree stage, whose
entry and staging groups then also counted the gates' own clock pins). The second run counts a net into
a clock gate as a leaf when a macro's clock is hung, which puts the macros beside the staging gates; it
was released first, on the design commit ``d84bcc9``, with clock skew 70.9 ps and port skew 53.2 ps at
sign-off, and its region's staging came up to 52 ps after the latest ``edge_uops`` flop.

That run never landed (its CI ran out of disk space), and the cause of the late staging was then looked
for on its tree-stage database. The tree builder's own figures were balanced (latency 354.6 to 381.2 ps,
the same in every run here); the lateness came from the steps after it. A rerun of the tree step
outside the flow on the released placement (diagnostic scripts, not kept in the repository, the timer at
SS on wires estimated from the placement) gave the region's data and tag staging a mean arrival of 381.9
and 396.1 ps straight after the tree, 392.9 and 408.6 ps once the domain's tree buffers had moved into
the fence, and 412.3 and 418.3 ps once the macros were hung as in ``d84bcc9``: four macros of the region
hung with their wires on the top net of its tree, and the other four on a leaf behind the region's own
free-running registers (420 ps). The free-running registers averaged 380 ps.

The third run, released, keeps the tree and changes the step after it (``CTS_GATE_REHANG``,
``flow/cts_finish.tcl``): once the region's buffers stand in the fence, a gate whose registers are later
than its clock's free-running registers by more than half a tree level takes its clock one level up (7
gates: the region's four tag staging gates and two of its data staging gates, one data staging gate of
the lower group), and a macro behind the upper group's gate hangs on a gated leaf, with its buffer at the
leaf's driver. By ``make lp-crossings`` on the tree stage (estimated wires, SS), the two runs compare so:

.. list-table:: Clock arrival at SS after the tree stage, earliest, mean and latest (ps)
   :header-rows: 1

   * - registers
     - second run (``d84bcc9``)
     - third run (``5ff2273``)
   * - ``edge_uops``
     - 374.8, 379.8, 388.6
     - 374.8, 380.2, 389.1
   * - write staging
     - 375.6, 402.4, 431.3
     - 365.3, 389.2, 409.6
   * - data macros
     - 312.8, 365.9, 423.5
     - 336.1, 374.7, 393.3

On sign-off's parasitics of the final layout of the third run:

.. list-table:: Crossing classes, 2.1 and 2.2 (router's timer on sign-off's parasitics, ps)
   :header-rows: 1

   * - class
     - check
     - 2.1
     - 2.2 (``d84bcc9``)
     - 2.2
   * - ``edge_uops`` into the entries
     - hold FF
     - +17.4
     - +14.9
     - +19.3
   * - entries into ``rn_uop``
     - setup SS
     - +254.5
     - +208.2
     - +211.4
   * - write staging into the macros
     - hold FF
     - +15.5
     - +9.1
     - +9.0
   * - compare to enable
     - setup SS
     - +53.6
     - +54.6
     - +50.2

.. list-table:: Clock arrival at SS on sign-off's parasitics, earliest, mean and latest (ps)
   :header-rows: 1

   * - registers
     - 2.1
     - 2.2 (``d84bcc9``)
     - 2.2
   * - ``edge_uops``
     - 305.8, 312.3, 328.2
     - 366.7, 374.9, 388.1
     - 376.5, 383.5, 393.9
   * - queue entries
     - 304.9, 311.4, 317.1
     - 367.8, 385.2, 399.7
     - 377.8, 394.5, 408.9
   * - ``rn_uop``
     - 308.4, 309.9, 312.3
     - 373.5, 376.8, 379.6
     - 381.7, 383.8, 386.5
   * - write staging
     - 310.8, 321.8, 334.4
     - 374.7, 401.8, 440.6
     - 362.1, 390.5, 411.4
   * - data macros
     - 311.7, 328.1, 337.8
     - 320.2, 368.7, 418.8
     - 340.1, 372.6, 397.9

Every class keeps a positive margin, and hold repair covers what the budget did not: ``edge_uops`` into
the entries gained 1.9 ps on 2.1, the staging into the macros lost 6.5 ps where 3.8 were budgeted, and
compare to enable lost 3.4 ps of its 12.9. The gated branches still reach their flops later than an
ungated leaf on the mean (the entries by 11 ps, the staging by 7 ps), and the two data staging gates of
the region that moved up now come earliest (362 ps): the move is one whole tree level, about 34 to 41 ps
there. The latest staging flop now comes 17.5 ps after the latest ``edge_uops`` flop (``d84bcc9``: 52.5
ps). That is what sign-off's clock skew and port skew measure below.

Function
--------

The locked bench passes on 2.2's sources at 833 ps (15 of 15 runs, 8.000 micro-ops a cycle, latency 7
cycles checked exactly), and so does the ECO 1 corner bench, 370 of 370 cases with no listed miss
(``make lp-corners``). The unit benches (``make lp-units``) write every one of the 160 entries, hold the
queue full with credits withheld for 400 cycles, flush with writes in flight, reset with every gate
closed, wrap head and tail six times, fill every way, fill after a stop and restore of the group's clock,
and write each byte strobe alone into every domain's allow mask and quota, while they check in every
cycle that each gate's enable is high exactly when its register loads. Their fault runs (an entry on
another row's enable, staging stuck closed and stuck open, a quota gate on an inverted strobe) each fail.

2.2's RTL was compared with 2.1's in three ways (``make lp-seq-equiv``, ``make lp-cosim``; the keys of
each and what they let off are in ``tests/cases/seq_equiv/README.rst``):

.. list-table::
   :header-rows: 1

   * - comparison
     - result
   * - the checker: 2.1's RTL against 2.2's synthesized netlist, each library clock gate taken as the
       enable of its registers, the macros compared at their pins with their write data masked by
       their write enables, ``scan_en`` held at 0, from four cycles of reset
     - equivalent, 5,348 of 5,348 compare points, 76 s
   * - Yosys and ABC on the two RTLs: gated flops made enable flops, each macro's controls compared in
       every cycle and its write data when it writes, its read data shared; ``scorr`` then ``pdr``
     - property proved (35,313 latches merged to 4,646, PDR in 68.5 s)
   * - co-simulation of both RTLs on random legal traffic, every output in every cycle, ``rn_uop``
       included while its valid bits are low
     - 8 seeds of 2,000,000 cycles, no difference
   * - fault runs: a queue entry on the wrong row's enable, a staging gate stuck closed
     - each found by all three

Sign-off's equivalence of the final netlist with 2.2's RTL and its gate-level run of the workload on
the synthesized and final netlists pass (24 of 24 runs).

Results
-------

.. image:: power_2.2.png
   :alt: The routed layout of 2.2 with its clock gates in red and its spares in yellow

The queue's 160 gates stand together in the middle of the queue (right), since each entry's 64 flops
span the width of its bank; the staging gates stand in the macros' channels and the AXI register gates
beside the register unit (left).

The figures of 2.2 come from the release run of the design commit ``5ff2273`` (section "Release run"
below), the tables by unit from ``make power-units`` on that run's sign-off power run, and the column
``d84bcc9`` from the release run of the second tree run, which never landed.

.. list-table:: Power on the workload at 833 ps (sign-off, mW)
   :header-rows: 1

   * - group
     - 2.1
     - 2.2
   * - clock network
     - 12.04
     - 6.22
   * - registers
     - 26.85
     - 10.19
   * - combinational
     - 3.83
     - 2.78
   * - macros
     - 83.90
     - 83.91
   * - total
     - 126.61
     - 103.09
   * - logic (``logic_power_mw``, at most 32.0)
     - 42.72
     - 19.18

.. list-table:: Power by unit, less the macros (mW)
   :header-rows: 1

   * - unit
     - 2.1
     - 2.2
     - flops behind a gate in 2.2
   * - ``u_queue``
     - 24.69
     - 5.42
     - 10,240 of 11,360
   * - ``u_lookup``
     - 4.06
     - 4.05
     - 0 of 1,727
   * - ``u_regs``
     - 3.05
     - 2.44
     - 370 of 1,470 (74 behind the AXI phase gate)
   * - ``u_fill``
     - 2.44
     - 2.48
     - 0 of 1,187
   * - ``u_wg_lo``
     - 2.11
     - 0.40
     - 768 of 786
   * - ``u_wg_hi``
     - 2.18
     - 0.56
     - 768 of 786 behind a staging gate, all behind the upper group's gate
   * - ``u_alloc``, ``u_inval``, ``u_power``
     - 0.81
     - 0.82
     - 0
   * - clock tree above the leaves
     - 1.20
     - 1.64
     -
   * - top (port and repair buffers)
     - 2.17
     - 1.35
     -

The logic takes 19.18 mW, 55% less than 2.1 and 12.8 mW under the goal (``d84bcc9``: 19.17 mW). The
queue alone gave 19.3 mW; the entries now take the clock only when written, and the 160 gates, the tree up
to them and the D pins of the unwritten rows cost what is left of ``u_queue``'s 5.42 mW. 12,164 of the 17,721 flops (68.6%) are
behind a gate, 12,072 of them behind the new ones. The clock tree above the leaves costs 0.44 mW more,
since it now reaches 219 gates spread over the die.

.. list-table:: Cells, area and clock tree
   :header-rows: 1

   * - figure
     - 2.1
     - 2.2 (``d84bcc9``)
     - 2.2
   * - synthesized cells
     - 69,579
     - 49,206
     - 49,206
   * - placed cells (sign-off)
     - 96,689
     - 79,349
     - 81,068
   * - standard-cell area
     - 13,891.9 um2
     - 12,591.5 um2
     - 12,718.3 um2
   * - utilization: floorplan, placed, final
     - 62.4%, 63.2%, 65.91%
     - 59.7%, 60.3%, 63.88%
     - 59.7%, 60.3%, 64.08%
   * - clock gates (RTL)
     - 2
     - 219: 10 ICGx1, 133 ICGx2, 29 ICGx4, 47 ICGx5, all LVT
     - the same
   * - clock tree buffers
     - 612
     - 1,723
     - 1,723, and 7 gates moved one level up
   * - hold buffers at the tree and the routed repair
     - 16,997 and 1,508 (2.0)
     - 13,094 and 8,334
     - 13,037 and 10,082
   * - clock latency at SS (mean)
     - 311.9 ps
     - 359.3 ps
     - 365.5 ps
   * - clock skew, port skew (sign-off)
     - 27.2 ps, 19.6 ps
     - 70.9 ps, 53.2 ps (39.2 ps in ``func``)
     - 45.5 ps, 25.7 ps (10.8 ps in ``func``)
   * - setup at SS, hold at FF
     - +40.7 ps, +11.7 ps
     - +43.6 ps, +7.2 ps
     - +40.1 ps, +7.8 ps
   * - scan_shift setup
     - +4.71 ns
     - +3.87 ns
     - +3.88 ns
   * - static drop VDD, VDD_SW, VSS
     - 1.37%, 0.91%, 1.58%
     - 0.98%, 1.13%, 1.46%
     - 0.98%, 1.40%, 2.06%

Sign-off's clock skew is the spread of the register clock arrivals at SS: both ends now lie in the
region's data staging, the earliest behind the two gates that moved up (339.7 ps) and the latest behind
``g_data_stage[7]`` (385.2 ps). Port skew in ``func`` (10.8 ps) is now under 2.1's; the figure of 25.7 ps
is that of ``scan_shift``, where every register is a port register and the earliest one sets it. Hold at
FF is 0.6 ps better than in ``d84bcc9`` and still 3.9 ps under 2.1's. The routed repair added 1,748 hold
buffers more than in ``d84bcc9``, on the scan hops and staging paths whose clocks the moves brought
apart. The drop on VSS rose from 1.46% to 2.06% (limit 2.4%) and on VDD_SW from 1.13% to 1.40%, both at
``clkbuf_leaf_0__16315_`` (184.0, 97.7 um), where the clock buffers of four of the region's macros
(``u_data_w0_h1`` to ``u_data_w3_h1``) now stand beside the leaf's driver.

Power sizing after the routed repair resized 3,229 cells (2,987 down, 89 up, 153 to another Vt) on
paths with more than 40 ps of setup slack and bought about 0.03 mW (``make lp-sizing-power`` in the
release run's build: the timer's power at TT with sign-off's activity, 80.082 mW before and 80.049 mW
after, macros by Liberty alone; ``d84bcc9``: 2,971 cells and 0.04 mW). The
40 ps margin cost nothing in the worst setup, which comes from other paths, and the sizing bought little
because 2.2's combinational power is 2.8 mW.

Spares
------

The spare stage built 68 clusters (16 in PD_SW), 29 of them with a scan flop and a clock gate (20 on VDD,
9 on VDD_SW), six spare clamps and 5 spare clock buffers, which hang on the free-running tree where no
free-running leaf was within reach (four of them in the region, whose free-running tree reaches only 18
registers). They take 1,095 cells and 113.666 um2, 0.894% of the standard-cell area and under 2.1's
124.615 um2, and leak 1.37 uW at TT and 13.27 uW at SS. Every cell has each gate kind of its domain
within 25.8 um, a spare flop and a clock gate within 52.8 um, and every spare flop and clock gate lies
within 51.3 um (34.9 um in the region) of a free-running leaf of its own domain. The check's new fault
run hangs a spare flop on a gated leaf, and the check names it.

The metal-only dry run (``make lp-metal``) clocked ``spare_c01_flop`` in the queue's area from
``clknet_leaf_114_clk`` (3.9 um away) and ``u_wg_hi/spare_c55_flop`` from a free-running leaf behind
the upper group's gate (4.4 um), took their D from register outputs that toggle on the workload, put
their QN on the cluster's spare inverter and stitched them into chains 14 and 16: 12 nets routed again,
0 cells changed. Sign-off's frozen check (``base_layers``), equivalence with 2.2's netlist and LVS passed, and so
did the project's scan, UPF and clamp checks. The locked workload at gate level on the edited netlist
shows each flop's QN following its D in all 2,005 cycles checked, with 444 and 32 D toggles, and the
same check on a gated queue entry fails.

Release run
-----------

``make release-2.2 SIGNOFF_ARGS=--record`` on a fresh clone of ``5ff2273`` with an empty build folder
took 109 minutes and exited 0. It rebuilt 1.0, 1.1, 2.0 and 2.1, whose views repeated every hash of
their manifests (17 of 17 each), ran the ECO 1 corner bench on 2.2's RTL (370 of 370, no miss), the
queue and way-group unit benches, the project's checks on 2.2's layout with their fault runs, its views
(``runs/handoff_manifest_2.2.tsv``), its leakage (151.9 uW at TT and 1,438.5 uW at SS; 686 SLVT cells,
0.8%, add 8.3 and 46.6 uW) and its sign-off::

    PASS  frozen       3 of 3 items passed      (pins, pin_order, outline: 0 changes against 2.1)
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        54 of 54 items passed
    PASS  power        3 of 3 items passed      (103.1 mW on test=workload, corner TT)
    PASS  ir           3 of 3 items passed      (VDD 0.98%, VDD_SW 1.40%, VSS 2.06%)
    PASS  clocks       21 of 21 items passed
    PASS  lvs          7 of 7 items passed      (0 of 85844 nets open, 0 shorts)
    PASS  drc          3 of 3 items passed      (141 of 704 windows)
    PASS  mutants      2 of 2 items passed      (28 of 30, 20 of 20)
    PASS  goals        8 of 8 items passed      (logic_power_mw 19.184, at most 32; macro_power_mw 83.905)
    figures: power_mw=103.09 period_ns=0.833 setup_slack_ns=0.040076 hold_slack_ns=0.007838 logic_power_mw=19.184
    SIGNOFF PASS larkana_uoc_1g2_lp: 30 passed; not applicable: antenna, levels, faults, record

The release run of ``d84bcc9`` (132 minutes, exit 0) had passed the same way with the second tree run's
figures (setup +43.6 ps, hold +7.2 ps, clock skew 70.9 ps, port skew 53.2 ps, logic 19.175 mW, drop
0.98%, 1.13% and 1.46%, 0 of 84,125 nets open); its record is replaced by this one.

Its GDS (sha256 ``9a1f9d12...``) is the one the working build made, on which four further DRC draws
(``--only drc --seed 1`` to ``--seed 4``, two at a time at ``-j 3``, 57 to 60 minutes each) passed;
with the release run's own draw they checked 304 of the 704 windows (``runs/drc_windows_2.2.csv``):

.. list-table::
   :header-rows: 1

   * - run
     - windows checked
     - new to the union
     - union
   * - release run
     - 141
     - 141
     - 141 (20.0%)
   * - seed 1
     - 141
     - 70
     - 211 (30.0%)
   * - seed 2
     - 141
     - 43
     - 254 (36.1%)
   * - seed 3
     - 141
     - 25
     - 279 (39.6%)
   * - seed 4
     - 141
     - 25
     - 304 (43.2%)

A dry run of ``.ci/run`` on a fresh clone of ``41ef0b6`` (CI with 2.2's layout and every release's RTL
steps) passed 30 steps with 0 failed in 36 minutes, beside the release run's sign-off and two DRC draws,
and one on ``e500929`` passed the same 30 steps in 22 minutes on an otherwise idle machine. The CI run of
the first submission failed after 416 s when the file system filled during the extraction of 2.2's
layout; ``.ci/run`` now checks for 12 GB free first. Dry runs on ``e6485c1`` (that check, beside
layout trials) and on ``d76d404`` (the records of ``5ff2273``, on an otherwise idle machine) passed 30
of 30 in 25 minutes each; the build folder of a dry run reached 6.8 GB.

What failed or went unchecked
-----------------------------

- Clock skew (45.5 ps) and port skew (25.7 ps, in ``scan_shift``; 10.8 ps in ``func``) are still above
  2.1's 27.2 ps and 19.6 ps, though far below the 70.9 ps and 53.2 ps of ``d84bcc9``. Sign-off's own
  limits pass. Both ends of the spread are the region's data staging: moving a gate's clock pin one tree
  level is a step of 34 to 41 ps there, so the two gates that moved came out early and the others stayed
  late. A finer step (a tap between levels, or gates grouped by place rather than by word) was not tried.
  Hold at FF (+7.8 ps) is 3.9 ps under 2.1's; its worst path is a scan hop between two staging words of
  the lower way group.
- The causes of the second tree run's late staging were found by a rerun of the tree step outside the
  flow with diagnostic scripts that are not kept; the tree-stage figures of both runs in the table above
  come from ``make lp-crossings``, which is kept.
- Hold repair added 10,082 buffers after routing (``d84bcc9``: 8,334; 2.0: 1,508), mostly on scan hops
  into gated flops and on the staging into the macros. They toggle only with the flops they follow and
  are counted in the power.
- The static drop on VSS rose to 2.06% of the 2.4% limit (``d84bcc9``: 1.46%), at the leaf driver in the
  region beside which four macro clock buffers now stand.
- The sign-off mutants on 2.2 catch 28 of 30: the clamp-bit-0 survivor of every release, and a new one in
  the gate enable of a domain's quota (a quota write with the low byte's strobe alone), which the locked
  bench never makes. The register unit's own bench now makes it and kills the mutant (``make lp-units``
  and its fault run).
- The dry run was not timed by sign-off's timing group; its hops into chains 14 and 16 were timed only by
  the router's timer (hold +16.0 and +20.7 ps).
- DRC has checked 304 of the die's 704 windows of 2.2's GDS, and LVS traces metal without extracting
  devices; the rest of the die and the devices are not checked.
- The tables by unit give a unit the cells that synthesis left at the top by their connections, which
  the report's own test put back in the right unit for 83% of the cells that keep a unit's name.
