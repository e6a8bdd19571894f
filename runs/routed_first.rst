First routing
=============

The block was taken from its netlist at the new default QUEUE_DEPTH of 160 through floorplan, placement,
clock tree, global and detailed routing, a routed ECO, fill and the GDS merge, with
``make -f flow/flow.mk finish`` and ``make final`` on 8 pinned threads. The work ran on the netlist that
``make synth`` gave first (67,354 cells, 17,684 registers). The RTL then changed under it (core reset on
an aclk edge, split line select), so the last run restarted the scripted flow from its first step on the
new netlist (68,567 cells, 17,690 registers, 37,484 um2, no SLVT). That run took 5 to 7 minutes from the
netlist to the GDS, by the load on the machine, and a second one from the floorplan gave the same
databases bit for bit. Figures below are from that last run unless a row says otherwise. Our own timing
report (``route-report``) extracts the routed design and reads ``constraints/func.sdc`` with SS for setup
and FF for hold. Sign-off's slack and electrical checks read the routed DEF.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - die, core
     - 315.09 x 210.06 um, core 310.77 x 205.74 um (311.85 x 207.90 um at QUEUE_DEPTH 128)
   * - utilization
     - 62.3% at the floorplan, 64.8% placed; all 53 checks of ``check-floorplan`` pass
   * - placement, func SS, ideal clocks
     - WNS -12.0 ps, TNS -28.0 ps (``u_regs.read_sample[8]``, ``scan_out[17:16]``), hold +26.3 ps
   * - clock tree, func SS
     - 0 / 0 (+1.5 ps), hold +44.6 ps; 348 to 362 ps of insertion, 14 ps of skew, 447 + 18 buffers
   * - global route
     - 132 gcell edges over the derated capacity by 134 tracks, none over the real one; 1.29 m, 22 s
   * - detailed route
     - 0 violations, 1,077,267 um of wire, 993,067 vias, 36 s
   * - routed ECO
     - 1,184 hold buffers, 319 cells resized, 40 s
   * - instances
     - 83,296 cells and macros, 135,607 taps, fillers and decaps; cell area 41,078 um2
   * - switched domain
     - 5,241 cells and macros in PD_SW (3,257 from the netlist), 20,702 taps and fillers; all inside the
       fence and on VDD_SW, and no always-on cell inside it
   * - equivalence
     - ``make equiv`` on the final layout's netlist: EQUIVALENT, 33 s

.. list-table:: Timing, func mode
   :header-rows: 1
   :widths: 40 30 30

   * - extracted, our report
     - before the ECO
     - after the ECO
   * - setup WNS / TNS, SS
     - +14.0 / 0 ps
     - +14.0 / 0 ps
   * - hold WNS / TNS, FF
     - +1.8 / 0 ps
     - +12.7 / 0 ps
   * - slew limits missed
     - 1 (by 13.5 ps, ``u_wg_hi/_5837_/Y``)
     - 0
   * - router violations
     - 0
     - 0

Sign-off, slack and electrical
------------------------------

``signoff run signoff/larkana_uoc.toml --only slack,electrical`` passes on the final layout: 54 of 54
slack items and 19 of 19 electrical items, in 18 minutes on 7 cores of a busy machine. The same check on
the first netlist's routed design before the ECO failed hold by 1.2 ps at one end in every mode
(``scan_in[14]`` to ``u_queue.head_bank[2]`` SI at FF), with setup at +20.3 ps. Figures in ps:

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - mode
     - corner
     - setup
     - hold
     - output setup
     - output hold
   * - func
     - SS
     - +15.3
     - +46.1
     - +78.3
     - +126.8
   * - func
     - TT
     - +174.7
     - +26.4
     - +180.9
     - +82.5
   * - func
     - FF
     - +257.3
     - +9.9
     - +239.7
     - +56.0
   * - func_sw_off
     - SS
     - +15.3
     - +46.1
     - +97.7
     - +126.8
   * - func_sw_off
     - TT
     - +174.7
     - +26.4
     - +201.5
     - +82.5
   * - func_sw_off
     - FF
     - +257.3
     - +9.9
     - +262.6
     - +56.0
   * - scan_shift
     - SS
     - +5482.7
     - +46.1
     - +5625.9
     - +127.0
   * - scan_shift
     - TT
     - +5610.2
     - +26.4
     - +5729.5
     - +82.5
   * - scan_shift
     - FF
     - +5683.7
     - +9.9
     - +5790.7
     - +56.1

The worst setup path runs from ``fl_dom[0]`` to ``u_fill.entry_install[0]``, and the worst hold end is an
SRAM write data pin (``u_wg_hi/u_data_w3_h0.u_macro/wd_in[38]``). No pin misses its slew or capacitance
limit (worst slew 294 ps of 320 at SS), and every port has a buffer. Our own report read setup within
2 ps and hold within 3 ps of sign-off here, but on the first netlist it read setup 24 ps worse.

Clock tree
----------

