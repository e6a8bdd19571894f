Release 2.3: area recovery
==========================

Release 2.3 is release 2.2 rebuilt from the same RTL with its hold repair brought down to what the design
needs. This record starts with where 2.2's hold buffers go, so that every later figure has its before.
The layout figures come from the working build of commit ``048a529`` (``make ar``), and the sign-off
figures from ``make ar-signoff SIGNOFF_ARGS=--record`` on that layout, which gave SIGNOFF PASS with
10,941 um2 of standard cells and 19.16 mW of logic power. The release run, on a fresh clone of
``b57b4fd``, repeated those figures (section Release run).

Hold buffers of 2.2
-------------------

``make ar-hold-repair`` (``flow/report_hold_repair.tcl`` and ``flow/hold_repair.py``) classes each hold
buffer by the endpoint that it reaches through buffers: an SRAM input by pin, a clock gate enable, a port,
a scan hop (within one clock net, within one gate's branch, or between branches), a register, or other
logic when the buffer drives a gate before the endpoint. A buffer that is already in the tree stage's
database counts as the tree stage's, the rest as the routed repair's. Slack is the router's timer at FF
with the flow's constraints, which time shift and functional paths together. The run on 2.2's databases
(``HOLD_RESULTS`` and ``HOLD_FINAL`` set to 2.2's variants) gives:

.. list-table:: 2.2's hold buffers by class and stage (router's timer, FF)
   :header-rows: 1

   * - class
     - tree stage
     - routed repair
     - area um2
   * - scan hop between branches
     - 7,756
     - 8,908
     - 1,420.6
   * - scan hop within a branch
     - 164
     - 839
     - 76.8
   * - scan hop within a clock net
     - 849
     - 1
     - 73.5
   * - SRAM ``wd_in``
     - 2,933
     - 68
     - 240.5
   * - SRAM ``addr_in``, ``we_in``, ``ce_in``
     - 39
     - 4
     - 3.3
   * - other logic before an endpoint
     - 883
     - 63
     - 76.4
   * - port
     - 319
     - 108
     - 35.7
   * - register to register
     - 274
     - 83
     - 30.3
   * - scan input port to its first flop
     - 0
     - 9
     - 0.7
   * - all
     - 13,217
     - 10,083
     - 1,957.9

Four of five hold buffers served scan hops, most of them between clock branches. The SRAM inputs took
about 3,000, an eighth of the area. Without its buffers the mean scan endpoint would sit at +5.2 ps (worst
-25.5 ps) and the mean ``wd_in`` pin at -6.6 ps (worst -35.3 ps).

The plan named four causes. The table agrees on two of them and corrects the weight of a third:

- Scan hops are the first cause by far, as the plan says: 18,517 buffers, 1,571 um2. A chain stitched in
  slices before the tree crossed between clock nets 13,749 times, and a hop between branches whose only
  common point is the tree's root also carries the 5% OCV of both branches below it.
- The SRAM inputs are the second, with 3,044 buffers and 244 um2, less than the plan's estimate.
- The tree stage's margin was not what left 10,083 endpoints to the routed repair. The tree stage's log
  says why: repair stopped at its buffer limit (``Max buffer count reached: hold repair stopped after
  inserting 13037 buffers, because its limit is 13038``) with 19,023 endpoints short. The routed repair
  finished the job.
- The hold cells were not tried (see below).

Margins from correlation
------------------------

The same endpoints were timed at the tree stage (wires estimated from the placement), on the routed
database before its repair (the router's extraction), on the final layout (the router's extraction) and
with sign-off's FF parasitics and each mode's constraints in the router's timer. That session repeats
sign-off's worst hold of +7.8 ps in ``scan_shift``.

.. list-table:: Differences of hold slack on the same endpoints, 2.2, FF
   :header-rows: 1

   * - endpoints
     - routed less tree stage (tree slack under 40 ps)
     - sign-off less router, final layout (router slack under 15 ps)
   * - scan inputs
     - mean +0.5, 5th percentile -3.5, worst -24.0 ps
     - mean -0.33, worst -5.83 ps
   * - register data
     - mean +1.0, 5th percentile -7.5, worst -27.1 ps
     - mean +1.10, worst -1.74 ps
   * - SRAM inputs
     - mean +11.0, 5th percentile -0.9 ps
     - -1.70 ps (one endpoint)
   * - ports
     - mean -2.8, 5th percentile -5.2 ps
     - none under 15 ps

The routed margin stays at 10 ps: sign-off's hold target is 0 ps with the 8 ps uncertainty already in the
check, the worst measured difference is 5.8 ps, and the plan's floor is 10 ps. The tree stage's margin is
the routed margin plus the 5th percentile of the routed-less-tree difference on scan inputs, rounded up:
14 ps (2.2: 20 ps). Of the 12,045 tree-stage buffers that sit on an endpoint's own chain in 2.2, every one
serves an endpoint that ends above 10 ps at sign-off, and about 6,600 of them (551 um2) stood more than one
buffer's delay (12.8 ps) above it. That is what the margin alone could have recovered.

Fixes
-----

Scan chains in clock-tree order. Once the tree stands, ``flow/scan_order.tcl`` sorts each domain's flops
by their place in the tree (the drivers from the root down to their clock net) and cuts them into the same
16 always-on and 2 switched chains of equal length, with their ports, their clamps and their balanced
lengths. A chain then finishes one clock net before it takes the next, and the next mostly shares a
parent. Hops between clock nets fell from 13,749 to 1,438. Two earlier tries did worse, and are kept in
``runs/runs.csv``: chains by clock arrival in bins of 8 to 10 ps left hops between unrelated branches
(8,368 scan buffers at the tree stage), and chains by arrival without bins crossed the queue's bit-sliced
rows back and forth and failed global routing. The first tree-order layout also showed a fault of the
new step: repair had hung one chain's path to its port on a functional inverter of the last flop, and the
moved end pin took that inverter with it. The four-state reset run on the final netlist read one wrong
data bit. The end now moves on the first net from the port that other loads share (``795a4a5``); sign-off's
equivalence of the final netlist with the synthesized one passes.

SRAM clocks ahead of their writers. ``cts_finish.tcl`` climbs each SRAM's tap until its clock is predicted
50 ps (SS) ahead of the mean clock of the flops that write it, from the arrival at the tap's loads plus the
last level's delay above the nearest leaf, and no two SRAMs take one tap where another net of that level is
free. The buffer stands beside the SRAM's pin. Beside the tap, as the plan asked, its own wire reached
90 ps at FF on the way to the pin, which put the SRAM later than before (that try is in ``runs/runs.csv``).
The predicted leads are 56 to 107 ps at SS. In the first layout with the lead, the rule that spreads
SRAMs over the nets of a level gave two SRAMs a free sibling that was a leaf, later than their writers,
and sign-off's hold at FF failed by 7.9 ps at 30 SRAM data inputs (``795a4a5``); a free net now serves
only with the same predicted lead (``048a529``), and sign-off's slack group passes. Setup at the SRAM
inputs had room for it on 2.2's layout: ``wd_in`` +246.9 ps, data ``addr_in`` +265.7 ps and tag ``addr_in`` +224.9 ps at SS, while compare to enable
(+50.2 ps) moves with the difference of the tag's and the data macro's leads only. Three of the sixteen data
macros still take about two buffers on 131 to 215 of their inputs each, where the prediction overstated
the lead.

Lock-up latches. After the tree-order chains, the most hold buffers at any scan input is three (one hop),
104 hops take one buffer and one takes two. No hop needs more delay than three BUFx2 give, so no lock-up
latch is placed, and none of the latch handling that the plan lists (the scan check through a latch, the
latch's domain and name, sign-off's allowance) has been written or exercised.

Hold cells. The trial of the kit's hold buffers on a full build was not run.

Skew on the registers. The finer step than one tree level for the region's staging gates was not tried;
2.3 keeps 2.2's rule of moving a late gate one level up.

.. list-table:: 2.2 against 2.3
   :header-rows: 1

   * - figure
     - 2.2 (release run of ``5ff2273``)
     - 2.3 (working build of ``048a529``)
   * - hold buffers, tree stage and routed repair
     - 13,217 and 10,083 (1,957.9 um2)
     - 2,099 and 24 (171.4 um2)
   * - of them at scan hops
     - 18,517 (1,571 um2)
     - 105 (7.8 um2)
   * - of them at SRAM inputs
     - 3,044 (244 um2)
     - 848 (68.9 um2)
   * - endpoints short of the tree stage's margin
     - 19,023 (margin 20 ps; repair stopped at its buffer limit)
     - 1,406 (margin 14 ps)
   * - placed cells (spares included, tap and fill cells excluded)
     - 81,068
     - 59,803
   * - standard-cell area (sign-off's ``cell_area_um2``; goal at most 12,000)
     - 12,718.3 um2
     - 10,941.4 um2
   * - logic power, power in all (goal at most 20.0 mW)
     - 19.18 mW, 103.09 mW
     - 19.16 mW, 103.06 mW
   * - setup at SS, hold at FF (sign-off)
     - +40.1 ps, +7.8 ps
     - +39.8 ps, +5.5 ps
   * - port skew (sign-off), ``scan_shift`` and ``func``
     - 25.7 ps, 10.8 ps
     - 40.3 ps, 40.1 ps (limit 41.65 ps)
   * - spread of register clocks at SS (router's timer, sign-off's parasitics, no derates)
     - 47.0 ps (sign-off's own figure 45.5 ps)
     - 62.7 ps
   * - static drop VDD / VDD_SW / VSS
     - 0.98% / 1.40% / 2.06%
     - 0.98% / 1.05% / 1.45%
   * - compare to enable at SS, staging into the SRAMs at FF (router's timer, sign-off's parasitics)
     - +50.2 ps, +9.0 ps
     - +55.8 ps, +8.1 ps
   * - spares
     - 68 clusters, 113.7 um2
     - 65 clusters, 107.9 um2 (0.986%)
   * - leakage of the final netlist at TT and SS (``flow/report_leakage.py``)
     - 151.9 uW, 1,438.5 uW
     - 118.4 uW, 1,106.2 uW
   * - SLVT cells of the final netlist
     - 686 (0.8%)
     - 895 (1.5%)

Sign-off of the working build
-----------------------------

``make ar-signoff SIGNOFF_ARGS=--record`` on the layout of ``048a529`` (``signoff/larkana_uoc_1g2_ar.toml``)::

    PASS  frozen       3 of 3 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       21 of 21 items passed
    PASS  goals        9 of 9 items passed
    figures: ... cell_area_um2=10941 ... power_mw=103.06 period_ns=0.833 setup_slack_ns=0.039799
             hold_slack_ns=0.00548 ... logic_power_mw=19.155
    SIGNOFF PASS larkana_uoc_1g2_ar: 30 passed; not applicable: antenna, levels, faults, record

Mutants are 28 of 30 and 20 of 20, with 2.2's two survivors; coverage is 616 of 616 lines and 237 of 237
branches; LVS finds 0 of 64,623 nets open and no short; DRC ran on 141 of the 704 windows with no
violation. ``make ar-checks`` passed on the same layout: the source check (13 of 13 files equal 2.2's),
scan shift through 18 chains in 2,314 cycles, four-state reset, power-down, clamps (530 of 530), the UPF
(4 of 4), targets, routed gates, spares and the floorplan check with the band of 58.7 to 65.0% from 2.3's
synthesized area (59.7% at the floorplan, 60.3% placed, 61.3% final), each with its run on a bad input.
Leakage falls with the buffers, from 151.9 to 118.4 uW at TT; repair took SLVT for 895 cells (1.5%).

Two aims of the release are missed and stand in ``signoff/pending``; the drop on VSS (1.45%) is under
2.2's 2.06%, which meets its aim:

- Hold at FF is +5.5 ps against 2.2's +7.8 ps, at ``fl_uops[77]`` into ``u_fill.entry_uops[77]``, a port
  input captured straight into the fill entries, where 2.0 was also thinnest. The routed repair aimed at
  10 ps there, and sign-off read about 4.5 ps less.
- Port skew is 40.3 ps (40.1 ps in ``func``, limit 41.65 ps) and the spread of register clocks 62.7 ps.
  The late end is again the region's data staging (``u_wg_hi/g_data_stage[7]``, 421 ps against a mean of
  381 ps at SS). At the tree stage, with wires estimated, the spread is 42.3 ps for 2.2 and 56.6 ps for
  2.3, and the staging's latest register moves from 390.1 to 411.5 ps: the region's SRAMs, tapped on the
  top nets of the region's tree for their lead, load those nets with their stubs, as the plan warned
  (AR-2). A trial with a lead of 30 ps in place of 50 (``ar_lead30`` in ``runs/runs.csv``) took the same
  taps and gave the same spread. The next step is a buffer at the tap driving a second one at the SRAM,
  so that the tree's net sees one short stub, with the lead measured again.

Pictures
--------

.. image:: area_2.3.png

The routed layout of 2.3 with the hold buffers in red and the spares in yellow (``make ar-picture``). What
is left clusters at the west pins of six data macros and along the macro channels.

Release run
-----------

``make release-2.3 SIGNOFF_ARGS=--record`` on a fresh clone of ``b57b4fd`` with an empty build folder
rebuilt 1.0 to 2.2, whose views repeated every hash of their five manifests, and then 2.3's layout, whose
17 views repeated every hash of the working build's manifest (GDS ``2009661d...``). The locked bench, the
ECO 1 corner bench, the unit benches, the views, the project's checks with their fault runs, the source
check (13 of 13 RTL files equal 2.2's) and the leakage report passed, and sign-off gave SIGNOFF PASS, 30
passed, with the figures of the working build to the last digit (``runs/signoff.csv`` unchanged): cell
area 10,941 um2, logic power 19.155 mW, setup +39.8 ps, hold +5.5 ps at ``fl_uops[77]``, port skew 40.3
ps (40.1 ps in ``func``), clock skew 61.9 ps, drop 0.98 / 1.05 / 1.45%, LVS 0 opens of 64,623 nets. A
first attempt on a clone of ``9ec861e`` had stopped at the source check, whose comparison of patch lists
failed on the space that an empty extra list leaves; the same run had already repeated the manifests of
1.0 to 2.2. Three further DRC draws (``--seed 1`` to ``--seed 3``) on the same GDS found no violation,
and with the release run's draw checked 280 of the 704 windows (39.8%, ``runs/drc_windows_2.3.csv``).

What failed or was not run
--------------------------

- The fourth further DRC draw was not made. 2.3 still misses two of its aims (rows ar-hold and ar-skew).
- The hold cell trial (AR-5), the finer skew step for the region's gates, and the metal-only dry run on
  2.3 were not made.
- No lock-up latch is needed, so the latch handling of AR-4 was not written, and the power-intent check's
  run on a latch named outside ``u_wg_hi`` was not made.
- Power by class of hold buffer was not computed, for 2.2 or for 2.3; the power and drop of 2.3 come from
  the sign-off run listed above.
- The figures of the baseline rest on the router's timer; the sign-off column used sign-off's FF
  parasitics in that timer, with each mode's constraints.
