# Larkana-UOC

Larkana-UOC is the security-partitioned micro-op cache of a server core. It holds 4,096 decoded micro-ops
in 64 sets of 8 ways, each line up to eight 64-bit micro-ops, and delivers eight micro-ops a cycle on hits
to rename through a 160-entry op queue. Every line is tagged with its virtual address, context, domain and
privilege, and per-domain way masks, quotas and counters divide the capacity between tenants. Ways 4 to 7
sit on a switched supply (VDD_SW) with their own grid and clamps. The block is one flat level,
`larkana_uoc`, with 18 fakeram7_64x256 macros, in ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C), and
in a 1.2 GHz grade (833 ps) with the same function, outline and pins. Release 2.1 is that grade with one
respin of its base layers: a functional fix (ECO 2) and spare cells for later fixes in metal alone.

![Routed layout of release 2.0](runs/routed_1g2.png)

![Spare cells and the cells of ECO 2 on the routed layout of release 2.1](runs/eco2_spares.png)

The specification is in `doc/plan.rst` (design, floorplan, clocking, budgets, the 1.2 GHz grade) and
`doc/interface.rst` (ports, registers and the order of events). `doc/integration.rst` holds the notes for
chip integration, and `doc/design_review.rst` the review table. Release 1.1 is release 1.0 with one
functional ECO on its routed layout (`eco/`, `runs/eco1.rst`); its specification is that of 1.0 with the
patch in `eco/eco1_test.patch`. Release 2.0 is 1.1 closed at 1.2 GHz (`runs/grade_1g2.rst`). Release 2.1
is 2.0 with ECO 2 and spare cells (`runs/eco2.rst`); its specification is that of 2.0 with the patch in
`eco/eco2_test.patch`.

## Targets and results

The 1.1 column is from the release run of 1.1, `make signoff SIGNOFF_ARGS=--record` on a fresh clone of
commit `b711d87` (record in `runs/eco1.rst`); where 1.0 differs, its figure follows in brackets. The 2.0
column is from the release run of 2.0, `make release-2.0 SIGNOFF_ARGS=--record` on a fresh clone of
commit `2e1e272` with an empty build folder (record in `runs/grade_1g2.rst`). Both wrote their figures to
`runs/signoff.csv`; `runs/runs.csv` is the table of layout runs. Where a target of 2.0 differs, the
second column gives it in brackets. The 2.1 column is from the release run of 2.1,
`make release-2.1 SIGNOFF_ARGS=--record` on a fresh clone of commit `c7548b4` with an empty build folder
(record in `runs/eco2.rst`); 2.1 is held to the targets of 2.0 and to those of the rows marked 2.1.

