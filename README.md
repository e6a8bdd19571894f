# Larkana-UOC

Larkana-UOC is the security-partitioned micro-op cache of a server core. It holds 4,096 decoded micro-ops
in 64 sets of 8 ways, each line up to eight 64-bit micro-ops, and delivers eight micro-ops a cycle on hits
to rename through a 160-entry op queue. Every line is tagged with its virtual address, context, domain and
privilege, and per-domain way masks, quotas and counters divide the capacity between tenants. Ways 4 to 7
sit on a switched supply (VDD_SW) with their own grid and clamps. The block is one flat level,
`larkana_uoc`, with 18 fakeram7_64x256 macros, in ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C).

![Routed layout](runs/routed.png)

The specification is in `doc/plan.rst` (design, floorplan, clocking, budgets) and `doc/interface.rst`
(ports, registers and the order of events); `doc/design_review.rst` holds the review table.

## Targets and results

Figures are from the whole sign-off run of commit `cfd4c29` (record in `runs/signoff_second.rst`, figures in `runs/signoff.csv`) unless the last column
names another run; `runs/` holds the records and `runs/runs.csv` the table of layout runs.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS (func, func_sw_off) | 952 ps, 30 ps uncertainty, 5% OCV | +30.9 ps | sign-off slack |
| hold at FF, all three modes | 8 ps uncertainty | +9.3 ps | sign-off slack |
| aclk (525 MHz) and scan shift (100 MHz) | met | met; scan_shift setup +5.51 ns | sign-off slack |
| hit throughput | 8 micro-ops per cycle | 8.000 | bench, test=workload |
| latency, hit into an empty queue | at most 8 cycles | 7 cycles (checked exactly) | bench |
| static IR drop, VDD / VDD_SW / VSS | at most 2.4% at the workload's power | 1.28% / 0.86% / 1.37% at 107.9 mW | sign-off ir |
| VDD_SW bumps over the region | at least 4 | 6 | check-targets |
| outline | 1.5 : 1 | 315.09 x 210.06 um, 1.500 : 1 | sign-off placement |
| utilization | 62% | 62.3% at the floorplan, 64.4% placed | check-floorplan, sign-off placement |
| signal layers | M1 to M7 | M1 to M7, no router violation | sign-off routing |
| SLVT share | at most 35% of cells | 0% | check-targets |
| synthesized cells | at most 110,000 | 68,567 (QUEUE_DEPTH 160; 68,113 by sign-off's count) | synthesis, sign-off size |
| clamps on every net leaving VDD_SW | all | 530 of 530 | check-clamps |
| power-down simulation on the final netlist | passes | passes | check-power-down |
| scan shift through all 18 chains | passes | passes | check-scan |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS | clean | DRC 0 violations, LVS 7 of 7 items | sign-off drc, lvs |

## Status

The design is not signed off. The second whole run gave SIGNOFF FAIL with 28 checks passed and one real
miss, a slew of 331.8 ps against 320 ps at the test-enable pin of the AXI clock gate; its record check
failed only on a pending row that the run itself made stale, which is now removed. The RTL is frozen at commit `b4529e5`; its outline at 62% is
315.09 x 210.06 um. Every miss stands in `signoff/pending` with its figure.

Closed:
- The full-size RTL (QUEUE_DEPTH 160), the reference model and the self-checking testbench, whose twelve runs
  pass in both simulators, with 100% line and branch coverage and 29 of 30 and 20 of 20 mutants caught.
- Two protocol models of the lookup ordering and replay rules (`make model`).
- Constraints for `func`, `func_sw_off` and `scan_shift`; synthesis with the hierarchy of the way groups and
  clamps kept; the layout flow through floorplan, grid, scan, placement, clock tree, routing, a routed ECO,
  fill and GDS; the hand-off views.
- The project's own checks: floorplan and scan targets, routed gates, scan shift through all 18 chains,
  four-state reset, power-down on the final netlist, clamps, targets.
- Whole sign-off runs on the routed design (records in `runs/signoff_first.rst` and `runs/signoff_second.rst`).

Open:
- `electrical`: slew at `u_aclk_gate.u_icg/SE`, 331.8 ps against 320 ps at SS in every mode. The flow
  holds `test_mode` at 0, so repair treats its long net as a constant and no longer buffers it
  (`runs/signoff_second.rst`).

Known weaknesses, none of which a check shows as failing:
- A one-cycle isolation pulse out of sequence that meets a fill's occupancy move can leave the upper
  occupancy one off (a SoC error case; an assertion flags it).
- The flow does not read the UPF: the router's UPF reader stops at its supply commands, so the domain is
  built by the flow's own scripts and the UPF is a hand-off view only.
- Repair builds `scan_en` as a functional-speed tree (about 1,300 buffers), since the flow's constraints
  leave it free so that shift paths get hold repair.
- Global routing leaves about 130 edges one or two tracks over the derated capacity beside the macro pins;
  none is over the real capacity and detailed routing is clean.
- Setup and hold margins are thin (tens of picoseconds) and rest on the SRAM's typical-only view.
- The flow restarts a stage when a script or constraint file is newer than its database, not when its
  content changed, so a fresh checkout reruns the whole flow (about seven minutes).
- CI judges router violations, slack and electrical misses from the flow's own reports; opens and shorts
  are judged only by the sign-off command's routing check, which runs outside CI.
- One mutant survives: a stuck clamp enable on a scan output bit that the RTL ties low, which no test at
  the ports can see.

## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: synthesis with the cell-count and SLVT bound, the testbench and mutants through the
sign-off command, the layout flow at full size through routing, the routed ECO, fill and GDS, the early
sign-off check on the placed design, equivalence of the layout's netlist with the RTL, and the project's
own checks (floorplan, routed gates, scan shift, four-state reset, power-down, clamps, targets), each with
its run on a bad input. Other targets:

| target | what it does |
|---|---|
| `make synth` | RTL to `build/synth/larkana_uoc.v` |
| `make place`, `make finish`, `make final` | layout through placement, through GDS, and the final DEF, GDS and netlist |
| `make bench`, `make mutants`, `make coverage` | the sign-off command's function checks |
| `make early` | constraints and taps on the placed design |
| `make equiv` | the last netlist of the flow against the RTL |
| `make check` | the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and UPF in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off run and the own checks |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |

The project needs the installed sign-off command `signoff`, which judges every result: only SIGNOFF PASS
is signed off. Synthesis, place and route, simulation and equivalence run through the make variables of
`tools/tools.mk`; `tools/README.rst` gives the tools, their versions and which runs each step.
`build/` is meant to be a link to a cache folder; CI makes it a plain folder.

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
