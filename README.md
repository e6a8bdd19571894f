# Larkana-UOC

Larkana-UOC is the security-partitioned micro-op cache of a server core. It holds 4,096 decoded micro-ops
in 64 sets of 8 ways, each line up to eight 64-bit micro-ops, and delivers eight micro-ops a cycle on hits
to rename through a 160-entry op queue. Every line is tagged with its virtual address, context, domain and
privilege, and per-domain way masks, quotas and counters divide the capacity between tenants. Ways 4 to 7
sit on a switched supply (VDD_SW) with their own grid and clamps. The block is one flat level,
`larkana_uoc`, with 18 fakeram7_64x256 macros, in ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C), and
in a 1.2 GHz grade (833 ps) with the same function, outline and pins. Release 2.1 is that grade with one
respin of its base layers: a functional fix (ECO 2) and spare cells for later fixes in metal alone.
Release 2.2 is 2.1 rebuilt from RTL with clock gates by structure, which cut the logic's power on the
peak workload from 42.7 mW to 19.2 mW with the same function cycle for cycle. Release 2.3, in progress, is
2.2 rebuilt from the same RTL with its hold repair brought down from 23,300 buffers to about 2,100.
Release 2.4, in progress, is 2.3's flow on 2.2's RTL with five faults of order mended (a power-down
that could hang behind a command, a WAY_DISABLE change whose flush let later traffic run first, a beat
slot lost to a power-down request, a command that could pass the flush that a starting power-down waits
for, a beat accepted as a WAY_DISABLE change takes effect that lost its place ahead of the flush) and a
hand-off netlist and UPF that name the same switched domain.

![Routed layout of release 2.0](runs/routed_1g2.png)

![Spare cells and the cells of ECO 2 on the routed layout of release 2.1](runs/eco2_spares.png)

![Routed layout of release 2.2, clock gates in red and spares in yellow](runs/power_2.2.png)

