First placement
===============

The first full run of the layout flow took the synthesized netlist ``build/synth/larkana_uoc.v``
(59,688 cells, 15,623 registers, QUEUE_DEPTH 128) through floorplan, power grid, scan insertion and
detailed placement with ``make -f flow/flow.mk place`` on 8 threads, in about two and a half minutes.
Timing below is the functional mode at the slow corner (``constraints/func.sdc``: 30 ps setup
uncertainty, 5% derates, 10% on the macros), with placement parasitics and ideal clocks. The same
floorplan was tried first on a netlist that we synthesized from the RTL of the day with the project's
synthesis script, before the release netlist existed, and that trial decided the macro arrangement.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - stage reached
     - detailed placement (``3_place.odb``), all 53 checks of ``check-floorplan`` passed
   * - die, core
     - 311.85 x 207.90 um (1.500:1), core 307.53 x 203.58 um
   * - utilization
     - 61.5% at the floorplan (cells with scan twins, taps, macros), 62.7% placed
   * - placed cells
     - 69,613 and 8,169 taps, no SLVT (59,084 RVT, 10,529 LVT)
   * - setup, func, SS
     - WNS 0 (worst slack +27.5 ps), TNS 0
   * - hold, SS, ideal clocks
     - +23.9 ps
   * - global route estimate (``place-congestion``)
     - 35 gcell edges over capacity by 35 tracks in all, worst 120%, 4.5 s
   * - switched region
     - x 20.90 to 231.01, y 2.16 to 97.74 (210.1 x 95.6 um), 3,254 instances of ``u_wg_hi`` and 244 buffers
   * - scan
     - 16 always-on chains of 927 to 928 flops, 2 VDD_SW chains of 391 ending on the clamps of
       ``scan_out[17:16]``, ``scan_en`` tree of 4,000 buffers

The asked paths all meet. ``pm_iso_en`` reaches its register with 413 ps to spare, and the registered
copy reaches the clamp outputs at ``scan_out[17:16]`` with 37 ps. From the tag macros to the staging flops
the slack is +166 ps (``u_wg_lo``) and +105 ps (``u_wg_hi``), and to the data macro enables +47 ps and
+45 ps. No path runs from a ``clk`` register to an ``s_axi_`` output, since every AXI output is
registered on ``aclk``; the worst AXI output has 891 ps.

The worst endpoints after the fix are the compare-to-enable paths into the far half-1 macros, which
cross the whole group, a risk that the requirements name (Known risks)::

    u_wg_hi/u_data_w1_h1.u_macro/ce_in (fakeram7_64x256)  872.00  844.46   27.54 (MET)
    u_wg_hi/u_data_w3_h1.u_macro/ce_in (fakeram7_64x256)  872.00  844.30   27.70 (MET)
    scan_out[0] (output)                                  442.00  409.22   32.78 (MET)
    u_alloc.fill_write_hi$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R) 891.92  856.39   35.53 (MET)

Both start at ``u_lookup.cmp_key``, a register in the west strip that drives the compare logic of both
groups over about 100 um (125 ps to its first buffer), and spend 320 ps in the compare and 250 ps in
buffers and the enable gates on the way to the macro.

Cause and fix: macro columns by line half
------------------------------------------

The trial placed each way in its own column, as the plan (Floorplan, Macro field) shows, with ways 0
and 1 facing channel A and ways 2 and 3 facing channel B. It missed by 81 ps and global routing overflowed over a fifth
of the die::

    u_lookup.line_q[85]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   879.48  960.55  -81.07 (VIOLATED)
    [WARNING GRT-0115] Global routing finished with congestion.
    violation type: Horizontal congestion ... capacity:44 usage:58 congestion:14

Almost all of the overflow was horizontal, over the south macro rows and in the middle channel. The way
group's write staging register ``data_wdata_q`` feeds the same half of all four ways, and the way select
ORs the same slot of all four ways, so with one way per column about 1,000 bits per group had to cross
from one channel to the other over the macros, where only M6 runs horizontally. The line register path
showed the cost: 250 ps of select fan-out, then x1 gates driving 13 to 18 fF across the channel.