| target | required (2.0) | 1.1 | 2.0 | 2.1 | from |
|---|---|---|---|---|---|
| sign-off, modes `func`, `func_sw_off`, `scan_shift` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable (1.0 the same) | SIGNOFF PASS, 30 checks passed, 4 not applicable | SIGNOFF PASS, 30 checks passed, 4 not applicable | release runs |
| drop-in of 2.0 in 1.1's place | (pins, pin order and outline of 1.1) | | pins, pin order and outline: 0 changes against 1.1's final DEF; the same macro places and bump feed points | pins, pin order, outline, placement and clock tree: 0 changes against 2.0's final DEF, with 56 listed cells with a clock pin added | sign-off frozen, goals, rebuilt |
| ECO on the released layout | no cell moved or removed, cells as the patch needs, pins, outline and clock tree kept | 2 cells added, 0 moved, 0 removed, 0 resized, 7 nets rerouted; pins, pin order, outline, placement and clock tree unchanged | | ECO 2: 211 cells; spares: 1,236 cells; of 2.0's cells 0 moved, 0 removed, 0 resized; 799 nets rerouted | sign-off frozen and goals |
| OCC after a one-cycle isolation pulse out of sequence | the valid lines of each domain, exactly | as the model at every offset k-4 to k+4 (1.0 fails at k+1) | the same, at 833 ps | the same, at 833 ps | bench, test=iso |
| core clock, setup at SS (func, func_sw_off) | 952 ps (833 ps), 30 ps uncertainty, 5% OCV | +42.8 ps | +40.9 ps | +40.7 ps | sign-off slack |
| hold at FF, all three modes | 8 ps uncertainty | +13.9 ps | +10.7 ps | +11.7 ps | sign-off slack |
| aclk and scan shift (100 MHz) | 525 MHz (600 MHz), met | met; scan_shift setup +3.96 ns | met; aclk +141.7 ps, scan_shift setup +4.71 ns | met; scan_shift setup +4.71 ns | sign-off slack |
| compare to enable, registered tag read data to data-macro enable | one cycle | +128.0 ps at SS (estimate, typical-only SRAM view; run closure_g) | +53.6 ps at SS at 833 ps (estimate, typical-only SRAM view; the router's timer on sign-off's SS parasitics) | not measured again | see `runs/grade_1g2.rst` |
| port budgets | 430/480/760 ps (377/420/665 ps) | met | met | met | sign-off sdc, slack |
| slew, capacitance, port buffers | within Liberty and SDC limits | all items pass | all items pass | all items pass | sign-off electrical |
| hit throughput | 8 micro-ops per cycle | 8.000 | 8.000 | 8.000 | bench, test=workload |
| latency, hit into an empty queue | at most 8 cycles | 7 cycles (checked exactly) | 7 cycles (checked exactly) | 7 cycles (checked exactly) | bench |
| power at the workload | | 108.3 mW | 126.6 mW | 126.6 mW | sign-off power |
| macro power | each macro at least 4 mW (4.57 mW) | 4.06 mW each | 4.66 mW each, 83.90 mW in all | 4.66 mW each, 83.90 mW in all | sign-off power, goals |
| static IR drop, VDD / VDD_SW / VSS | at most 2.4% at the workload's power | 1.00% / 1.02% / 1.35% at 108.3 mW | 1.37% / 0.91% / 1.58% at 126.6 mW | 1.37% / 0.91% / 1.58% at 126.6 mW | sign-off ir |
| VDD_SW bumps over the region | at least 4, the sites of 1.1 | 6 | 6, the same sites and feed points | 6, the same sites and feed points | check-targets, sign-off rebuilt |
| die | at most 66,190 um2 (and 315.09 x 210.06 um) | 66,188 um2 (315.09 x 210.06 um, 1.500 : 1) | 66,188 um2 (315.09 x 210.06 um, 1.500 : 1) | 66,188 um2 (315.09 x 210.06 um, 1.500 : 1) | sign-off goals |
| utilization | 62% | 62.3% at the floorplan, 63.3% placed | 62.4% at the floorplan, 63.2% placed | no placed stage; final 65.91%, at 2.0's final 65.67% plus ECO 2 and the spares (2.1) | floorplan report, check-floorplan |
| signal layers | M1 to M7 | M1 to M7, no router violation | M1 to M7, no router violation | M1 to M7, no router violation | sign-off routing |
| SLVT share | at most 35% of cells | 0% | 0% at synthesis, 0.4% of the final netlist (350 of 95,260 cells) | 0.4% of the final netlist (385 of 96,707 cells) | check-targets |
| synthesized cells | at most 110,000 | 68,256 for the patched RTL (1.0: 67,850), QUEUE_DEPTH 160 | 69,146, mapped to LVT | 69,579, mapped to LVT | synthesis |
| leakage that SLVT adds over LVT | reported | none | +4.6 uW at TT and +26 uW at SS, on 350 cells; the final netlist leaks 150 uW at TT | final netlist 152.7 uW at TT, 1,461 uW at SS; the spares add 1.5 and 14.8 uW | `make grade-1g2-leakage` |
| clamps on every net leaving VDD_SW | all | 530 of 530, all AND2x2_ASAP7_75t_R | 530 of 530, all AND2x2_ASAP7_75t_R | 530 of 530, all AND2x2_ASAP7_75t_R, and 6 spare clamps | check-clamps, check-upf |
| power intent held to the layout | passes | 4 of 4 items | 4 of 4 items | 4 of 4 items, the region's spares in PD_SW on VDD_SW | check-upf |
| power-down simulation on the final netlist | passes | passes; fails without the clear of ways 4-7 | the same | the same | check-power-down |
| scan shift through all 18 chains | passes | passes (1,056 to 1,057 flops, 393 on VDD_SW) | passes (2,314 shift cycles) | passes (chains 0 and 1 one flop longer, 27 spare flops off the chains) | check-scan |
| coverage | 90% of lines and branches | 100% of lines (616) and branches (239) | 100% of lines (616) and branches (239) | 100% of lines (619) and branches (239) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 (survivor below) | 29 of 30 and 20 of 20 (the same survivor) | 29 of 30 and 20 of 20 (the same survivor) | sign-off mutants |
| DRC | no class beyond a stock block's | 0 violations on 263 of the 704 windows, three draws (1.0: 141 windows) | 0 violations on 327 of the 704 windows, five draws | 0 violations on 271 of the 704 windows, three draws | sign-off drc, `--seed 1` to `--seed 4` |
| LVS | clean | 7 of 7 items: 0 opens of 87,178 nets (1.0: 87,176), 0 shorts | 7 of 7 items: 0 opens of 101,033 nets, 0 shorts | 7 of 7 items: 0 opens of 101,328 nets, 0 shorts | sign-off lvs |
| quota test after an isolation pulse (2.1) | the occupancy that the clear leaves | | | ECO 1 corner bench 370 of 370 (2.0: 354, the 16 listed misses) | `make eco2-corners`, `eco1-corners` |
| spare reach (2.1) | each gate kind of the cell's domain within 30 um, flop and clock gate within 60 um | | | 27.0 um and 56.5 um at most, 78 clusters | check-spares |
| spare cost (2.1) | at most 1% of the standard-cell area | | | 0.897% (124.6 um2) | check-spares |
| metal-only dry run (2.1) | base layers unchanged, equivalent, LVS and timing clean | | | four edits; frozen base_layers, equiv, LVS, timing (setup +40.7 ps, hold +11.7 ps) and the project's checks pass | `make eco2-metal-signoff`, `eco2-metal-checks` |