![Routed layout of 2.3's working build, hold buffers in red and spares in yellow](runs/area_2.3.png)

![Routed layout of 2.4's working build, hold buffers in red and spares in yellow](runs/fix_2.4.png)

The specification is in `doc/plan.rst` (design, floorplan, clocking, budgets, the 1.2 GHz grade) and
`doc/interface.rst` (ports, registers and the order of events). `doc/integration.rst` holds the notes for
chip integration, and `doc/design_review.rst` the review table. Release 1.1 is release 1.0 with one
functional ECO on its routed layout (`eco/`, `runs/eco1.rst`); its specification is that of 1.0 with the
patch in `eco/eco1_test.patch`. Release 2.0 is 1.1 closed at 1.2 GHz (`runs/grade_1g2.rst`). Release 2.1
is 2.0 with ECO 2 and spare cells (`runs/eco2.rst`); its specification is that of 2.0 with the patch in
`eco/eco2_test.patch`. Release 2.2 is 2.1 with the clock gates of `eco/lp_gates.patch`
(`runs/power_2.2.rst`); its specification is that of 2.1, since the patch changes no port, register or
cycle.

## Targets and results

The 1.1 column is from the release run of 1.1, `make signoff SIGNOFF_ARGS=--record` on a fresh clone of
commit `b711d87` (record in `runs/eco1.rst`); where 1.0 differs, its figure follows in brackets. The 2.0
column is from the release run of 2.0, `make release-2.0 SIGNOFF_ARGS=--record` on a fresh clone of
commit `2e1e272` with an empty build folder (record in `runs/grade_1g2.rst`). Both wrote their figures to
`runs/signoff.csv`; `runs/runs.csv` is the table of layout runs. Where a target of 2.0 differs, the
second column gives it in brackets. The 2.1 column is from the release run of 2.1,
`make release-2.1 SIGNOFF_ARGS=--record` on a fresh clone of commit `c7548b4` with an empty build folder
(record in `runs/eco2.rst`); 2.1 is held to the targets of 2.0 and to those of the rows marked 2.1. The
2.2 column is from the release run of 2.2, `make release-2.2 SIGNOFF_ARGS=--record` on a fresh clone of
commit `5ff2273` with an empty build folder (record in `runs/power_2.2.rst`); 2.2 is held to the targets
of 2.1 and to those of the rows marked 2.2, and where a row marked 2.1 names 2.1's figure as 2.2's
bound, the 2.2 column says so.

| target | required (2.0) | 1.1 | 2.0 | 2.1 | 2.2 | from |
|---|---|---|---|---|---|---|
| sign-off, modes `func`, `func_sw_off`, `scan_shift` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable (1.0 the same) | SIGNOFF PASS, 30 checks passed, 4 not applicable | SIGNOFF PASS, 30 checks passed, 4 not applicable | SIGNOFF PASS, 30 checks passed, 4 not applicable | release runs |
| drop-in of 2.0 in 1.1's place | (pins, pin order and outline of 1.1) | | pins, pin order and outline: 0 changes against 1.1's final DEF; the same macro places and bump feed points | pins, pin order, outline, placement and clock tree: 0 changes against 2.0's final DEF, with 56 listed cells with a clock pin added | pins, pin order and outline: 0 changes against 2.1's final DEF; the same macro places, region, bump sites and feed points | sign-off frozen, goals, rebuilt |
| ECO on the released layout | no cell moved or removed, cells as the patch needs, pins, outline and clock tree kept | 2 cells added, 0 moved, 0 removed, 0 resized, 7 nets rerouted; pins, pin order, outline, placement and clock tree unchanged | | ECO 2: 211 cells; spares: 1,236 cells; of 2.0's cells 0 moved, 0 removed, 0 resized; 799 nets rerouted | a new base from RTL | sign-off frozen and goals |
| OCC after a one-cycle isolation pulse out of sequence | the valid lines of each domain, exactly | as the model at every offset k-4 to k+4 (1.0 fails at k+1) | the same, at 833 ps | the same, at 833 ps | the same, at 833 ps | bench, test=iso |
| core clock, setup at SS (func, func_sw_off) | 952 ps (833 ps), 30 ps uncertainty, 5% OCV | +42.8 ps | +40.9 ps | +40.7 ps | +40.1 ps | sign-off slack |
| hold at FF, all three modes | 8 ps uncertainty | +13.9 ps | +10.7 ps | +11.7 ps | +7.8 ps (row P2-2) | sign-off slack |
| aclk and scan shift (100 MHz) | 525 MHz (600 MHz), met | met; scan_shift setup +3.96 ns | met; aclk +141.7 ps, scan_shift setup +4.71 ns | met; scan_shift setup +4.71 ns | met; scan_shift setup +3.88 ns | sign-off slack |
| compare to enable, registered tag read data to data-macro enable | one cycle | +128.0 ps at SS (estimate, typical-only SRAM view; run closure_g) | +53.6 ps at SS at 833 ps (estimate, typical-only SRAM view; the router's timer on sign-off's SS parasitics) | not measured again | +50.2 ps at SS (estimate; the router's timer on sign-off's SS parasitics) | see `runs/grade_1g2.rst` |
| port budgets | 430/480/760 ps (377/420/665 ps) | met | met | met | met | sign-off sdc, slack |
| slew, capacitance, port buffers | within Liberty and SDC limits | all items pass | all items pass | all items pass | all items pass | sign-off electrical |
| hit throughput | 8 micro-ops per cycle | 8.000 | 8.000 | 8.000 | 8.000 | bench, test=workload |
| latency, hit into an empty queue | at most 8 cycles | 7 cycles (checked exactly) | 7 cycles (checked exactly) | 7 cycles (checked exactly) | 7 cycles (checked exactly) | bench |
| power at the workload | | 108.3 mW | 126.6 mW | 126.6 mW | 103.1 mW, of which logic 19.18 mW (at most 32.0) | sign-off power |
| macro power | each macro at least 4 mW (4.57 mW) | 4.06 mW each | 4.66 mW each, 83.90 mW in all | 4.66 mW each, 83.90 mW in all | 4.66 mW each, 83.90 mW in all | sign-off power, goals |
| static IR drop, VDD / VDD_SW / VSS | at most 2.4% at the workload's power | 1.00% / 1.02% / 1.35% at 108.3 mW | 1.37% / 0.91% / 1.58% at 126.6 mW | 1.37% / 0.91% / 1.58% at 126.6 mW | 0.98% / 1.40% / 2.06% at 103.1 mW | sign-off ir |
| VDD_SW bumps over the region | at least 4, the sites of 1.1 | 6 | 6, the same sites and feed points | 6, the same sites and feed points | 6, the same sites and feed points | check-targets, sign-off rebuilt |
| die | at most 66,190 um2 (and 315.09 x 210.06 um) | 66,188 um2 (315.09 x 210.06 um, 1.500 : 1) | 66,188 um2 (315.09 x 210.06 um, 1.500 : 1) | 66,188 um2 (315.09 x 210.06 um, 1.500 : 1) | 66,188 um2 (315.09 x 210.06 um, 1.500 : 1) | sign-off goals |
| utilization | 62% | 62.3% at the floorplan, 63.3% placed | 62.4% at the floorplan, 63.2% placed | no placed stage; final 65.91%, at 2.0's final 65.67% plus ECO 2 and the spares (2.1) | 59.7% at the floorplan, 60.3% placed (band 58.7% to 65% from 2.2's synthesized area); final 64.08% | floorplan report, check-floorplan |
| signal layers | M1 to M7 | M1 to M7, no router violation | M1 to M7, no router violation | M1 to M7, no router violation | M1 to M7, no router violation | sign-off routing |
| SLVT share | at most 35% of cells | 0% | 0% at synthesis, 0.4% of the final netlist (350 of 95,260 cells) | 0.4% of the final netlist (385 of 96,707 cells) | 0% at synthesis, 0.8% of the final netlist (686 of 81,086 cells) | check-targets |
| synthesized cells | at most 110,000 | 68,256 for the patched RTL (1.0: 67,850), QUEUE_DEPTH 160 | 69,146, mapped to LVT | 69,579, mapped to LVT | 49,206, mapped to LVT | synthesis |
| leakage that SLVT adds over LVT | reported | none | +4.6 uW at TT and +26 uW at SS, on 350 cells; the final netlist leaks 150 uW at TT | final netlist 152.7 uW at TT, 1,461 uW at SS; the spares add 1.5 and 14.8 uW | final netlist 151.9 uW at TT, 1,438.5 uW at SS; SLVT adds +8.3 and +46.6 uW; the spares add 1.4 and 13.3 uW | `make grade-1g2-leakage` |
| clamps on every net leaving VDD_SW | all | 530 of 530, all AND2x2_ASAP7_75t_R | 530 of 530, all AND2x2_ASAP7_75t_R | 530 of 530, all AND2x2_ASAP7_75t_R, and 6 spare clamps | 530 of 530, all AND2x2_ASAP7_75t_R, and 6 spare clamps | check-clamps, check-upf |
| power intent held to the layout | passes | 4 of 4 items | 4 of 4 items | 4 of 4 items, the region's spares in PD_SW on VDD_SW | 4 of 4 items, the staging gates of `u_wg_hi` in PD_SW | check-upf |
| power-down simulation on the final netlist | passes | passes; fails without the clear of ways 4-7 | the same | the same | the same, with the gates in | check-power-down |
| scan shift through all 18 chains | passes | passes (1,056 to 1,057 flops, 393 on VDD_SW) | passes (2,314 shift cycles) | passes (chains 0 and 1 one flop longer, 27 spare flops off the chains) | passes (every gated flop shifting; 2,314 shift cycles) | check-scan |
| coverage | 90% of lines and branches | 100% of lines (616) and branches (239) | 100% of lines (616) and branches (239) | 100% of lines (619) and branches (239) | 100% of lines and branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 (survivor below) | 29 of 30 and 20 of 20 (the same survivor) | 29 of 30 and 20 of 20 (the same survivor) | 28 of 30 and 20 of 20 (the same survivor, and one that the register unit bench kills, row P2-1) | sign-off mutants |
| DRC | no class beyond a stock block's | 0 violations on 263 of the 704 windows, three draws (1.0: 141 windows) | 0 violations on 327 of the 704 windows, five draws | 0 violations on 271 of the 704 windows, three draws | 0 violations on 304 of the 704 windows, five draws | sign-off drc, `--seed 1` to `--seed 4` |
| LVS | clean | 7 of 7 items: 0 opens of 87,178 nets (1.0: 87,176), 0 shorts | 7 of 7 items: 0 opens of 101,033 nets, 0 shorts | 7 of 7 items: 0 opens of 101,328 nets, 0 shorts | 7 of 7 items: 0 opens of 85,844 nets, 0 shorts | sign-off lvs |
| quota test after an isolation pulse (2.1) | the occupancy that the clear leaves | | | ECO 1 corner bench 370 of 370 (2.0: 354, the 16 listed misses) | ECO 1 corner bench 370 of 370 | `make eco2-corners`, `eco1-corners` |
| spare reach (2.1) | each gate kind of the cell's domain within 30 um, flop and clock gate within 60 um | | | 27.0 um and 56.5 um at most, 78 clusters | 25.8 um and 52.8 um at most, 68 clusters (2.2 as 2.1) | check-spares |
| spare cost (2.1) | at most 1% of the standard-cell area | | | 0.897% (124.6 um2) | 113.7 um2, 0.894% (2.2: at most 2.1's 124.6 um2) | check-spares |
| metal-only dry run (2.1) | base layers unchanged, equivalent, LVS and timing clean | | | four edits; frozen base_layers, equiv, LVS, timing (setup +40.7 ps, hold +11.7 ps) and the project's checks pass | two spare flops on free-running leaves; frozen base_layers, equiv, LVS and the project's checks pass, and each flop follows its D on the workload (2.2) | `make eco2-metal-signoff`, `eco2-metal-checks` |
| logic power on the workload (2.2) | at most 32.0 mW (2.1: 42.7 mW) | | | 42.72 mW | 19.18 mW | sign-off power, goals |
| 2.2's RTL against 2.1's, every output in every cycle (2.2) | a sequential proof | | | | proved by the checker with every gate taken as its enable (5,348 of 5,348 points) and by Yosys and ABC on the two RTLs; co-simulation of 16,000,000 cycles | `make lp-seq-equiv`, `lp-cosim` |
| clock and port skew (2.2) | beside 2.1's | | | 27.2 ps, 19.6 ps | 45.5 ps, 25.7 ps (10.8 ps in `func`; open, row P2-2) | sign-off clocks |
| spare flop and clock gate to a free-running leaf (2.2) | within 60 um, in their own domain | | | | 51.3 um at most (34.9 um in PD_SW), 5 spare clock buffers | check-spares |

Release 2.3 is held to the targets of 2.2 and to those below; its column is from `make ar-signoff
SIGNOFF_ARGS=--record` and `make ar-checks` on the working build of commit `048a529`, not from a release
run (record in `runs/area_2.3.rst`).

| target (2.3) | required | 2.2 | 2.3, working build |
|---|---|---|---|
| sign-off, modes `func`, `func_sw_off`, `scan_shift` | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 30 checks passed, 4 not applicable |
| standard-cell area | at most 12,000 um2 | 12,718.3 um2 | 10,941.4 um2 |
| logic power on the workload | at most 20.0 mW, macros at least 82.28 mW | 19.18 mW, macros 83.91 mW | 19.16 mW, macros 83.91 mW (103.06 mW in all) |
| hold buffers, hold cells and lock-up latches | at most 900 um2 (the project's count) | 23,300 buffers, 1,957.9 um2 | 2,123 buffers, 171.4 um2; no hold cell, no latch |
| setup at SS | beside 2.2's | +40.1 ps | +39.8 ps |
| hold at FF | at least 2.2's +7.8 ps, aiming at 2.1's +11.7 ps | +7.8 ps | +5.5 ps, `fl_uops[77]` into the fill entries (missed, `signoff/pending`) |
| port skew | at most 2.2's, aiming at 2.1's 19.6 ps | 25.7 ps (10.8 ps in `func`) | 40.3 ps (40.1 ps in `func`, limit 41.65 ps; missed, `signoff/pending`) |
| spread of register clocks at SS | at most 2.2's, aiming at 2.1's | 47.0 ps (sign-off's own figure 45.5 ps) | 62.7 ps (missed); both by the router's timer on sign-off's parasitics without derates |
| static IR drop, VDD / VDD_SW / VSS | at most 2.4%, VSS at most 2.2's 2.06% | 0.98% / 1.40% / 2.06% | 0.98% / 1.05% / 1.45% |
| drop-in | pins, pin order and outline of 2.2 | | 0 changes against 2.2's final DEF; the LEF is 2.2's byte for byte |
| function | 2.2's sources and patches | | 13 of 13 RTL files equal 2.2's (`make ar-src-check`); locked bench at 833 ps; equivalence and gate-level runs pass |
| compare to enable, staging into the SRAMs | | +50.2 ps at SS, +9.0 ps at FF | +55.8 ps at SS, +8.1 ps at FF (estimates; the router's timer on sign-off's parasitics) |
| scan | 18 chains, the switched domain's on its own two | 18 chains shifted | 18 chains of 1,056 to 1,057 and 393 flops shifted (2,314 cycles); no lock-up latch |
| leakage of the final netlist, TT / SS | reported | 151.9 / 1,438.5 uW, SLVT 686 cells | 118.4 / 1,106.2 uW, SLVT 895 cells (1.5%) |
| spares | 2.2's kinds and reach, at most 124.6 um2 | 113.7 um2, 68 clusters | 107.9 um2 (0.986%), 65 clusters; flop and clock gate at most 41.8 um from a free-running leaf |
| DRC, LVS | as every release | 304 of 704 windows over five draws | 0 violations on 141 windows (one draw); LVS 0 opens, 0 shorts |

Release 2.4 is held to the targets of 2.3 and to those below; its column is from `make fix-signoff
SIGNOFF_ARGS=--record`, `make fix-checks` and `make fix-handoff` on the working build of commit
`98e496f`, not from a release run (record in `runs/fix_2.4.rst`).

| target (2.4) | required | 2.3, working build | 2.4, working build |
|---|---|---|---|
| sign-off, modes `func`, `func_sw_off`, `scan_shift` | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 30 checks passed, 4 not applicable |
| order of a power-down drain, a WAY_DISABLE flush and a beat's slot | as "Larkana-UOC interface" of 2.4, sections Flow control, Domain commands, Where requests meet, Register timing, Power handshake | 7 of 7 order tests fail (one hangs) | 7 of 7 pass (`make order-bench`), among them drain_race, 98 cases of a command, a WAY_DISABLE change and a power-down request within three cycles, which hangs without `eco/order_drain_fix.patch`, and change_beat, 35 cases of a beat around the change with a command and a request, which hangs without `eco/order_beat_fix.patch`; the locked bench 15 of 15, the ECO 1 corner bench 370 of 370 |
| hand-off netlist and UPF | PD_SW names the instance that holds every cell on VDD_SW; the clamp cell declared | flat netlist; PD_SW names no instance | `u_wg_hi` kept as module `larkana_uoc_wg_hi` (4,188 cells), clamp cell declared; strict UPF check 4 of 4, fails on the flat pair; hand-off netlist equivalent to the RTL |
| standard-cell area | at most 12,000 um2 | 10,941.4 um2 | 10,943.6 um2 |
| logic power on the workload | at most 20.0 mW, macros at least 82.28 mW | 19.16 mW | 19.13 mW, macros 83.90 mW (103.04 mW in all) |
| hold buffers | at most 900 um2 | 2,123, 171.4 um2 | 1,787, 145.0 um2 |
| setup at SS | beside 2.2's +40.1 ps | +39.8 ps | +32.3 ps, 7.8 ps under 2.2's |
| hold at FF | at least 2.2's +7.8 ps | +5.5 ps (missed) | +4.0 ps, a staging register into a data macro of the region (missed, `signoff/pending` row fix-hold) |
| port and clock skew | at most 2.2's 25.7 ps and 45.5 ps | port 40.3 ps, clock 61.9 ps (missed) | port 27.8 ps in `scan_shift`, 20.5 ps in `func`; clock 51.4 ps (missed, `signoff/pending` row fix-skew) |
| register clock slew at TT | at most 60 ps | | 38.2 ps, with a feed buffer at the tap of the one spare clock buffer that lay 85.4 um from the tree |
| static IR drop, VDD / VDD_SW / VSS | at most 2.4%, VSS at most 2.06% | 0.98% / 1.05% / 1.45% | 0.98% / 0.74% / 1.46% |
| drop-in | pins, pin order and outline of 2.2 | 0 changes | 0 changes against 2.2's final DEF |
| spares | 2.2's kinds and reach, at most 124.6 um2 | 107.9 um2, 65 clusters | 118.6 um2 (1.084% of the cells' area), 72 clusters, the gates' sizes taken from cells that drive no clock net |
| leakage of the final netlist, TT / SS | reported | 118.4 / 1,106.2 uW, SLVT 895 cells | 117.5 / 1,101.0 uW, SLVT 819 cells (1.4%) |
| DRC, LVS, mutants, coverage | as every release | | 0 violations on 280 of 704 windows (four draws, `runs/drc_windows_2.4.csv`); 0 opens of 64,549 nets, 0 shorts; 28 of 30 and 20 of 20; 100% of lines and branches |

The DRC deck of this kit runs on sample windows of the die, a fifth of them in each run, weighted toward
the windows with more wires; for 1.1 the release run and two further draws together checked 263 of the
704 (`runs/drc_windows_1.1.csv`), and for 2.0 the release run and four further draws checked 327
(`runs/drc_windows_2.0.csv`). It judges the markers of 13 rules that stock blocks also break (14 or 15
on the layout of 2.0) as the kit's, not the block's. LVS traces metal and vias from every pin through
the layout and compares the connections with the netlist, with no device extraction, since ASAP7 has no LVS deck. Figures that rest
on the SRAM's typical-only timing and power views are estimates.

## Releases

Each release's sources are kept as the sources of 1.0 (`rtl/`, `tb/`, `model/`, `sim/`, `design.json`
and `doc/interface.rst`) and the patches in `eco/` that the release applies in order to a copy in its own
build folder: 1.1 and 2.0 apply `eco1_test.patch` and `eco1_fix.patch`, 2.1 adds `eco2_test.patch` and
`eco2_fix.patch`, and 2.2 adds `lp_gates.patch`. Each copy is synthesized and laid out from there, so
every release builds from one checkout.

Release 2.4 is in progress and not released: it has no release run. It is 2.2's RTL with
`eco/order_fix.patch`, `eco/order_drain_fix.patch` and `eco/order_beat_fix.patch`, and its
specification is that of 2.3 with `eco/order_spec.patch`. The power-down drain waits only for the
command and the WAY_DISABLE flush that came up to its request, and those that come while it runs wait
for its clear. A WAY_DISABLE change holds lookups and beats, and shows in STATUS bit 2, from E+2 until
its flush is done, and a beat accepted up to E+1 runs ahead of the flush. A beat marked in the drain's
first cycle keeps its slot, and `dc_ready` is low in E+2 when a drain starts then, so that a command
never passes the flush that the drain waits for (`doc/plan.rst`, section Release 2.4, review rows OR-1
to OR-6). `tests/cases/order_tb.sv` tests each fault (`make order-bench`; `make order-bench-on-2.2`,
where every test must fail; `make order-bench-on-first-fix` and `make order-bench-on-drain-fix`, where
drain_race and change_beat must fail on 2.4 without the drain fix and without the beat fix). `make fix`
lays it out with 2.3's rules (`flow/fix.mk` runs those of `flow/ar.mk` with 2.4's names) and four
settings of its own (`flow/config_fix.mk`): the buffers of the clamps may be sized, the switched
domain's cells and nets are named under `u_wg_hi`, the spares take their sizes from cells that drive no
clock net, and a spare clock buffer more than 20 um from its tap is fed by a buffer at the tap. Its
hand-off netlist keeps `u_wg_hi` as a module holding every cell on VDD_SW, and its hand-off UPF,
`upf/larkana_uoc_handoff.upf`, declares the clamp cell (`runs/handoff_manifest_2.4.tsv`). The design
commit of the working build is `98e496f`. The earlier working builds had neither the drain fix nor the
beat fix (`4040da7`) or no beat fix (`df56b2b`). No ECO or metal-only script was made for 2.4, since
each change went through the whole flow.

Release 2.3 is in progress and not released: its release run passed (`make release-2.3` on `b57b4fd`),
and two of its aims stay open. It is 2.2 built again from
2.2's RTL, its sources copied with 2.2's patch list (`make ar-src-check` holds every RTL file of the copy
to 2.2's by its hash), through a flow that needs far less hold repair (`runs/area_2.3.rst`,
`flow/ar.mk`, `flow/config_ar.mk`). Once the tree stands, the scan chains are ordered again by each flop's
place in the clock tree (`flow/scan_order.tcl`), keeping their ports, clamps, domains and lengths; each
SRAM's clock taps the tree where it is predicted 50 ps ahead of the flops that write it
(`CTS_MACRO_LEAD`); and the tree stage's hold margin is 14 ps, set from the measured correlation between
the tree stage, the routed design and sign-off. `make ar` builds it in `build/ar/final/` with 2.2's pins,
macro places, region and bump sites. On the working build of `048a529`, hold buffers fell from 23,300
(1,957.9 um2) to 2,123 (171.4 um2) and standard cells from 12,718.3 to 10,941.4 um2 by the project's
count; the sign-off
figures of that build are in the 2.3 table under the targets. No lock-up latch was needed.

Release 2.2 is release 2.1 with clock gates designed into the RTL, built anew from RTL through the whole
flow (`runs/power_2.2.rst`). `eco/lp_gates.patch` puts a gate on each of the op queue's 160 entries,
enabled in the cycle that writes it, on each 64-bit word of the way groups' write staging, enabled by
`fill_write`, and on each register that only AXI4-Lite writes, enabled by its write or the core reset;
`scan_en` opens every gate. The fill buffer, the hit path, the counters and the macros' clocks stay
ungated. `make lp` applies the patch to a copy of 2.1's sources in `build/lp/src`, synthesizes it at
833 ps, lays it out with 2.1's pins, macro places, region and west strip (`flow/lp.mk`,
`flow/config_lp.mk`), sizes cells on paths with setup slack to spare (`flow/power_sizing.tcl`) and adds
spares with a free-running clock in reach (`flow/spares.tcl`). Its DEF, GDS and netlist are in
`build/lp/final/`, `make lp-handoff` writes its views (`runs/handoff_manifest_2.2.tsv`), and
`doc/integration.rst` says what the gates mean for the core's timing and test. The design commit of 2.2
is `5ff2273`, signed off by the release run on a fresh clone of it, which also rebuilt 1.0, 1.1, 2.0 and
2.1 and repeated every hash of their manifests. It changes only the tree stage of 2.2 from the first
design commit, `d84bcc9`, whose release run also passed but never landed (its CI ran out of disk space):
late gated branches move one tree level up, and the region's macros hang on gated leaves with a short
stub (`CTS_GATE_REHANG`), which took sign-off's clock skew from 70.9 to 45.5 ps. The commits between the
two add the sequential comparison with 2.1, the register unit's bench, a report of what sizing bought,
CI in its new lanes with a free-space check, and records; the commits after `5ff2273` hold records only.
None of them changes what a release builds.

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

