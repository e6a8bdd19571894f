# Larkana-UOC

Larkana-UOC is the security-partitioned micro-op cache of a server core. It holds 4,096 decoded micro-ops
in 64 sets of 8 ways, each line up to eight 64-bit micro-ops, and delivers eight micro-ops a cycle on hits
to rename through a 160-entry op queue. Every line is tagged with its virtual address, context, domain and
privilege, and per-domain way masks, quotas and counters divide the capacity between tenants. Ways 4 to 7
sit on a switched supply (VDD_SW) with their own grid and clamps. The block is one flat level,
`larkana_uoc`, with 18 fakeram7_64x256 macros, in ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C).

![Routed layout](runs/routed.png)

The specification is in `doc/plan.rst` (design, floorplan, clocking, budgets) and `doc/interface.rst`
(ports, registers and the order of events). `doc/integration.rst` holds the notes for chip integration,
and `doc/design_review.rst` the review table. Release 1.1 is release 1.0 with one functional ECO on its
routed layout (`eco/`, `runs/eco1.rst`); its specification is that of 1.0 with the patch in
`eco/eco1_test.patch`.

## Targets and results

Figures are from the release run of 1.1, `make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit
`b711d87` with an empty build folder, which signed off 1.0 and then 1.1 (record in `runs/eco1.rst`,
figures in `runs/signoff.csv`), unless the last column names another run. The table gives 1.1; where 1.0
differs, its figure follows in brackets. `runs/runs.csv` is the table of layout runs.

| target | required | measured | run |
|---|---|---|---|
| sign-off, modes `func`, `func_sw_off`, `scan_shift` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable (1.0 the same) | release run |
| ECO on the released layout | no cell moved or removed, cells as the patch needs, pins, outline and clock tree kept | 2 cells added, 0 moved, 0 removed, 0 resized, 7 nets rerouted; pins, pin order, outline, placement and clock tree unchanged | sign-off frozen and goals |
| OCC after a one-cycle isolation pulse out of sequence | the valid lines of each domain, exactly | as the model at every offset k-4 to k+4 (1.0 fails at k+1) | bench, test=iso; `make eco1-bench-on-1.0` |
| core clock, setup at SS (func, func_sw_off) | 952 ps, 30 ps uncertainty, 5% OCV | +42.8 ps | sign-off slack |
| hold at FF, all three modes | 8 ps uncertainty | +13.9 ps | sign-off slack |
| aclk (525 MHz) and scan shift (100 MHz) | met | met; scan_shift setup +3.96 ns | sign-off slack |
| compare to enable, registered tag read data to data-macro enable | one cycle | +128.0 ps at SS (estimate, typical-only SRAM view) | sign-off slack, func (run closure_g, the layout of 1.0) |
| slew, capacitance, port buffers | within Liberty and SDC limits | all items pass | sign-off electrical |
| hit throughput | 8 micro-ops per cycle | 8.000 | bench, test=workload |
| latency, hit into an empty queue | at most 8 cycles | 7 cycles (checked exactly) | bench |
| static IR drop, VDD / VDD_SW / VSS | at most 2.4% at the workload's power | 1.00% / 1.02% / 1.35% at 108.3 mW | sign-off ir |
| VDD_SW bumps over the region | at least 4 | 6 | check-targets |
| die area | at most 66,190 um2 | 66,188 um2 (315.09 x 210.06 um, 1.500 : 1) | sign-off goals |
| utilization | 62% | 62.3% at the floorplan, 63.3% placed | floorplan report, check-floorplan |
| signal layers | M1 to M7 | M1 to M7, no router violation | sign-off routing |
| SLVT share | at most 35% of cells | 0% | check-targets |
| synthesized cells | at most 110,000 | 68,256 for the patched RTL (1.0: 67,850), QUEUE_DEPTH 160 | synthesis |
| clamps on every net leaving VDD_SW | all | 530 of 530, all AND2x2_ASAP7_75t_R | check-clamps, check-upf |
| power intent held to the layout | passes | 4 of 4 items | check-upf |
| power-down simulation on the final netlist | passes | passes; fails without the clear of ways 4-7 | check-power-down |
| scan shift through all 18 chains | passes | passes (1,056 to 1,057 flops, 393 on VDD_SW) | check-scan |
| coverage | 90% of lines and branches | 100% of lines (616) and branches (239) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 (survivor below) | sign-off mutants |
| DRC | no class beyond a stock block's | 0 violations on 263 of the 704 windows, three draws (1.0: 141 windows) | sign-off drc, `--seed 1` and `--seed 2` |
| LVS | clean | 7 of 7 items: 0 opens of 87,178 nets (1.0: 87,176), 0 shorts | sign-off lvs |

The DRC deck of this kit runs on sample windows of the die, a fifth of them in each run, weighted toward
the windows with more wires; the release run and two further draws together checked 263 of the 704
(`runs/drc_windows_1.1.csv`). It judges the markers of 13 rules that stock blocks also break as the
kit's, not the block's. LVS traces metal and vias from every pin through the layout and compares the
connections with the netlist, with no device extraction, since ASAP7 has no LVS deck. Figures that rest
on the SRAM's typical-only timing and power views are estimates.

## Releases

Release 1.1 is release 1.0 with ECO 1, which mends the occupancy count after a one-cycle isolation pulse
out of sequence (review row EC-1). The patches in `eco/` settle the outcome of that cycle in the
specification, bring the reference model and a test of every pulse offset around a beat's slots, and
drop the allocator's occupancy move of an upper install that meets `iso_q`. `make eco1` applies them to a
copy of the sources in `build/eco1/src`, synthesizes that copy, and adds two OA21 gates to the routed
database of 1.0 without moving or removing any of its cells (`runs/eco1.rst`). Its DEF, GDS and netlist
are in `build/eco1/final/`, and `make eco1-handoff` writes its hand-off views to `build/eco1/handoff/`.
The design commit of 1.1 is `b711d87`, signed off by the release run on a fresh clone of it. The commits
from `d07f7e9` to `c52d9e8` add its records and two build aids that change no result of a clean build:
the fixed-time GDS copies keyed on their script's content, and the close-up picture and DRC window count.

Release 1.0 is unchanged. Its sources, scripts and layout are those of commit `a1d2f9b`, whose records
were added in `dce4328`; `make final` still builds it in `build/final/` and `make handoff` its views in
`build/handoff/`, and the release run of 1.1 signed it off again (SIGNOFF PASS, 29 checks passed, its own
checks and hand-off views passing). The commits since `a1d2f9b` leave the RTL, constraints, flow settings
and layout scripts of 1.0 as they were. Around it they change documents, run records, CI steps and make
rules (the ECO's targets, the shared part of the sign-off configuration, a variable for the routed metrics
that the checks read), and the GDS, which is now written with fixed header times: two builds of 1.0, the
kept build folder and the release run's fresh clone, gave the same hash for every view of its manifest
(`runs/handoff_manifest.tsv`), and so did two builds of 1.1 (`runs/handoff_manifest_1.1.tsv`).

Closed in 1.1: SIGNOFF PASS of the ECO in every mode with equivalence to the patched RTL, the frozen check
and its goals (2 cells added, none moved or removed, 7 nets rerouted), the project's own checks and
hand-off views on the ECO's layout, the test that fails on 1.0 and passes on 1.1, CI running the ECO on
the routed database that it builds, DRC on further windows (below), and repeatable GDS hashes. Nothing is
pending, so there is no `signoff/pending`.

Open or not checked, with the reason:
- The DRC deck draws a fifth of the die's windows in each run, favouring those with more wires. The
  release run and two further draws on the 1.1 layout checked 263 of the 704 windows (37.4%) with
  no violation; the rest of the die was not checked. LVS on ASAP7 traces metal to every pin without
  extracting devices.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only views, so they are
  estimates.
- The layout flow does not read the UPF, since the router's UPF reader stops at its supply commands. The
  project's UPF check holds the file to the final netlist and DEF; no UPF-aware tool has read it.
- One mutant survives in both releases: a stuck clamp enable on bit 0 of the clamp bus, a scan output
  bit that the RTL ties low, which no test at the ports can see.
- The ECO's test leaves some cases out: the model places a beat's slot without queue space or command
  holds, only way 4 is used, the pseudo-LRU touch of a cancelled install is not observed, and no pulse
  meets a duplicate held in ways 4-7 (`runs/eco1.rst`).
- Global routing of 1.0 leaves 95 edges one or two tracks over the derated capacity at the macro pin
  edges; widening the data channels did not reduce them, and detailed routing is clean.
- CI judges opens and shorts only through the sign-off command's routing check, which runs in
  `make signoff`, outside CI, as do the mutants and coverage of the patched copy. The hand-off manifests
  need git and are written by `make handoff` and `make eco1-handoff`, not in CI.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: synthesis with the cell-count and SLVT bound, the testbench and mutants through the
sign-off command, the layout flow at full size through routing, the routed ECO, fill and GDS, the hand-off
views, the early sign-off check on the placed design, equivalence of the layout's netlist with the RTL,
and the project's own checks (floorplan, routed gates, scan shift, four-state reset, power-down, clamps,
power intent, targets, hand-off views), each with its run on a bad input. For release 1.1 it then runs
the ECO's test on the RTL of 1.0, where it must fail, the patched copy's testbench, the ECO on the routed
database that CI has just built, the equivalence of the ECO's layout with the patched RTL, and the
project's own checks on that layout. Other targets:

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
| `make eco1-equiv`, `make eco1-checks`, `make eco1-handoff` | equivalence, the own checks and the hand-off views of the ECO's layout |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run of 1.0 and then of 1.1, each with the own checks and the hand-off views |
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
| `eco/` | the patches of release 1.1: the settled specification with the model and test, and the RTL fix |
| `constraints/` | SDC by clock, interface and mode |
| `flow/` | floorplan, power grid, scan, clock tree, ECO and hand-off scripts and settings |
| `upf/` | the power intent |
| `signoff/` | sign-off configurations of 1.0 and 1.1, their shared settings, the locked limits |
| `runs/` | the table of runs, run records, pictures and sign-off excerpts |
| `tools/` | everything that names a particular tool |