The DRC deck of this kit runs on sample windows of the die, a fifth of them in each run, weighted toward
the windows with more wires; for 1.1 the release run and two further draws together checked 263 of the
704 (`runs/drc_windows_1.1.csv`), and for 2.0 the release run and four further draws checked 327
(`runs/drc_windows_2.0.csv`). It judges the markers of 13 rules that stock blocks also break (14 or 15
on the layout of 2.0) as the kit's, not the block's. LVS traces metal and vias from every pin through
the layout and compares the connections with the netlist, with no device extraction, since ASAP7 has no LVS deck. Figures that rest
on the SRAM's typical-only timing and power views are estimates.

## Releases

Release 2.1 is release 2.0 with one respin of its base layers, made as an ECO on 2.0's routed database
(`runs/eco2.rst`). ECO 2 mends review row EC-2: after a one-cycle isolation pulse with the upper group
on, the quota test of a beat that meets the clear in slot k or k+1 now reads the occupancy that the clear
leaves, as the reference model has it. `eco/eco2_test.patch` puts the rule into the specification of
2.1, and `eco/eco2_fix.patch` adds two registers to the allocator. `make eco2` applies both patches on
top of those of 1.1 to a copy of the sources in `build/eco2/src`, synthesizes it at 833 ps, copies the
fix's cones into 2.0's final database beside the allocator (211 cells, `flow/eco2.tcl`), and adds 78
clusters of spare cells and six spare clamps into fill (`flow/spares.tcl`), with no cell of 2.0 moved,
resized or removed. Its DEF, GDS and netlist are in `build/eco2/final/`, `make eco2-handoff` writes its
views (`runs/handoff_manifest_2.1.tsv`), and `doc/integration.rst` says where the spares are and how a
metal-only fix is made. The design commit of 2.1 is `c7548b4`, signed off by the release run on a fresh
clone of it, which also rebuilt 1.0, 1.1 and 2.0 and repeated every hash of their manifests. The commits
after it add the metal-only dry run of the spares (`flow/metal_eco.tcl`, `make eco2-metal`), a report of
the fix's paths and the records; none of them changes what a release builds.