Closed in 2.2: SIGNOFF PASS of `larkana_uoc_1g2_lp` in `func`, `func_sw_off` and `scan_shift` from a
clean checkout with logic power 19.18 mW against the goal of 32.0 mW and macro power 83.91 mW, with
2.1's pins, pin order and outline frozen; the locked bench at 833 ps, the ECO 1 corner bench with no miss
on 2.2's RTL, the unit benches with the gates' cases, and 2.2's RTL against 2.1's by the checker and by
an open-tool proof, with every gate taken as its enable and every output compared in every cycle, and by
a co-simulation of 16,000,000 cycles; the project's checks on the same layout (scan shift with every
gated flop shifting, four-state reset, power-down with the gates in, clamps, UPF, targets, routed gates,
the spare check with its new reach to a free-running leaf, the floorplan check with 2.2's own band, the
views), each with its run on a bad input; the metal-only dry run with two spare flops on free-running
leaves that follow their D on the workload; a rebuild of 1.0, 1.1, 2.0 and 2.1 in the same run that
repeated every hash of their manifests; CI with one full-size layout, 2.2's.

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
- Release 2.4 is not released: it has no release run, and its four DRC draws checked 280 of the 704
  windows. Its hold at FF
  (+4.0 ps) misses 2.3's aim of 2.2's +7.8 ps (`signoff/pending` row fix-hold), and its port skew
  (27.8 ps in `scan_shift`) and clock skew (51.4 ps) miss 2.2's 25.7 ps and 45.5 ps, which the build
  before the beat fix met with the same flow (row fix-skew). Setup at SS (+32.3 ps) is 7.8 ps under
  2.2's. No attempt was made on these for 2.4, and the cause of the wider tree was not traced. Its spares
  are 1.084% of the cells' area, within their budget of 124.6 um2 but above 2.1's rule of 1%. That no
  order of a WAY_DISABLE change, a power-down request, a command and a beat can hang the block rests on
  the reasoning in `doc/plan.rst` and on drain_race and change_beat, which cover them within three cycles
  with at most one beat and nothing else in flight; two hangs were found after layout in cases that the
  tests did not have then, and no model check or proof of it was made. Its hand-off UPF has been read
  only by the project's check, and IEEE 1801 gives no clamp value for a gate with an enable, so the check
  takes the value from the cell's Liberty function. Releases up to 2.3 keep their flat hand-off netlist
  and the UPF that names no instance of it.
