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
and `doc/design_review.rst` the review table.

## Targets and results

Figures are from the release run, `make signoff SIGNOFF_ARGS=--record` on a fresh clone of commit
`a1d2f9b` with an empty build folder (record in `runs/signoff_third.rst`, figures in
`runs/signoff.csv`), unless the last column names another run. `runs/runs.csv` is the table of layout
runs.

| target | required | measured | run |
|---|---|---|---|
| sign-off, modes `func`, `func_sw_off`, `scan_shift` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | release run |
| core clock, setup at SS (func, func_sw_off) | 952 ps, 30 ps uncertainty, 5% OCV | +42.8 ps | sign-off slack |
| hold at FF, all three modes | 8 ps uncertainty | +13.9 ps | sign-off slack |
| aclk (525 MHz) and scan shift (100 MHz) | met | met; scan_shift setup +3.96 ns | sign-off slack |
| compare to enable, registered tag read data to data-macro enable | one cycle | +128.0 ps at SS (estimate, typical-only SRAM view) | sign-off slack, func (run closure_g, the same layout) |
| slew, capacitance, port buffers | within Liberty and SDC limits | all items pass | sign-off electrical |
| hit throughput | 8 micro-ops per cycle | 8.000 | bench, test=workload |
| latency, hit into an empty queue | at most 8 cycles | 7 cycles (checked exactly) | bench |
| static IR drop, VDD / VDD_SW / VSS | at most 2.4% at the workload's power | 1.00% / 1.02% / 1.35% at 108.3 mW | sign-off ir |
| VDD_SW bumps over the region | at least 4 | 6 | check-targets |
| die area | at most 66,190 um2 | 66,188 um2 (315.09 x 210.06 um, 1.500 : 1) | sign-off goals |
| utilization | 62% | 62.3% at the floorplan, 63.3% placed | floorplan report, check-floorplan |
| signal layers | M1 to M7 | M1 to M7, no router violation | sign-off routing |
| SLVT share | at most 35% of cells | 0% | check-targets |
| synthesized cells | at most 110,000 | 67,850 (QUEUE_DEPTH 160) | synthesis |
| clamps on every net leaving VDD_SW | all | 530 of 530, all AND2x2_ASAP7_75t_R | check-clamps, check-upf |
| power intent held to the layout | passes | 4 of 4 items | check-upf |
| power-down simulation on the final netlist | passes | passes; fails without the clear of ways 4-7 | check-power-down |
| scan shift through all 18 chains | passes | passes (1,056 to 1,057 flops, 393 on VDD_SW) | check-scan |
| coverage | 90% of lines and branches | 100% of lines (616) and branches (239) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 (survivor below) | sign-off mutants |
| DRC | no class beyond a stock block's | 0 violations (141 of 704 windows) | sign-off drc |
| LVS | clean | 7 of 7 items: 0 opens of 87,176 nets, 0 shorts | sign-off lvs |

The DRC deck of this kit runs on sample windows of the die: 141 of the die's 704 windows in the release
run. It judges the markers of 13 rules that stock blocks also break as the kit's, not the block's. LVS traces metal and vias from every
pin through the layout and compares the connections with the netlist, with no device extraction, since
ASAP7 has no LVS deck. Figures that rest on the SRAM's typical-only timing and power views are estimates.

## Release 1.0

Release 1.0 is the design of commit `a1d2f9b`, signed off by the release run on a fresh clone of it. The
tag `v1.0` marks the commit that adds this README and the run's records on top of it; the commits between
change no RTL, constraint or layout script, only documents, run records, the CI step that builds the
hand-off views without their manifest, and the tools table. It contains the RTL at QUEUE_DEPTH 160 with
its testbench, reference and protocol models; constraints for `func`, `func_sw_off` and `scan_shift`; the
synthesis, floorplan, grid, scan, placement, clock tree, routing and ECO scripts; the UPF; the
integration notes; and the make targets that build the hand-off views (GDS, LEF, DEF, Liberty per mode
and corner, netlist, SPEF, SDC per mode, UPF and a manifest of their hashes).

Closed: SIGNOFF PASS in every mode from a fresh clone (`runs/signoff_third.rst`), the project's own
checks on the same layout, and the closure of the first pass (`runs/closure_first_pass.rst`): the slew at
the AXI clock gate's test enable, `scan_en` built for slew and load (987 buffers instead of 1,981), setup
and hold margins raised to +42.8 ps and +13.9 ps, every switching port buffered, the clamps kept as
synthesized, the outline fixed in the flow settings, and restarts keyed on content. Nothing is pending,
so there is no `signoff/pending`.

Open or not checked, with the reason:
- The DRC deck checks 141 sample windows of the die's 704, and LVS on ASAP7 traces metal to every pin
  without extracting devices. Neither covers the whole die or the devices.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only views, so they are
  estimates.
- The layout flow does not read the UPF, since the router's UPF reader stops at its supply commands. The
  project's UPF check holds the file to the final netlist and DEF; no UPF-aware tool has read it.
- One mutant survives: a stuck clamp enable on bit 0 of the clamp bus, a scan output bit that the RTL
  ties low, which no test at the ports can see.
- A one-cycle isolation pulse out of sequence that meets a fill's occupancy move can leave the upper
  occupancy one off (a SoC error case; an assertion flags it).
- Global routing leaves 95 edges one or two tracks over the derated capacity at the macro pin edges;
  widening the data channels did not reduce them, and detailed routing is clean.
- CI judges opens and shorts only through the sign-off command's routing check, which runs in
  `make signoff`, outside CI. The hand-off manifest needs git and is written by `make handoff`, not in CI.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: synthesis with the cell-count and SLVT bound, the testbench and mutants through the
sign-off command, the layout flow at full size through routing, the routed ECO, fill and GDS, the hand-off
views, the early sign-off check on the placed design, equivalence of the layout's netlist with the RTL,
and the project's own checks (floorplan, routed gates, scan shift, four-state reset, power-down, clamps,
power intent, targets, hand-off views), each with its run on a bad input. Other targets:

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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run, the own checks and the hand-off views |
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
| `constraints/` | SDC by clock, interface and mode |
| `flow/` | floorplan, power grid, scan, clock tree, ECO and hand-off scripts and settings |
| `upf/` | the power intent |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | the table of runs, run records, pictures and sign-off excerpts |
| `tools/` | everything that names a particular tool |