Release 2.0 is the block of 1.1 at the core's 1.2 GHz grade: 833 ps at SS, `aclk` at 1.666 ns, port
budgets that keep their share of the period, and every other target of 1.0. The RTL is that of 1.1 (the
sources of 1.0 with both patches of `eco/`), copied to `build/grade_1g2/src` as the ECO's copy is, and
not changed. Synthesis at 833 ps maps it to LVT, repair may take SLVT, and the layout keeps 1.1's pins
(`flow/pins_1g2.tcl`, written from 1.1's final DEF), macro places, switched region and bump sites. Its
settings are in `flow/config_1g2.mk`, `flow/grade_1g2.mk`, `constraints/*_1g2.sdc` and
`signoff/larkana_uoc_1g2.toml`; `make grade-1g2` builds it in `build/grade_1g2/final/` and
`make grade-1g2-handoff` its views in `build/grade_1g2/handoff/` (`runs/handoff_manifest_2.0.tsv`). The
design commit of 2.0 is `2e1e272`, signed off by the release run on a fresh clone of it, which also
rebuilt 1.0 and 1.1 and repeated every hash of their manifests. The commits after it run CI in two
lanes, add the ECO 1 corner bench with its listed miss (review row EC-2), and bring the run records and
documents; none of them changes what a release builds.

Release 1.1 is release 1.0 with ECO 1, which mends the occupancy count after a one-cycle isolation pulse
out of sequence (review row EC-1). The patches in `eco/` settle the outcome of that cycle in the
specification, bring the reference model and a test of every pulse offset around a beat's slots, and
drop the allocator's occupancy move of an upper install that meets `iso_q`. `make eco1` applies them to a
copy of the sources in `build/eco1/src`, synthesizes that copy, and adds two OA21 gates to the routed
database of 1.0 without moving or removing any of its cells (`runs/eco1.rst`). Its DEF, GDS and netlist
are in `build/eco1/final/`, and `make eco1-handoff` writes its hand-off views to `build/eco1/handoff/`.
The design commit of 1.1 is `b711d87`, signed off by the release run on a fresh clone of it.

Release 1.0 is built by `make final` in `build/final/` and `make handoff` writes its views to
`build/handoff/`. Its sources and layout are those of commit `a1d2f9b`. Since then the constraints take
the period and budgets from a table of grades, synthesis may be told which flavours it maps to, and the
floorplan script may be given fixed pins and a fixed west strip, each with the values of 1.0 as the
default. The release run of 2.0 rebuilt 1.0 and 1.1 from a fresh clone of `2e1e272` and repeated every
hash of their manifests (`runs/handoff_manifest.tsv`, `runs/handoff_manifest_1.1.tsv`), the SDC and
Liberty views included, so both are unchanged. The manifest of 1.1 now names that clean commit; the
earlier one named `b711d87` with a dirty tree, because it was written after sign-off had rewritten
`runs/signoff.csv`.

Closed in 2.1: SIGNOFF PASS of `larkana_uoc_1g2_eco2` in `func`, `func_sw_off` and `scan_shift` from a
clean checkout, with 2.0's pins, pin order, outline, placement and clock tree frozen (the 56 added cells
with a clock pin listed by name) and setup and hold beside 2.0's (+40.7 ps against +40.9 ps, +11.7 ps
against +10.7 ps); the ECO 1 corner bench with no miss on 2.1's RTL and the locked bench at 833 ps; the
project's own checks on the same layout, the spare check among them, each with its run on a bad input;
the metal-only dry run, recorded with its sign-off groups and the project's checks; a rebuild of 1.0,
1.1 and 2.0 in the same run that repeated every hash of their manifests; CI with the respin on its own
layout of the grade. `signoff/pending` keeps EC-2 for 1.1 and 2.0 only.

Closed in 2.0: SIGNOFF PASS of `larkana_uoc_1g2` in `func`, `func_sw_off` and `scan_shift`
from a clean checkout, with the grade's frozen pins, pin order and outline, its goals (die width and
height, macro power, throughput) and its feed points equal to those of 1.1; the project's own checks on
the same layout (scan shift, four-state reset, power-down, clamps, UPF, targets, routed gates, views),
each with its run on a bad input, and the SLVT share and leakage counted at synthesis and on the final
netlist; a rebuild of 1.0 and 1.1 in the same run that repeated every hash of their manifests; CI with
the grade's flow through routing and the equivalence of its layout with its RTL. No RTL change and no
new timing exception was needed. `tb/pending` holds no row of the project's, and `signoff/pending` one
row of a project's own check, the ECO 1 corner bench (EC-2 below), which no sign-off check reads.

Open or not checked, with the reason:
- The DRC deck draws a fifth of the die's windows in each run, favouring those with more wires. The
  release run of 2.0 and four further draws on its GDS checked 327 of the 704 windows (46.4%) with no
  violation, and the release run of 2.1 and two further draws 271 (38.5%); the rest of the die was not
  checked, the sparse windows at its edges and over the macros least. For 1.1 three draws checked 263
  windows. LVS on ASAP7
  traces metal to every pin without extracting devices.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only views, so they are
  estimates. The compare-to-enable figure of 2.0 is the router's timer on sign-off's parasitics, not a
  sign-off item of its own.
- The layout flow does not read the UPF, since the router's UPF reader stops at its supply commands. The
  project's UPF check holds the file to the final netlist and DEF; no UPF-aware tool has read it.
- One mutant survives in every release: a stuck clamp enable on bit 0 of the clamp bus, a scan output
  bit that the RTL ties low, which no test at the ports can see.