- Release 2.3 had its release run, `make release-2.3` on a fresh clone of `b57b4fd`: 1.0 to 2.2 rebuilt
  to every hash of their manifests, 2.3's views to every hash of its working build's, its checks passed
  and SIGNOFF PASS with the working build's figures (`runs/area_2.3.rst`); three further DRC draws found
  no violation, 280 of 704 windows in all (`runs/drc_windows_2.3.csv`). It is not released while its two
  missed aims below stand open. The fourth DRC draw, the trial of
  the kit's hold cells (review row AR-5), a finer tree step for the region's gates (row P2-2) and a
  metal-only dry run on 2.3 were not made. No lock-up latch was needed, so their handling (row AR-4) was
  not written.
- 2.3 misses two of its aims, listed in `signoff/pending` (rows ar-hold and ar-skew): hold at FF is
  +5.5 ps against 2.2's +7.8 ps, at a fill port register, and port skew is 40.3 ps (40.1 ps in `func`,
  1.5 ps under sign-off's limit) against 2.2's 25.7 ps, because the region's SRAMs, tapped high for their
  lead, load the top nets of the region's tree with their stubs.
- 2.2's clock skew (45.5 ps) and port skew (25.7 ps in `scan_shift`, 10.8 ps in `func`) stand above
  2.1's 27.2 ps and 19.6 ps, and its hold at FF (+7.8 ps) 3.9 ps under 2.1's, though sign-off's limits
  pass (review row P2-2). The tree stage now moves late gated branches one level up, a step of 34 to
  41 ps in the region, so both ends of the spread are the region's data staging; a finer step was not
  tried. The routed repair added 10,082 hold buffers (`d84bcc9`: 8,334), and the static drop on VSS rose
  to 2.06% of the 2.4% limit (`d84bcc9`: 1.46%) at the region's leaf driver that four macro clock
  buffers now stand beside.
