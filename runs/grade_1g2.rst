The 1.2 GHz grade (release 2.0)
===============================

Release 2.0 is the block of release 1.1 closed at a core clock of 833 ps (1.2 GHz at SS, 0.63 V, 100 C),
with ``aclk`` at 1.666 ns, in the outline and pins of 1.1. The RTL is that of 1.1 and is not changed. What
changed is the cells, the constraints and two floorplan settings, all in files of the grade's own
(``flow/grade_1g2.mk``, ``flow/config_1g2.mk``, ``constraints/*_1g2.sdc``,
``signoff/larkana_uoc_1g2.toml``), so 1.0 and 1.1 still build as released.

Where 1.1 stands at 833 ps
--------------------------

We first timed the routed layout of 1.1 (``build/eco1/final``) at the grade's constraints, once with the
sign-off command (``signoff run signoff/larkana_uoc_1g2.toml --only timing`` with that layout named
through ``-D``) and once with the router's timer, which also sorts every failing endpoint by the class of
its worst path (``make -f flow/flow.mk FLOW_VARIANT=eco1 classes-report FLOW_MODE=func_1g2``)::

    fail setup/func/SS: -0.049069 ns (at least 0), u_regs.fills[0][0]$_DFFE_PP_/QN to
         u_regs.fills[0][31]$_DFFE_PP_/D; 129 of 40132 endpoints miss, by 2.512 ns in all

Sign-off's extraction gives 10 ps more than the router's, and hold passes as in 1.1 (+13.9 ps at FF).
The classes, in ``func`` at SS by the router's timer:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - class
     - endpoints
     - worst (ps)
     - worst path
   * - inside the register unit (the 32-bit hit, fill and drop counters on ``clk``)
     - 139
     - -58.9
     - ``u_regs.fills[0][0]`` to ``u_regs.fills[0][31]``
   * - other macro paths (upper tag macro to the allocator's occupancy move)
     - 3
     - -43.7
     - ``u_wg_hi/u_tag`` read data to ``u_alloc.add_q``
   * - inside the op queue (credit and occupancy counts)
     - 93
     - -28.3
     - ``u_queue.stored_count[6]`` to ``u_queue.credits[5]``
   * - west inputs
     - 9
     - -26.7
     - ``dc_valid`` to ``u_fill.entry_install[0]``
   * - AXI (on ``aclk``)
     - 2
     - -26.2
     - ``u_regs.read_word[0]`` to ``u_regs.read_sample[3]``
   * - reg-to-reg between units (way select to the line register)
     - 9
     - -17.3
     - ``u_wg_lo/line_way_h1_q[3]`` to ``u_lookup.line_q[331]``
   * - inside the lookup pipeline
     - 2
     - -6.6
     - ``u_lookup.s1_set[3]`` to ``u_lookup.s2_lru_row[2]``
   * - compare to enable
     - 2
     - -4.7
     - ``u_wg_lo/u_tag`` read data to the enable of ``u_wg_lo/u_data_w1_h1``
   * - macro read to the queue, queue to the east outputs
     - 0
     -
     -
   * - total
     - 259
     - -58.9
     -

``func_sw_off`` gives the same but for the upper tag macro's paths, which end at the clamps there. No
class is set by one long path: the misses are spread over every unit, and the worst are plain counters
and compares whose depth synthesis set for 952 ps with RVT cells. So the first lever is the cells. The
RTL needs no change unless a placed report shows logic that synthesis cannot bring in, and none did.

Changes and what they gained
----------------------------

Each row is a layout run of the grade at full size. Setup (SS) and hold (FF) are the flow's final report
over all modes at once, with the sign-off figures in brackets where a whole sign-off run was made on that
layout. Overflow counts the global-route edges over the derated capacity, none of them over the real one.

.. list-table::
   :header-rows: 1
   :widths: 14 34 11 11 8 10 6 6

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - overflow (edges)
     - final cells
     - SLVT
     - power (mW)
   * - 1.1 at 833 ps
     - the layout of 1.1 timed at the grade's constraints (router's timer; sign-off in brackets)
     - -58.9 (-49.1)
     - (+13.9)
     - 95
     - 81,419
     - 0%
     - 108.3 at 952 ps
   * - ``grade_a``
     - synthesis at 833 ps mapped to LVT; LVT flops, tree, taps and fill; SLVT open to repair; pins
       placed by the flow as in 1.0
     - +59.5
     - +13.0
     -
     - 95,673
     - 2.7%
     -
   * - ``grade_b``
     - the 1,358 pins of 1.1's final layout, fixed
     - +29.7 (+36.2)
     - +12.2 (+11.5)
     - 199
     - 96,149
     - 1.9%
     - 125.9
   * - ``grade_c``
     - the same pins left PLACED, which the flow's later pin placement moved (1,301 of them)
     - +30.0
     - +12.9
     -
     -
     -
     -
   * - ``grade_e``
     - 1.1's west strip (311 sites), so that the macros, the region and the bump grid stand where 1.1
       has them; the release layout
     - +34.3 (+40.9)
     - +10.5 (+10.7)
     - 222
     - 95,260
     - 0.4%
     - 126.6

Run ``grade_a`` met with room to spare, but its pins were the flow's own choice, and 1,323 of them stood
elsewhere than in 1.1. With 1.1's pins (``grade_b``) the west inputs lost 30 ps, because the fill
buffer's pins no longer follow its cells. Its worst path was ``dc_valid`` into ``u_lookup.ready_q`` at
+34.4 ps by the router's timer, of which 42 ps are two hold buffers at the port that the input's zero
minimum delay needs. A whole sign-off run on ``grade_b`` passed every check but the record, which has no
row before a run with ``--record``. Its grid, though, sat 0.11 um west of 1.1's: the floorplan script
shares the width beside the macro field by the cells' area, and the LVT cells came out smaller, so the
west strip was 309 sites instead of 311. The feed points then differed from ``signoff/power_sources.toml``
in every VDD_SW and most VSS entries. ``grade_e`` names 1.1's strip, and its 18 macros, its region and its
feed points are those of 1.1 byte for byte, which the grade's sign-off now holds as a rebuilt view.

Run ``grade_c`` tried the pins as PLACED, to match the status in 1.1's DEF, and the flow moved nearly all
of them, so the pins stay FIXED. The shapes, layers and order are what the frozen check compares, and
they are unchanged.

Repair in every run ends with the flow's routed ECO stage (``flow/eco_route.tcl``), which repairs setup,
hold and slew on the extracted routed design, aiming 20 ps past the setup uncertainty and 10 ps past the
hold one. The release layout needed no ECO beyond it.

Global routing of ``grade_e`` leaves 222 edges one or two tracks over the derated capacity, against 95 in
1.0, at the same macro pin edges of the data channels. Detailed routing is clean.

Cells, SLVT and leakage
-----------------------

Synthesis at 833 ps mapped to LVT gives 69,146 cells (sign-off counts 69,128), against 68,256 for 1.1 at
952 ps with RVT and LVT, and no SLVT. Repair took SLVT for 350 of the 95,260 cells of the final netlist
(0.4%, against the ceiling of 35%), most of them synthesized gates on the paths it sped up and 43 of its
own buffers. The 532 RVT cells are the 530 clamp ANDs and the two clock gates that the RTL instantiates.
The leakage report (``make grade-1g2-leakage``, Liberty figures with no activity, taps and fill left out):

.. list-table::
   :header-rows: 1
   :widths: 34 24 21 21

   * - netlist
     - cells (RVT / LVT / SLVT)
     - leakage at TT
     - leakage at SS
   * - 1.1, synthesized
     - 64,171 / 4,067 / 0
     - 14.4 uW
     - 176 uW
   * - 2.0, synthesized
     - 532 / 68,596 / 0
     - 93.3 uW
     - 909 uW
   * - 2.0, final netlist
     - 532 / 94,360 / 350
     - 150.3 uW
     - 1,440 uW
   * - of which SLVT over LVT
     - 350 cells
     - +4.6 uW
     - +26.3 uW

LVT, not SLVT, moves the leakage: the grade's synthesized netlist leaks about six times as much as 1.1's.
SLVT adds 3% of the final netlist's leakage. Beside the 126.6 mW of the workload all of it is small;
sign-off's power report gives 2.46 mW of leakage at TT, 2.32 mW of it the macros' own.

Worst paths
-----------

From the release run's sign-off reports, ``func`` (``func_sw_off`` is the same):

.. list-table::
   :header-rows: 1
   :widths: 14 44 12 30

   * - check
     - path
     - slack
     - largest stages
   * - setup, SS, clk
     - ``fl_count[3]`` to ``u_fill.entry_deliver_count[4]``, 13 stages, 327 ps after the 377 ps budget
     - +40.9 ps
     - input buffer 40.8 ps, two AO32 38.7 and 37.1 ps, OA331 33.4 ps, a hold buffer 29.1 ps
   * - setup, SS, aclk
     - ``rst_n`` to ``u_regs.s_axi_wready``
     - +141.7 ps
     - input buffer 41.5 ps, OR4 40.4 ps, hold buffers 33.6 and 20.0 ps
   * - hold, FF, clk
     - ``fl_uops[48]`` to ``u_fill.entry_uops[48]``, 4 stages
     - +10.7 ps
     - the port 22.2 ps, input buffer 19.9 ps, AO32 12.4 ps
   * - compare to enable, SS
     - ``u_wg_lo/u_tag`` read data (rd_out[89]) to the enable of ``u_wg_lo/u_data_w1_h1``, 12 stages
     - +53.6 ps
     - macro clock to output 239.8 ps (derated), AND5 60.1 ps, a hold buffer 53.2 ps, OR2 48.4 ps

The compare-to-enable line is the router's timer on sign-off's SS parasitics (``flow/report_classes.tcl``
with the release layout and ``parasitics/SS.spef`` of the sign-off run), since sign-off reports only the
worst path of each group. The south group's worst is +80.6 ps. Both rest on the SRAM's typical view, so
they are estimates.

The west inputs still set the clock, as in 1.0: their budget leaves 426 ps inside the block, and the
hold buffers that a zero minimum input delay needs sit on the same nets.

Sign-off
--------

The release run was ``make release-2.0 SIGNOFF_ARGS=--record`` on a fresh clone of commit ``2e1e272``
with an empty build folder (103 minutes, 68 of them in sign-off). It rebuilt 1.0 and 1.1, wrote their views and compared them
with the recorded manifests::

    PASS 17 views of build/handoff/MANIFEST repeat every hash of runs/handoff_manifest.tsv
    PASS 17 views of build/eco1/handoff/MANIFEST repeat every hash of runs/handoff_manifest_1.1.tsv

It then built the grade, wrote its views (``runs/handoff_manifest_2.0.tsv``), ran the project's own
checks on its layout, every one passing and every fault run failing as it must, and signed it off::

    signoff run signoff/larkana_uoc_1g2.toml -j 8 --record
    PASS  rebuilt      1 of 1 items passed
    PASS  frozen       3 of 3 items passed      (pins, pin_order, outline: 0 changes)
    PASS  slack        54 of 54 items passed
    PASS  ir           3 of 3 items passed      (VDD 1.37%, VDD_SW 0.91%, VSS 1.58%, at most 2.4)
    PASS  goals        7 of 7 items passed      (macro_power_mw 83.896, at least 82.28)
    PASS  mutants      2 of 2 items passed      (29 of 30, 20 of 20)
    PASS  drc          3 of 3 items passed      (141 of 704 windows, 156,330 markers in 15 stock rules)
    PASS  lvs          7 of 7 items passed      (0 of 101033 nets open)
    figures: power_mw=126.6 period_ns=0.833 setup_slack_ns=0.040869 hold_slack_ns=0.010728
    SIGNOFF PASS larkana_uoc_1g2: 30 passed; not applicable: antenna, levels, faults, record

Clock latency is 312 ps with 27 ps of skew, and the port registers of ``clk`` arrive within 28.7 ps of
each other (check-targets). The GDS, LEF and views of 1.1 and the grade differ where the cells do. The
grade's LEF differs from 1.1's only in two implant layers (SLVTN, SLVTP) that its SLVT cells occupy and
that the abstract blocks over the whole die.

The grade's 17 views repeated every hash of an earlier build of the same sources on another machine of
this kind, whose views ``runs/handoff_manifest_2.0.tsv`` first recorded, so the layout, its figures and
the DRC draws below belong to one GDS (sha256 ``cac504f9...``).

Four further DRC draws on that GDS (``signoff run ... --only drc --seed 1`` to ``--seed 4``, two side
by side at ``-j 3`` or ``-j 4``, 47 to 69 minutes each) passed too, with 162,234, 158,624, 159,691 and
161,807 markers in the stock rules. The draws of seeds 1 and 2 were first made on the earlier build and
repeated on this one with the same marker counts. Each seed adds fewer new windows, since the weighting
draws the dense windows again and again:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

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
     - 78
     - 219 (31.1%)
   * - seed 2
     - 141
     - 50
     - 269 (38.2%)
   * - seed 3
     - 141
     - 32
     - 301 (42.8%)
   * - seed 4
     - 141
     - 26
     - 327 (46.4%)

Together the five runs checked 327 of the 704 windows (``runs/drc_windows_2.0.csv``), with no
violation.

Not run or open: the rest of the die's DRC windows; timing through the SRAMs, power and drop rest on
their typical view; ``make signoff`` with all three releases was not run as one command, since the
release run of 2.0 covers the grade and the rebuild of 1.0 and 1.1.

CI
--

CI builds the grade as far as the issue asks: its testbench at 833 ps, synthesis, the flow at full size
through detailed routing, fill and GDS (a router violation or negative slack that no pending row lists
fails it), the early sign-off check on the placed design, the equivalence of the layout's netlist with
the grade's RTL, its hand-off views and the project's own checks on its layout. Since the grade builds in
folders of its own, its steps run in a second lane beside those of 1.0 and 1.1. A dry run of
``.ci/run`` on a fresh clone with an empty HOME and environment took 53 minutes with the grade's own
checks and the manifest comparison left to wait for both lanes (``7d40b12``, 25 steps passed), and 41 minutes once
the lanes were evened out (``71368d7``, 26 steps passed). Both ran beside sign-off DRC draws on the same
machine. That is still above the aim of 30 minutes.

Picture
-------

.. list-table::
   :widths: 50 50

   * - .. image:: routed.png
     - .. image:: routed_1g2.png
   * - release 1.1 (1.05 GHz)
     - release 2.0 (1.2 GHz): the same macros, region and pins