- The ECO 1 corner bench (`make eco1-corners`, in CI) fails 16 of its 370 cases on the RTL of 1.1 and
  2.0 (2.1 mends it, and `make eco2-corners` passes all 370), listed in `tests/cases/eco1_corners_misses.txt` and `signoff/pending` (review row EC-2). In the
  SoC error case of an isolation pulse with the upper group on, with `iso_q` high in a beat's slot k or
  k+1, the quota test in k+1 reads the occupancy from before the clear, since `u_alloc.at_quota_q` is
  registered a cycle ahead. A domain that was at quota only through its lines in ways 4-7 then has the
  beat dropped where the reference model installs it. The interface text does not say which occupancy
  that test reads. The outcome is a dropped fill.
- The bench covers what the locked isolation test left out (pulses at k-4 to k+4 into each of ways 4-7,
  occupancy carried into later quota decisions, a pulse meeting a duplicate held in ways 4-7, the
  pseudo-LRU touch of a cancelled install, through the hierarchy, since no later victim choice can show
  it). Still not run: a beat whose slot is pushed by queue space or by command holds (the model places
  slots without them), isolation with `test_mode` high, and any of these cases on a gate-level netlist.
- Global routing leaves edges one or two tracks over the derated capacity at the macro pin edges, 95 in
  1.0 and 222 in 2.0, none over the real capacity; detailed routing is clean.
- The hold margin of 2.0 is thinner than that of 1.1 (+10.7 ps against +13.9 ps), at the same `fl_uops`
  inputs captured straight into the fill entries.
- `make signoff` with all four releases was not run as one command; the release run of 2.1 signed off
  2.1 and rebuilt the views of 1.0, 1.1 and 2.0, whose whole sign-off rests on their own release runs.
- The spares were tried by one metal-only dry run of four edits from one cluster and one region spare;
  no spare clock gate and no spare clamp was used. What a metal fix cannot do with them (a new size or
  Vt, more than a cluster holds nearby, more than six signals out of the region) is listed in
  `runs/eco2.rst`. Reach is measured in a straight line from centre to centre.
- CI takes about 45 minutes (48 in a dry run of `.ci/run` on a fresh clone of `c7548b4` with an empty
  HOME and environment, 32 steps passed, beside the release run's flow and two sign-off DRC runs on the
  same machine), above the aim of 30 minutes, since it builds three layouts and the respin of 2.1; the
  steps run in three lanes. It judges opens
  and shorts only through the sign-off command's routing check, which runs outside CI, as do the
  mutants and coverage of the patched copies.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: synthesis with the cell-count and SLVT bound, the testbench and mutants through the
sign-off command, the layout flow at full size through routing, the routed ECO, fill and GDS, the hand-off
views, the early sign-off check on the placed design, equivalence of the layout's netlist with the RTL,
and the project's own checks (floorplan, routed gates, scan shift, four-state reset, power-down, clamps,
power intent, targets, hand-off views), each with its run on a bad input. For release 1.1 it then runs
the ECO's test on the RTL of 1.0, where it must fail, the patched copy's testbench, the ECO 1 corner bench
on the patched copy and on the RTL of 1.0, the ECO on the routed
database that CI has just built, the equivalence of the ECO's layout with the patched RTL, and the
project's own checks on that layout. For release 2.0 it runs the grade's testbench at 833 ps, its
synthesis and layout flow at full size through routing, fill and GDS, the early sign-off check on its
placed design, the equivalence of its layout with its RTL, the project's own checks and hand-off views on
its layout, and a comparison of the views of 1.0 and 1.1 that it has just built with their recorded
manifests, which must fail on a changed hash. For release 2.1 it runs the locked bench and the ECO 1
corner bench on 2.1's RTL, with no miss allowed, its synthesis, the respin (ECO 2 and the spares) on the
grade's layout that CI has just built, its equivalence with 2.1's RTL, and the project's checks on it,
the spare check and its fault run among them. The steps that build only the grade and 2.1's respin run in
a second lane, and the RTL steps of 2.1 with the mutants of 1.0 in a third, beside those of 1.0 and 1.1.
Other targets:

| target | what it does |
|---|---|
| `make synth` | RTL to `build/synth/larkana_uoc.v` |
| `make place`, `make finish`, `make final` | layout through placement, through GDS, and the final DEF, GDS and netlist |
| `make bench`, `make mutants`, `make coverage` | the sign-off command's function checks |
| `make early` | constraints and taps on the placed design |
| `make equiv` | the last netlist of the flow against the RTL |
| `make check` | the project's own checks |
| `make constants-report` | every net that a mode holds constant, with its buffers, slew and load at SS |
| `make handoff` | GDS, LEF, DEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, UPF and `MANIFEST` in `build/handoff/` |
| `make eco1` | release 1.1: the patched sources, their synthesis and the ECO on the released layout, with its DEF, GDS and netlist in `build/eco1/final/` |
| `make eco1-bench`, `make eco1-bench-on-1.0` | the patched copy's testbench, and the ECO's test on the RTL of 1.0, which passes only when the test fails there |
| `make eco1-corners`, `make eco1-corners-on-1.0` | the ECO 1 corner bench on the patched copy, which passes when exactly the listed cases fail, and on the RTL of 1.0, which passes only when further cases fail there |
| `make eco1-equiv`, `make eco1-checks`, `make eco1-handoff` | equivalence, the own checks and the hand-off views of the ECO's layout |
| `make grade-1g2`, `make grade-1g2-synth`, `make grade-1g2-place` | release 2.0: the grade's sources, synthesis at 833 ps and layout, with its DEF, GDS and netlist in `build/grade_1g2/final/` |
| `make grade-1g2-bench`, `grade-1g2-equiv`, `grade-1g2-early`, `grade-1g2-checks`, `grade-1g2-handoff` | the grade's testbench, equivalence, early check, own checks and hand-off views |
| `make grade-1g2-leakage` | cells and leakage by Vt of 1.1's and the grade's netlists, and what SLVT adds |
| `make classes-report` | failing setup endpoints by class and the compare-to-enable paths, in `FLOW_MODE` |
| `make check-manifests` | a rebuild of the views of 1.0 and 1.1 against their recorded manifests |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of 1.0, 1.1, 2.0 and 2.1 in turn, each with the own checks and the hand-off views (`RELEASES` names fewer) |
| `make release-2.0` | the release run of 2.0: the rebuild of 1.0 and 1.1 against their manifests, then the grade's views, checks and sign-off |
| `make eco2`, `make eco2-synth` | release 2.1: the sources with ECO 2, their synthesis, and the respin of 2.0's layout, with its DEF, GDS and netlist in `build/eco2/final/` |
| `make eco2-bench`, `eco2-corners`, `eco2-equiv`, `eco2-checks`, `eco2-handoff`, `eco2-leakage`, `eco2-paths` | 2.1's testbench, corner bench, equivalence, own checks (the spare check among them), hand-off views, leakage and the slack of the fix's paths |
| `make eco2-metal`, `eco2-metal-signoff`, `eco2-metal-checks` | the metal-only dry run of the spares on a scratch copy of 2.1, its sign-off groups and the project's checks on it |
| `make release-2.1` | the release run of 2.1: the rebuild of 1.0, 1.1 and 2.0 against their manifests, then 2.1's corner bench, views, checks, leakage and sign-off |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |

Synthesis, the flow's stages and the hand-off views restart on the content of their inputs, so a
checkout laid anew over a kept build folder reruns nothing, and an edited script reruns its stage and
those after it. The project needs the installed sign-off command `signoff`, which judges every result:
only SIGNOFF PASS is signed off. Synthesis, place and route, simulation and equivalence run through the
make variables of `tools/tools.mk`; `tools/README.rst` gives the tools, their versions and which runs each
step. `build/` is meant to be a link to a cache folder; CI makes it a plain folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | the behavioural model of the SRAM macro |
| `model/` | the reference model and the protocol models |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | unit testbenches and the project's own checks |
| `eco/` | the patches of release 1.1, which 2.0 and 2.1 apply too, and those of ECO 2 in 2.1: the settled specification (with the model and test for 1.1) and the RTL fix |
| `constraints/` | SDC by clock, interface and mode, the grades' periods and budgets, and the 1.2 GHz grade's modes |
| `flow/` | floorplan, power grid, scan, clock tree, ECO and hand-off scripts and settings, the 1.2 GHz grade's settings and pins, and the respin of 2.1 (ECO 2, spares, metal-only dry run) |
| `upf/` | the power intent |
| `signoff/` | sign-off configurations of 1.0, 1.1, 2.0, 2.1 and the metal-only dry run, the settings that 1.0 and 1.1 share, the locked limits of both grades |
| `runs/` | the table of runs, run records, pictures and sign-off excerpts |
| `tools/` | everything that names a particular tool |