``clk`` is the only root. The tree is built of LVT BUFx12 cells with clock wires estimated at M5's values
and skew bounded at 30 ps (``CTS_ARGS``). The AXI clock gate carries the ``aclk`` subtree (74 registers)
and ``u_hi_gate`` the VDD_SW subtree (786 registers), whose 44 buffers in 6 levels stand inside the
fence. The SRAM clock pins are taken off before the tree is built, so the tree builder makes no macro
tree, and each is then driven by a buffer of its own from the net above the nearest register leaf. The
SDC is read again with the tree built, and setup (SS) and hold (FF, 20 ps margin) are repaired before the
new buffers join the domain and the design is legalized.

The first tree, of RVT buffers with the clock gates where placement had left them, had 519 to 531 ps of
insertion::

    [WARNING CTS-0927] clk reaches a clock gate or divider 368.6 ps before its last register.
    [INFO CTS-0901]  Latency 518.9 - 531.4 ps, skew 12.5 ps

``u_hi_gate`` stood at the south-east corner of the fence (233.1, 2.7), up to 300 um of wire from its
registers, and the rest of the tree was balanced to that branch. At 5% derate each side such a tree puts
up to 50 ps of derate on a path, of which CRPR gives back only the shared part, and the port paths failed
by that (``scan_out[16]`` from ``iso_q``, -8.6 ps). The tree step now moves each clock gate to the middle
of its registers, and the VDD_SW gate, an always-on cell, to the fence edge nearest that middle (in the
last run from 231.6, 46.2 to 90.4, 98.0, legalized at 102.1, 99.1 among the clamps). With LVT cells as
well the insertion fell to 283 to 305 ps on the same placement, and is 348 to 362 ps in the last run.

The SRAMs were first hung on the nearest register leaf itself. Their 25 fF clock pin slowed that leaf,
and at FF the SRAMs were clocked up to 58 ps after the staging registers that write them, which left
hold misses at ``wd_in`` after routing (-1.5 ps) in spite of the 50 ps macro hold that repair had padded
for. With a buffer of their own at the registers' level of the tree, repair at the tree step needed
5,266 hold buffers, against 7,443 with the SRAMs on the leaves (the macro columns also moved by 0.27 um
between those two runs), and the worst SRAM input holds with +9.9 ps at sign-off after the ECO.

Routing
-------

The first detailed route ended with 24 Metal Spacing markers on M1 to M4, all between macros that stand
back to back in a column pair::

    violation type: Metal Spacing
        srcs: inst:u_wg_hi/u_data_w0_h0.u_macro inst:u_wg_hi/u_tag.u_macro
        bbox = (67.0000, 2.1600) - (67.0140, 48.9600) on Layer M1

The column step was the macro width rounded up to whole sites, which left 14 nm between two macros whose
obstructions cover them whole. A step that left the layers' minimum spacing (68 nm) still failed six
times on M4, whose spacing table asks 72 nm of shapes wider than 25 nm. The floorplan now takes the
spacing for the macro's own width and height from each layer, which gives a 122 nm gap, and the route is
clean.

Global routing makes no repair of its own (``SKIP_INCREMENTAL_REPAIR``), since its buffers would be
legalized before they could join the switched domain. Its 132 edges over the derated capacity are one or
two tracks over, beside macro pin edges in the data channels (the tightest at 189.2, 135.7 in the north
group's second channel), and all have free tracks. The detailed route has no violation.

Fill and the final report
-------------------------

The flow's fill step runs its hook only after it has saved the database, so the first final report found
18,002 fillers and decaps inside the fence still on VDD and stopped::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 1548 part(s) with 18002 cell and 0 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The fillers in the region now join PD_SW and move to VDD_SW in the hook ahead of the final report
(``final_prepare.tcl``) and in the ECO.

Routed ECO
----------

The ECO (``flow/eco_route.tcl``, ``make -f flow/flow.mk eco``) takes the place of the density fill step,
which only copies the database on this platform. It removes the fillers, runs the router's repair on
extracted wires with 5 ps of setup and 10 ps of hold margin, checks that no cell stands on the wrong side
of the fence, and fills again. The 383 new cells on the domain's nets were put into its group and on
VDD_SW by the repair itself, so the flow's own step found none to move. In the flow SDC the repair
stays at -132 ps of setup, on the ``test_mode`` path below, which it leaves alone.

Findings for the constraints
----------------------------

``constraints/flow.sdc`` leaves ``scan_en`` and ``test_mode`` at the functional 430 ps input delay. Every
repair in the flow therefore builds ``scan_en`` as a functional-speed tree (1,304 buffers in 16 levels in
the routed design) and chases the path from ``test_mode`` through the clamp enable to ``scan_out[17:16]``,
which has 12 ps of budget and stands at -132 ps in the flow mode. It is untimed in ``func`` and has 4 ns
in ``scan_shift``. A scan-period bound on both ports in the flow SDC would keep the shift paths' hold
repair without that cost.

Not run or not checked
----------------------

The whole sign-off run, DRC and LVS decks, IR drop, power and the power-down simulation were not run.
The sign-off router check did not run, so the clean route rests on the router's own count. The placed
utilization (64.8%) is near the floorplan check's bound of 65%. The macro is typical-only, so every
figure through it is an estimate.