- Sign-off's mutants on 2.2 leave a second survivor, an inverted byte strobe in one domain's quota-gate
  enable, which the locked bench cannot reach; the register unit's own bench kills it (row P2-1).
- Power sizing on 2.2 bought about 0.03 mW, by the timer's report with sign-off's activity rather than by
  a sign-off power run of the layout before sizing.
- The DRC deck draws a fifth of the die's windows in each run, favouring those with more wires. The
  release run of 2.2 and four further draws on its GDS checked 304 of the 704 windows (43.2%) with no
  violation (`runs/drc_windows_2.2.csv`), the release run of 2.0 and four further draws 327 (46.4%), and
  the release run of 2.1 and two further draws 271 (38.5%); the rest of the die was not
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
- `make signoff` with all five releases was not run as one command; the release run of 2.2 signed off
  2.2 and rebuilt the views of 1.0, 1.1, 2.0 and 2.1, whose whole sign-off rests on their own release
  runs.
- The spares were tried by one metal-only dry run of four edits from one cluster and one region spare;
  no spare clock gate and no spare clamp was used. What a metal fix cannot do with them (a new size or
  Vt, more than a cluster holds nearby, more than six signals out of the region) is listed in
  `runs/eco2.rst`. Reach is measured in a straight line from centre to centre. 2.2's dry run used two
  spare flops on free-running leaves and two spare inverters; it was not timed by sign-off's timing group,
  and no spare clock buffer, clock gate or clamp of 2.2 was used.