We regrouped the columns by line half. Channel A now faces the four half-0 macros and channel B the four
half-1 macros, so each channel holds its own 256 staging bits and 256 bits of way select and nothing
crosses between them. Only the eight enables and the fill data, which come from the middle channel,
reach both. The plan's macro table still shows one way per column and needs the new order.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - trial netlist (62,672 cells)
     - one way per column
     - columns by half
     - release netlist, by half
   * - WNS / TNS, func SS
     - -81.1 / -313.4 ps
     - 0 / 0 (+2.3 ps)
     - 0 / 0 (+27.5 ps)
   * - hold, SS, ideal clocks
     - +35.3 ps
     - +26.8 ps
     - +23.9 ps
   * - global route overflow
     - 31,936 tracks, 10,015 gcells, 167%
     - 100 tracks, 96 gcells, 133%
     - 35 tracks, 35 gcells, 120%
   * - global route time
     - 97 s
     - 7 s
     - 4.5 s
   * - instance area
     - 39,357 um2
     - 39,416 um2
     - 39,226 um2

A second change came from the release netlist's first run, where the worst path (+5.6 ps) started at a
scan flop of x1 drive that repair could not size, because the platform bars every SDF cell. The flow now
frees the SDFH cells for repair, which took the worst slack from +5.6 to +27.5 ps. A third was found by
the check itself: 164 buffers that had joined the switched domain after the grid was built still had
their VDD pin on VDD, because the flow's global connection puts every new cell there. The step that
joins them now also moves their supply, and the check counts cells on the wrong supply.

Findings for the RTL and constraints
------------------------------------

- ``uoc_way_group``: ``line_way_q`` (4 bits) selects all 512 line bits, so its fan-out tree takes about
  250 ps of the hit cycle in the trial. One copy per channel would halve that. With the columns by half
  the line register meets with 101 ps in the release netlist.
- ``uoc_allocator`` and ``uoc_axi_regs``: the occupancy read-back adds the two groups' counts with an
  8-bit ripple of full adders and the read mux in one cycle. It was the worst path of the trial (+2.3 ps)
  and has 61 ps in the release netlist.
- ``constraints/flow.sdc`` leaves ``scan_en`` and ``test_mode`` free with the functional 430 ps input delay.
  Repair then builds ``scan_en`` as a functional-speed tree (4,000 buffers, many SDFHx4 for their SE
  pin), and the path from ``test_mode`` through the clamp enable to ``scan_out[17:16]`` has only 12 ps of
  budget (952 - 430 - 480 - 30) and stands at -96 ps in the flow mode. A scan-period bound on both would
  keep the shift paths' hold repair without that cost.

Clock tree
----------

The clock tree step was run once on the same placement, to see the switched domain and the port
budgets through it. Repair waits until the SDC has been read again with the tree built, since the port
budgets count from the mean clock arrival, and the tree's new buffers that serve only VDD_SW cells (79)
then join the domain and are legalized into the fence. In the functional mode at the slow corner,
with propagated clocks, the worst setup slack is +15.0 ps (``scan_out[17]`` from ``iso_q``, then the
occupancy read-back at +15.3 ps), TNS 0, and hold +31.8 ps. Cells and macros fill 63.9% of the core.
The flow's own summary of this step (``4_cts_final.rpt``) is taken before that repair and reads -270 ps.

Not run or not checked
----------------------

Routing, DRC, the fast corner, sign-off's early check and IR drop were not run. Hold figures at
placement are from ideal clocks. Global routing adds repair buffers that the flow does not yet move into
the switched domain. The netlist has 59,688 cells rather than the planned 82,000, so the core is
307.5 x 203.6 um and the middle channel 14.8 um high instead of the plan's 21.2 um; the clamps fit there in
this run. The bump sites and feed points of this floorplan are in ``runs/power_sources.toml`` (8 VDD,
6 VDD_SW over the region, 10 VSS, 50 um pitch).
