ECO 2 and spare cells (release 2.1)
===================================

Release 2.1 is release 2.0 with one respin of its base layers, made as an ECO on 2.0's routed database.
The respin carries two things. ECO 2 mends review row EC-2, the one listed miss of 2.0, and a generic set
of spare cells lets the next small fix be made in metal and vias alone. No cell of 2.0 is moved, resized
or removed, and the outline, pins, pin order, macros, VDD_SW region, bump sites and feed points are
those of 2.0, so 2.1 drops into the place of 1.1 and 2.0. The grade, clocks, modes, budgets, limits and
locked bench are those of 2.0.

``make eco2`` builds it in ``build/eco2/final/``: the sources of 2.0 with the two patches of ECO 2 in
``build/eco2/src``, their synthesis at 833 ps, and the flow variant ``eco2``, which starts from 2.0's
final database. Its density fill step is the respin, in two stages that each save a database,
``flow/eco2.tcl`` (``6_0_eco2.odb``) and ``flow/spares.tcl`` (``6_1_fill.odb``). The flow's own final
report and GDS merge follow.

.. image:: eco2_spares.png

The picture is 2.1's routed DEF (``make eco2-picture``): the spare gates and ties in yellow, the spare
flops and clock gates in magenta, the spare clamps in cyan along the region's top and east edges, and the
cells of ECO 2 in red beside the allocator's quota flops.

The miss
--------

In the SoC error case of a one-cycle isolation pulse with the upper group on, a beat whose slot k or k+1
meets ``iso_q`` is restricted to ways 0-3, and the clear of ways 4-7 lands in the same cycle. The quota
test of the beat is made in k+1 from ``u_alloc.at_quota_q``, which is registered from the occupancy of the
cycle before. With ``iso_q`` in k or k+1 that occupancy is still the one from before the clear, so a
domain that is at its quota only through lines in ways 4-7 is judged at quota, finds no own line among
ways 0-3 and has its beat dropped. The reference model clears first and installs the beat in ways 0-3.
The ECO 1 corner bench shows it in 16 of its 370 cases on the RTL of 1.1 and 2.0.

The specification of 2.1 settles it as the model has it. ``eco/eco2_test.patch`` adds the rule to the
table of "Larkana-UOC interface", section Power handshake: with ``iso_q`` high in slot k or k+1 the quota
test reads OCC[d] as the clear leaves it, the lines of d in ways 0-3 alone. It also gives an example. The
text of 1.x and 2.0 stays as released, and ``signoff/pending`` keeps EC-2 for them.

The fix
-------

At slot k+1 the test needs two things that no register of 2.0 holds: whether ``iso`` was high in k, and
the lower group's occupancy of the beat's domain in k, compared with its quota. ``eco/eco2_fix.patch``
adds one register for each and changes one line:

.. code-block:: systemverilog

   iso_d <= iso;
   lo_at_quota_q <= {1'b0, occupancy_lo[s1_dom]} >= dom_quota[10*s1_dom +: 10];

   assign at_quota = at_quota_q[s2_dom] & (lo_at_quota_q | ~(iso | iso_d));

``s1_dom`` moves to ``s2_dom`` every cycle, so ``lo_at_quota_q`` is the lower group's test for the
beat's domain, from the same cycle as ``at_quota_q``. The lower count never exceeds the total, so
``lo_at_quota_q`` implies ``at_quota_q`` of the same domain, and an AND selects it exactly where a mux
would. Outside a pulse in k or k+1 the test is that of 2.0.

We take this to be the smallest form that is exact. One bit of state is needed for ``iso`` of the cycle
before, since ``iso_q`` has no delayed copy, and one for the lower group's test, since ``at_quota_q``
holds only the total. Registering that test for all 16 domains beside ``at_quota_q`` would take 16 flops
and 16 comparators. Selecting the beat's domain first takes one flop, a 16-to-1 select of a 9-bit count
and of a 10-bit quota, and one comparator. Without ``iso_d`` the pulses in slot k stay wrong, and a test
of the occupancy of k+1 in place of k would read moves that ``at_quota_q`` does not see, so it would
change cycles outside a pulse.

On the RTL of 2.1 the ECO 1 corner bench passes all 370 cases with no listed miss (``make
eco2-corners``, ``tests/cases/eco2_corners_misses.txt`` lists none), and on 2.0's RTL it still fails
exactly the 16 (``make eco1-corners``). The locked bench passes at 833 ps (``make eco2-bench``) with the
same peak window of the workload as 2.0 (678.04 to 1457.8 ns), and it checks latency exactly, so no other
cycle changed. Synthesis of 2.1 gives 69,579 cells against 69,146 for 2.0 (sign-off counts 69,561); the
fix's two registers and the cones of their data inputs are 194 cells of that netlist.

The ECO on the routed database
------------------------------

``flow/eco2_cone.py`` reads the synthesized netlist of 2.1 and writes the two new registers and the cones
of their data inputs back to register outputs (2 flops and 192 gates, reading 309 outputs of the
``occupancy_lo``, ``quota``, ``s1_dom`` and ``iso_q`` registers). ``flow/eco2.tcl`` then

* creates the registers as scan flops ``eco2_iso_d_reg`` and ``eco2_lo_at_quota_reg`` and the cone gates
  as ``eco2_*``. Each register output that a cone reads is taken from its nearest copy in the layout, and
  the cone's inverter of ``iso_q`` becomes the nearest copy of ``iso`` itself;
* makes the AND at the source, since in the layout the quota mux is merged into the victim logic. The
  functional loads of each ``at_quota_q[d]`` move to an OR2 of its QN with ``(iso | iso_d) &
  ~lo_at_quota_q`` (one NAND2 and one AND2), and the scan loads stay on QN;
* gives each layout net that the cones read three times or more a buffer of its own (four nets of
  ``s1_dom``, BUFx4 before repair sized them), so that the paths of 2.0 through them see one more load
  and no more;
* places every new cell at the mean of the cells it connects, and the detailed placer moves them into
  fill with every other cell locked (8.0 um at most);
* repairs the fix alone. Every cell and net of 2.0 is dont_touch and locked, and repair sizes the new
  cells on wires estimated from the placement, with the flow's list of barred cells;
* stitches each new flop into an always-on chain in front of its nearest chain flop, on that flop's
  clock leaf and scan enable, the two in different chains (chains 1 and 0, now 1,058 and 1,057 flops);
* routes the touched nets again and fills.

The cone as synthesized missed by 97 ps on the placement (its domain decode drives 38 loads, and in the
first run of the stage, before the leaf buffers, ``s1_dom[3]`` itself drove 15). Repair sized 73 cells
and closed it. Two earlier runs of the stage were not kept: in the first the four ``s1_dom`` nets fed the
cones directly, and the flow's final report read -152.7 ps into ``eco2_lo_at_quota_reg``; in the second
repair ran without the flow's barred cells and gave 77 cells RVT and 10 the weakest sizes.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - cells of ECO 2
     - count
     - role
   * - SDFHx1, LVT
     - 2
     - ``iso_d``, ``lo_at_quota_q``
   * - cone gates (OA332, OA222, OR3, AND5 and others)
     - 187
     - select and compare of the lower count
   * - buffers (three BUFx2, one BUFx6f)
     - 4
     - leaf buffers of ``s1_dom``
   * - NAND2, AND2
     - 2
     - ``iso | iso_d`` and the clear term
   * - OR2
     - 16
     - one after each ``at_quota_q[d]``
   * - all
     - 211 (176 LVT, 35 SLVT), 26.9 um2
     -

Spare cells
-----------

The set is the plan's list of kinds, and each kind takes the size that 2.0's netlist uses most, counted
on 2.0's final database without the barred xp and x1p sizes (``flow/spares.tcl`` prints the counts). A
buffer of x4 comes on top in every cluster for a long wire. Flops and clock gates are the design's own
scan flop and the LVT clock gate.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - kind
     - master
     - uses in 2.0
   * - inverter
     - INVx1_ASAP7_75t_L
     - 16,981
   * - buffer
     - BUFx2_ASAP7_75t_L, and BUFx4_ASAP7_75t_L
     - 16,780
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 300, 308
   * - AND2, OR2, XOR2
     - AND2x2, OR2x2, XOR2x2
     - 525, 474, 149
   * - AOI21, OAI21
     - AOI21x1, OAI21x1
     - 141, 135
   * - AO21, OA21, AO22
     - AO21x1, OA21x2, AO22x1
     - 1,211, 349, 1,945
   * - scan flop, clock gate
     - SDFHx1, ICGx1
     -
   * - ties
     - TIELOx1, TIEHIx1
     -

Sites come from a greedy cover of the logic cells, binned by 4 um and domain by domain. A cluster reaches
the bins within 22 um of its site, which leaves 4 um for the bin and 4 um for the spread of the cluster's
cells once placed (6.7 um was the largest seen). The flops and clock gates go to the subset of sites that
covers every bin within 52 um. The region's clusters are named ``u_wg_hi/spare_*``, join PD_SW and are
put on VDD_SW, and six spare clamps (``spare_clamp_0`` to ``spare_clamp_5``, AND2x2_ASAP7_75t_R) stand
beside clamps spread along the region's edge, on VDD outside the fence, each with its own tie. Inputs are
tied to the cluster's TIELO, outputs are open, and gates and ties are dont_touch while flops and clock
gates are not. The detailed placer moves the spares into fill with every other cell locked.

The project's spare check (``make check-spares``, ``tests/cases/check_spares.py``) measures reach on the
final DEF, centre to centre, in each cell's own domain:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - kind
     - spares on VDD
     - farthest cell on VDD
     - spares in PD_SW
     - farthest cell in PD_SW
     - limit
   * - inverter
     - 63
     - 24.0 um
     - 15
     - 23.2 um
     - 30 um
   * - buffer (x2 and x4)
     - 126
     - 24.5 um
     - 30
     - 22.8 um
     - 30 um
   * - NAND2, NOR2
     - 63, 63
     - 23.6, 24.3 um
     - 15, 15
     - 23.6, 24.1 um
     - 30 um
   * - AND2, OR2, XOR2
     - 63 each
     - 26.9, 25.7, 25.3 um
     - 15 each
     - 22.5, 23.6, 23.6 um
     - 30 um
   * - AOI21, OAI21
     - 63 each
     - 25.0, 25.4 um
     - 15 each
     - 23.9, 24.0 um
     - 30 um
   * - AO21, OA21, AO22
     - 63 each
     - 27.0, 24.6, 24.2 um
     - 15 each
     - 23.0, 23.7, 23.8 um
     - 30 um
   * - scan flop, clock gate
     - 20 each
     - 55.6, 56.5 um
     - 7 each
     - 49.0, 50.0 um
     - 60 um

The farthest cells are named in the check's log. There are 78 clusters, 63 on VDD and 15 in PD_SW, 27 of
them (20 and 7) with a scan flop and a clock gate, and every cluster has an x4 buffer.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - cost
     - figure
   * - spare cells
     - 1,236 (78 clusters and six clamps with their ties)
   * - spare area
     - 124.6 um2, 0.897% of the 13,891.9 um2 of standard cells (every placed cell but macros, fill, decaps and taps), against 1%
   * - final utilization (cells, taps and macros over the core, as sign-off counts it)
     - 65.9105%, equal to the bound of 2.0s 65.6725% plus 100 x (27.6 um2 of ECO 2 and 124.6 um2 of spares) / 63,937.8 um2 of core; sign-offs placement figure is the same, 65.9105%
   * - leakage that the spares add
     - 1.53 uW at TT and 14.83 uW at SS (the fix adds another 0.9 uW at TT and 6.2 uW at SS, mostly in its 35 SLVT cells; the final netlist leaks 152.7 uW at TT and 1,461.0 uW at SS, against 150.3 and 1,439.9 uW for 2.0)

Metal-only dry run
------------------

The spares were tried before release by a metal-only stage of its own, ``flow/metal_eco.tcl`` (``make
eco2-metal``, flow variant ``eco2_metal``), on a scratch copy of 2.1's final database. It makes four
function-neutral edits of the kinds that are hardest in metal, from the first always-on cluster that
holds a spare flop (``spare_c02``) and the first cluster of the region (``u_wg_hi/spare_c63``), on
targets with at least 100 ps of setup slack where the edit adds delay. It adds, removes, moves and resizes
no cell and leaves the fill as it is. Only the touched nets are routed again.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - edit
     - what was done
     - slack at the edited pin, before and after (router's timer)
   * - rebuffer
     - ``net4465`` (driven by ``rebuffer4503``) through ``spare_c02_buf``: its two loads ``_103770_/B2``
       and ``_103768_/A2`` moved to the buffer's output, the buffer's input untied
     - setup 234.9 to 208.0 ps, hold 94.2 to 108.1 ps
   * - rebuilt gate
     - the AND2 ``_097770_`` rebuilt as ``spare_c02_nand2`` and ``spare_c02_inv`` from its input nets to
       its output net ``_051844_``, 18.5 um away; the old instance's output is open and its inputs are on
       the cluster's tie ``spare_c02_lo``
     - setup 154.7 to 117.7 ps, hold 120.8 to 135.4 ps
   * - scan flop
     - ``spare_c02_flop`` clocked from the tree leaf ``clknet_leaf_358_clk`` and stitched in front of
       ``u_queue.bank_entry[4][15][15]`` on chain 11 (now 1,058 flops), with that flop's scan enable and
       no functional load
     - at the next flop's SI: setup 685.6 to 719.0 ps, hold 28.7 to 13.4 ps
   * - region
     - ``u_wg_hi/_3559_`` (driven by ``u_wg_hi/_5554_``) through ``u_wg_hi/spare_c63_buf``, two loads
       inside ``u_wg_hi``
     - setup 470.8 to 392.0 ps, hold 33.6 to 67.2 ps

Five spares were used (``spare_c02_buf``, ``spare_c02_nand2``, ``spare_c02_inv``, ``spare_c02_flop``,
``u_wg_hi/spare_c63_buf``). The 14 touched nets went from 191.8 um of wire to 326.5 um (+134.7 um),
routed with no violation, and the worst slack of the design stayed at +23.1 ps of setup and +11.4 ps of
hold by the router's timer. Sign-off, one group at a time with its own ``--out``
(``make eco2-metal-signoff``, ``signoff/larkana_uoc_1g2_metal.toml``):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - frozen against 2.1's final DEF
     - PASS, 4 of 4 items: ``base_layers``, pins, pin order and outline 0 changes; 0 cells added, removed,
       resized or moved, 15 nets rerouted
   * - equivalence with 2.1's final netlist
     - PASS, 6 of 6 items (compared with ``scan_en`` = 0)
   * - LVS
     - PASS, 7 of 7 items: 0 of 101,332 nets open, 0 shorts
   * - timing
     - PASS, 8 of 8 checks (slack 54 of 54, electrical, parasitics, corners, clocks, sdc, constrained,
       exceptions): setup +40.74 ps at SS and hold +11.67 ps at FF, against +40.738 and +11.683 ps for
       2.1 (94 minutes, beside other runs)

``base_layers`` compares only which cell stands where, so the project's checks ran on the dry run too
(``make eco2-metal-checks``): the scan shift through all 18 chains passes, with chain 11 one flop longer
and 26 spare flops left off the chains; the UPF check passes its 4 items with every region cell, the
used region spare included, in PD_SW and on VDD_SW; the clamp check finds 530 of 530 nets leaving the
domain through clamps in the netlist and the layout; and the power-down simulation passes.

What the stage could not do in metal alone:

* Change a cell's size or threshold voltage. Every spare is LVT at one size (x4 only for one buffer a
  cluster), so a fix that needs a faster or stronger cell takes several spares or new base layers.
* Add more logic near a cell than its nearest cluster holds. A cluster has one gate of each kind, and a
  larger fix reaches into clusters 25 to 50 um away, paying in wire.
* Add a flop or clock gate within less than 60 um: only 27 clusters hold one, so a fix that needs a flop
  next to its logic has a longer clock and data wire.
* Send more than six new signals out of the switched region, since there are six spare clamps, all along
  its top and east edges.
* Keep a chain's length: a spare flop that a fix uses lengthens its chain by one and flips its
  inversion, so the test program must follow.
* Remove a cell that the fix takes out of use. It stays in place with its inputs tied and its output
  open, and keeps its area and leakage.


Timing before and after
-----------------------

Figures of the release runs of 2.0 (``make release-2.0`` on a fresh clone of ``2e1e272``) and of 2.1
(``make release-2.1`` on a fresh clone of ``c7548b4``), both from sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 2.0
     - 2.1
     - change
   * - setup at SS (``func``, ``func_sw_off``)
     - +40.869 ps
     - +40.738 ps
     - -0.131 ps
   * - hold at FF (``func``, ``func_sw_off``)
     - +10.728 ps
     - +11.683 ps
     - +0.955 ps
   * - setup, ``scan_shift`` at SS
     - +4.7108 ns
     - +4.7104 ns
     - -0.4 ps
   * - power at the workload
     - 126.602 mW
     - 126.615 mW
     - +0.013 mW
   * - static drop VDD / VDD_SW / VSS
     - 1.37 / 0.91 / 1.58%
     - 1.37 / 0.91 / 1.58%
     - 0
   * - cell area, placed cells
     - 13,739.7 um2, 95,242
     - 13,891.9 um2, 96,689
     - +152.2 um2, +1,447
   * - wire length, vias
     - 1,156,754 um, 1,081,678
     - 1,161,437 um, 1,093,190
     - +4,683 um, +11,512
   * - clock latency, skew, port skew
     - 311.9, 27.2, 19.6 ps
     - 311.9, 27.2, 19.6 ps
     - 0
   * - synthesized cells (sign-off's count)
     - 69,128
     - 69,561
     - +433

The worst setup path is the one of 2.0 in both (``fl_count[3]`` into
``u_fill.entry_deliver_count[4]``), and so is the worst hold path (``fl_uops[48]`` into
``u_fill.entry_uops[48]``), which the rerouting of nets around the new cells moved by a picosecond. The
fix's own paths, timed by ``make eco2-paths`` (the router's timer on the release run's sign-off
parasitics, one corner at a time, with the grade's uncertainty and OCV):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - path
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - into ``eco2_lo_at_quota_reg`` (from ``s1_dom``, ``occupancy_lo``, ``quota``)
     - +43.1 ps
     - +114.8 ps
     - +382.0 ps
     - +58.9 ps
   * - into ``eco2_iso_d_reg`` (from ``iso_q``)
     - +578.6 ps
     - +115.2 ps
     - +672.0 ps
     - +63.6 ps
   * - through the ORs after ``at_quota_q`` into the victim registers
     - +74.7 ps
     - +182.3 ps
     - +397.5 ps
     - +90.0 ps


Sign-off
--------

The release run was ``make release-2.1 SIGNOFF_ARGS=--record`` on a fresh clone of commit ``c7548b4``
with an empty build folder (118 minutes, exit 0, beside a CI dry run and two DRC draws on the same
machine). It rebuilt 1.0, 1.1 and 2.0, wrote their views and compared them with the recorded
manifests::

    PASS 17 views of build/handoff/MANIFEST repeat every hash of runs/handoff_manifest.tsv
    PASS 17 views of build/eco1/handoff/MANIFEST repeat every hash of runs/handoff_manifest_1.1.tsv
    PASS 17 views of build/grade_1g2/handoff/MANIFEST repeat every hash of runs/handoff_manifest_2.0.tsv

It then ran the corner bench on 2.1's RTL (370 of 370), built 2.1, wrote its views
(``runs/handoff_manifest_2.1.tsv``), ran the project's own checks on its layout, every one passing and
every fault run failing as it must, and signed it off::

    signoff run signoff/larkana_uoc_1g2_eco2.toml -j 8 --record
    PASS  frozen       6 of 6 items passed      (pins, pin_order, outline, placement, clock_tree: 0 changes)
    PASS  equiv        6 of 6 items passed
    PASS  slack        54 of 54 items passed
    PASS  ir           3 of 3 items passed      (VDD 1.37%, VDD_SW 0.91%, VSS 1.58%, at most 2.4)
    PASS  goals        9 of 9 items passed      (cells_moved 0, cells_removed 0, macro_power_mw 83.896)
    PASS  mutants      2 of 2 items passed      (29 of 30, 20 of 20)
    PASS  drc          3 of 3 items passed      (141 of 704 windows, 156,248 markers in 15 stock rules)
    PASS  lvs          7 of 7 items passed      (0 of 101328 nets open)
    figures: power_mw=126.61 period_ns=0.833 setup_slack_ns=0.040738 hold_slack_ns=0.011683
    SIGNOFF PASS larkana_uoc_1g2_eco2: 30 passed; not applicable: antenna, levels, faults, record

The frozen check counts 1,369 cells added, 0 removed, 0 resized, 0 moved and 799 nets rerouted, and the
56 cells with a clock pin that the respin adds (the two flops of ECO 2, 27 spare flops and 27 spare clock
gates) are its listed exceptions. The same layout, built in the working tree from the same commit, gave
the same GDS (sha256 ``bc5ae448...``), on which two further DRC draws (``--only drc --seed 1`` and
``--seed 2``, side by side at ``-j 3``, 76 and 74 minutes) passed with 162,662 and 159,455 markers in
the stock rules (``runs/drc_windows_2.1.csv``):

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
     - 80
     - 221 (31.4%)
   * - seed 2
     - 141
     - 50
     - 271 (38.5%)

The project's own checks on the same layout (``make eco2-checks``): scan shift through 18 chains, with
chains 0 and 1 one flop longer and 27 spare flops off the chains; four-state reset on the RTL and the
netlist; power-down on the final netlist; clamps 530 of 530 in the netlist and the layout; UPF 4 of 4;
targets (synthesis 69,579 cells, SLVT 0.4% of the final netlist, 385 of 96,707 cells; 6 VDD_SW bumps;
utilization of 2.0's placed design); routed gates; the spare check; each with its fault run, and the
hand-off views with their check.

CI runs the respin on its own layout of the grade (``eco2``, ``eco2-equiv``, ``eco2-checks`` with the
spare check and its fault run) and the RTL steps of 2.1 (``eco2-synth``, ``eco2-bench``,
``eco2-corners``) in lanes beside those of 1.0, 1.1 and 2.0. A dry run of ``.ci/run`` on a fresh clone of
``c7548b4`` with an empty HOME and environment passed 32 steps with 0 failed in 48 minutes, beside the
release run's flow and the two DRC draws.


Not run or weak
---------------

- EC-2 stays open in 1.1 and 2.0, whose text and RTL are as released (``signoff/pending``).
- DRC has checked 271 of the die's 704 windows (38.5%) of 2.1's GDS, and LVS traces metal without
  extracting devices; the rest of the die and the devices are not checked.
- The spares' reach is measured from centre to centre in a straight Manhattan line, which a wire round a
  macro does not follow. Cells that the flow put in PD_SW's group outside ``u_wg_hi`` (repair buffers)
  count as the region's.
- Only one cluster's spares and one region spare were used in the dry run, and the flop and clock gate
  of a cluster were not both used. The spare clock gates and spare clamps were placed but not tried.
- The dry run's targets were chosen on the flow's own constraints at the slow corner, not on sign-off's
  three modes, and nets that touch a port, a macro or a scan-flop pin were never chosen. Its scan edit
  routes the whole clock leaf and the scan-enable net again, and hold at the next flop's scan input fell
  to 13.4 ps by the router's timer; only the timing group covers that leaf's skew, since ``clock_tree``
  is not kept in the dry run's frozen table.
- The corner bench still does not push a beat's slot by queue space or command holds, does not isolate
  with ``test_mode`` high, and does not run on a gate-level netlist.
- The fix's cone was copied from the synthesized netlist and repaired in place, so its structure in the
  layout differs from the netlist that sign-off compares it with; equivalence and the rtl check prove
  them equal, and no simulation of the layout netlist runs the corner cases.
- Mutants and coverage of 2.1 run only in the whole sign-off run, not in CI, and CI does not run the
  metal-only dry run.