- CI builds two layouts since 2.4: a dry run of `.ci/run` on a fresh clone of `8a00e9b` with an empty
  HOME and environment passed 47 steps, 0 failed, in 13.6 minutes on an otherwise idle machine, and one
  on `d10c3c3` in 14.0 minutes. One on `a20bafe` passed 46 steps in 22.1 minutes. One on
  `b57b4fd` passed 45 steps, 0 failed, in 34.5 minutes, beside the release run of 2.3 and
  four DRC draws on the same machine (build folder 13 GB), so it runs past the aim of 30 minutes when the
  machine is shared. CI now checks for 20 GB free. Before 2.4: a dry run of
  `.ci/run` on a fresh clone of `eea5390`, which builds 2.3's
  layout, passed 31 steps in 13.5 minutes with an empty HOME and environment, beside a sign-off run of 2.3
  (build folder 6.6 GB), and one on `0d64f24` passed 31 steps in 14.7 minutes. Before them, a dry run of `.ci/run` on a fresh clone of `d76d404` (the records of 2.2's
  design commit `5ff2273`) with an empty HOME and environment passed 30 steps in 25 minutes on an
  otherwise idle machine, and one on `e6485c1` in 25 minutes beside layout trials; earlier ones took 22
  minutes on `e500929` and 36 beside a release run's sign-off (2.1: 48). CI first checks that its file system has 12 GB free (a dry
  run's build folder reached 6.8 GB), since the first submission of 2.2 failed in CI when the file system
  filled. It builds the layouts of 2.3 and 2.4; the layouts of
  1.0 to 2.2 are rebuilt and compared with their manifests by the release run alone. It judges opens and
  shorts only through the sign-off command's routing check, which runs outside CI, as do the mutants and
  coverage of the patched copies.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci` in four lanes side by side; the fourth builds 2.4's layout with its views, equivalence,
checks, benches and the order tests, as the first does for 2.3. The first makes 2.2's source copy and netlist, which the
other lanes' steps of 2.2 read, and then builds one full-size layout, that of 2.3: its synthesis with the
cell-count and SLVT bound, the layout flow through routing with the scan order and SRAM lead, the routed
repair, power sizing, the spares, fill and GDS, the early sign-off check on the placed design, the
equivalence of the layout with 2.3's RTL, the check that 2.3's sources equal 2.2's, the project's own
checks (floorplan, routed gates, scan shift, four-state reset, power-down, clamps, power intent, targets,
spares), each with its run on a bad input, the hand-off views and their comparison with
`runs/handoff_manifest_2.3.tsv`, which must fail on a changed hash. The second
runs the RTL steps of 1.0 to 2.1: synthesis of each release with its bounds, the locked bench on each
(at 833 ps from 2.0 on), the ECO 1 test on the RTL of 1.0, where it must fail, and the ECO 1 corner bench
on 1.0, 1.1 and 2.1; then the co-simulation of 2.2's RTL against 2.1's and the sequential proof, each
with its fault run. The third runs the mutants of 1.0 and 2.2's benches: the locked bench at 833 ps, the
corner bench with no miss, and the unit benches of the queue, the way group and the register unit with
their fault runs. The layouts of 1.0 to 2.2, the whole sign-off of any release and the DRC draws run
only in a release run (`make release-2.2`) or by hand (`make ar-signoff` for 2.3).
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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of 1.0, 1.1, 2.0, 2.1 and 2.2 in turn, each with the own checks and the hand-off views (`RELEASES` names fewer) |
| `make release-2.0` | the release run of 2.0: the rebuild of 1.0 and 1.1 against their manifests, then the grade's views, checks and sign-off |
| `make eco2`, `make eco2-synth` | release 2.1: the sources with ECO 2, their synthesis, and the respin of 2.0's layout, with its DEF, GDS and netlist in `build/eco2/final/` |
| `make eco2-bench`, `eco2-corners`, `eco2-equiv`, `eco2-checks`, `eco2-handoff`, `eco2-leakage`, `eco2-paths` | 2.1's testbench, corner bench, equivalence, own checks (the spare check among them), hand-off views, leakage and the slack of the fix's paths |
| `make eco2-metal`, `eco2-metal-signoff`, `eco2-metal-checks` | the metal-only dry run of the spares on a scratch copy of 2.1, its sign-off groups and the project's checks on it |
| `make release-2.1` | the release run of 2.1: the rebuild of 1.0, 1.1 and 2.0 against their manifests, then 2.1's corner bench, views, checks, leakage and sign-off |
| `make lp`, `make lp-synth`, `make lp-routed` | release 2.2: the gated sources, their synthesis at 833 ps and the layout, with its DEF, GDS and netlist in `build/lp/final/` |
| `make lp-bench`, `lp-corners`, `lp-units`, `lp-units-fault` | 2.2's locked bench, corner bench and unit benches with their fault runs |
| `make lp-seq-equiv`, `lp-cosim` (and their `-fault` runs) | 2.2's RTL against 2.1's: the sequential proofs and the co-simulation |
| `make lp-equiv`, `lp-early`, `lp-checks`, `lp-handoff`, `lp-leakage`, `lp-signoff` | equivalence, early check, own checks, hand-off views, leakage and sign-off of 2.2's layout |
| `make lp-crossings`, `lp-sizing-power`, `power-units` | skew and slack by gate crossing, the power that sizing bought, and power by group and unit from a sign-off run |
| `make lp-metal`, `lp-metal-signoff`, `lp-metal-checks`, `lp-metal-workload` | the metal-only dry run on a scratch copy of 2.2, its sign-off groups, the project's checks and the workload check of its spare flops |
| `make release-2.2` | the release run of 2.2: the rebuild of 1.0 to 2.1 against their manifests, then 2.2's benches, views, checks, leakage and sign-off |
| `make ar`, `make ar-synth`, `make ar-routed` | release 2.3 (in progress): 2.2's sources in a copy of their own, their synthesis and the layout with less hold repair, with its DEF, GDS and netlist in `build/ar/final/` |
| `make ar-src-check`, `ar-equiv`, `ar-early`, `ar-checks`, `ar-handoff`, `ar-signoff` | 2.3's sources against 2.2's, equivalence, early check, own checks, hand-off views and sign-off of 2.3's layout |
| `make fix`, `fix-signoff`, `fix-checks`, `fix-handoff`, `fix-handoff-equiv`, and every other `fix-` target | release 2.4 (in progress): the rules of 2.3 with 2.4's sources, settings and names, in `build/fix/` |
| `make order-bench`, `order-bench-on-2.2`, `order-bench-on-first-fix`, `order-bench-on-drain-fix` | the order tests on 2.4's RTL, on 2.2's, where each must fail, drain_race on 2.4 without the drain fix and change_beat on 2.4 without the beat fix, where each must fail |
| `make release-2.3`, `ar-corners`, `ar-leakage` | the release run of 2.3: the rebuild of 1.0 to 2.2 against their manifests, then 2.3's benches, views, checks, leakage and sign-off |
| `make ar-hold-repair`, `ar-crossings`, `ar-picture` | hold buffers by class and stage with every endpoint's hold slack (2.2's with `HOLD_RESULTS` and `HOLD_FINAL`), skew by gate crossing, and the picture |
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
| `eco/` | the patches of release 1.1, which 2.0 to 2.2 apply too, those of ECO 2 in 2.1 and 2.2 (the settled specification, with the model and test for 1.1, and the RTL fix), the clock gates of 2.2, and the order fixes of 2.4 with their interface text |
| `constraints/` | SDC by clock, interface and mode, the grades' periods and budgets, and the 1.2 GHz grade's modes |
| `flow/` | floorplan, power grid, scan, clock tree, ECO and hand-off scripts and settings, the 1.2 GHz grade's settings and pins, and the respin of 2.1 (ECO 2, spares, metal-only dry run) |
| `upf/` | the power intent, and the hand-off UPF of 2.4 with the clamp cell declared |
| `signoff/` | sign-off configurations of 1.0, 1.1, 2.0, 2.1 and the metal-only dry run, the settings that 1.0 and 1.1 share, the locked limits of both grades |
| `runs/` | the table of runs, run records, pictures and sign-off excerpts |
| `tools/` | everything that names a particular tool |
