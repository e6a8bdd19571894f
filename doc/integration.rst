==============================
Larkana-UOC integration notes
==============================

Larkana-UOC is the security-partitioned micro-op cache of a server core. It holds 4,096 decoded
micro-ops in 64 sets of 8 ways and delivers eight micro-ops a cycle to rename through a 160-entry op
queue. It is one flat block, ``larkana_uoc``, in ASAP7 at 1.05 GHz (952 ps at SS, 0.63 V, 100 C), with
18 ``fakeram7_64x256`` SRAM macros. Ways 4 to 7, the instance ``u_wg_hi``, sit on a switched supply,
VDD_SW. Its header switches are outside the block and are driven by the SoC, and 530 clamp cells in the
always-on domain hold every signal that leaves it. The behaviour at the ports is specified in
"Larkana-UOC interface", and the design in "Larkana-UOC plan". These notes give the chip integrator what
the block needs from the chip and what it hands over.

The block is signed off as release 1.1, which is release 1.0 with one functional ECO on its routed
layout (two OA21 gates, no cell moved). The release run, ``make signoff`` on a fresh clone of commit
``b711d87``, signed off 1.0 and then 1.1, each with SIGNOFF PASS in every mode and 29 checks passed, and
the project's own checks passed on both layouts. Figures are from that run ("ECO 1 (release 1.1)" in the
run records) and are the same for both releases unless their sentence or table says otherwise. The
views of 1.1 are the ones to integrate (see `Hand-off views`_). Release 2.0 is the same block at the
core's 1.2 GHz grade, signed off in every mode by its own release run, and drops into the same place
(see `The 1.2 GHz grade (release 2.0)`_).

Outline and pins
================

The outline was fixed at the RTL freeze. West and east are the short edges, and the die's origin is its
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 315.09 x 210.06 um (66,188 um2), 1.500 : 1
   * - core
     - 310.77 x 205.74 um (63,938 um2), from (2.16, 2.16) to (312.93, 207.90), a margin of 2.16 um on
       every side
   * - utilization
     - 62.3% at the floorplan, 64.0% placed
   * - signal layers
     - M1 to M7
   * - supply layers
     - up to M9, with the M8 and M9 meshes under the bumps

Each port group sits on the edge of the unit that reads or drives it, and its port registers sit next to
their pins. The layout flow places the west and east pins on M4 and the north and south pins on M5. The
hand-off LEF gives every pin's shape.

.. list-table::
   :header-rows: 1
   :widths: 11 43 9 37

   * - edge
     - ports
     - pins
     - where
   * - west
     - ``fe_*`` (fetch), ``fl_*`` (decoder fill), ``dc_*`` (domain commands)
     - 677
     - the whole edge, about 0.31 um apart
   * - east
     - ``rn_*`` (rename)
     - 524
     - the whole edge, about 0.40 um apart
   * - north
     - ``s_axi_*`` (AXI4-Lite, ``s_axi_aresetn`` included)
     - 113
     - north-west, above the AXI registers
   * - north
     - ``pm_sw_off_req``, ``pm_sw_off_ack``, ``pm_iso_en``, ``clk``, ``rst_n``, ``aclk_en``
     - 6
     - east of the AXI pins
   * - south
     - ``scan_in[17:0]``, ``scan_out[17:0]``, ``scan_en``, ``test_mode``
     - 38
     - east of the VDD_SW region

Ports and timing budgets
========================

Every port is synchronous to ``clk``, except the ``s_axi_`` ports, which are synchronous to ``aclk``.
Outputs change only at rising clock edges, and on every valid/ready port ready never depends on valid in
the same cycle ("Larkana-UOC interface", section Conventions). The table gives the budgets of the
functional modes ``func`` and ``func_sw_off``. Every minimum input and output delay is 0. The delays count
from the mean arrival of the clock at the block's registers, so the hand-off SDC was written with the
clock tree built. The last column is what the budget leaves inside the block before derates
("Larkana-UOC plan", section Timing budgets).

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 12 8 18 7 11

   * - ports
     - edge
     - input delay
     - output delay
     - clock
     - driving cell
     - load
     - left inside
   * - ``fe_*``, ``fl_*``, ``dc_*``
     - west
     - 430 ps
     - 480 ps
     - ``clk``
     - BUFx4_ASAP7_75t_R
     - 5 fF
     - 492 ps in, 442 ps out
   * - ``rn_*`` (``rn_credit`` in)
     - east
     - 480 ps
     - 480 ps
     - ``clk``
     - BUFx4_ASAP7_75t_R
     - 5 fF
     - 442 ps
   * - ``pm_sw_off_req``, ``pm_iso_en``, ``pm_sw_off_ack``
     - north
     - 430 ps
     - 430 ps
     - ``clk``
     - BUFx4_ASAP7_75t_R
     - 5 fF
     - 492 ps
   * - ``rst_n``, ``aclk_en``
     - north
     - 430 ps
     - 
     - ``clk``
     - BUFx4_ASAP7_75t_R
     - 
     - 492 ps
   * - ``clk``
     - north
     - clock
     - 
     - 
     - BUFx4_ASAP7_75t_R
     - 
     - 
   * - ``s_axi_*``
     - north
     - 760 ps
     - 760 ps
     - ``aclk``
     - BUFx4_ASAP7_75t_R
     - 5 fF
     - 1,114 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - south
     - 430 ps
     - 480 ps
     - ``clk``
     - BUFx4_ASAP7_75t_R
     - 5 fF
     - 
   * - every port but ``clk``, in ``scan_shift``
     - all
     - 4.0 ns
     - 4.0 ns
     - ``clk`` at 10 ns
     - BUFx4_ASAP7_75t_R
     - 5 fF
     - 5.97 ns

The functional modes hold ``test_mode`` and ``scan_en`` at 0, so the chip must hold both low in
functional operation. Every output is launched from a register at its edge. ``pm_iso_en`` feeds one
register only, and every ``s_axi_`` input and output is registered on ``aclk``. The register map leaves
``s_axi_awprot``, ``s_axi_arprot``, address bits 1:0, write data bits 31:10 and strobes 3:2 unread, and
``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant 0.

Setup is checked at SS with 30 ps of uncertainty, hold at FF with 8 ps, and both with 5% OCV on cells
and nets and 10% on the macros.

.. list-table:: Slack, release run of 1.1, commit ``b711d87``
   :header-rows: 1
   :widths: 60 40

   * - check
     - worst slack
   * - setup at SS, ``func`` and ``func_sw_off``
     - +42.8 ps
   * - hold at FF, all three modes
     - +13.9 ps
   * - setup, ``scan_shift``
     - +3.96 ns

Clocks
======

``clk`` is the only clock input, at 952 ps. There is no asynchronous input and no asynchronous clock, so
the block has no synchronizer. ``aclk`` (1.904 ns, 525 MHz) is a clock that the block makes itself: it is
the output of the AXI clock gate ``u_aclk_gate`` (ICGx1), which passes every second rising edge of
``clk``, and the SDC declares it there as ``clk`` divided by two. The AXI4-Lite port runs on ``aclk``,
while the configuration and counters run on ``clk``.

The SoC drives ``aclk_en`` high in every core cycle that ends in an ``aclk`` rising edge, which is every
second cycle, in the phase of its own copy of ``aclk``, so that both sides see the same edges. It must
keep doing so while ``rst_n`` is low, because the core reset is sampled only at ``aclk`` edges
("Larkana-UOC interface", section Clocks and the aclk phase).

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - core cycle
     - ``aclk_en``
     - rising edge of ``clk`` that ends the cycle
   * - n
     - high
     - also an ``aclk`` rising edge: ``s_axi_`` inputs are sampled and ``s_axi_`` outputs change
   * - n+1
     - low
     - ``clk`` only
   * - n+2
     - high
     - an ``aclk`` rising edge again

The upper way group has a gate of its own, ``u_hi_gate``, an always-on cell at the edge of the VDD_SW
region, enabled by the block's power controller. Both gates take ``test_mode`` on their test enable, so
they pass the clock in scan test, where ``clk`` runs at 10 ns.

The tree is built of LVT BUFx12 cells from the single root ``clk``, with skew bounded at 30 ps at the
tree builder. In the routed design of "First routing" (run ``eco_q160_aclk_reset``) the ``aclk`` subtree
held 74 registers and the VDD_SW subtree 786 registers, whose 44 buffers in 6 levels stand inside the
region.

.. list-table:: Clock figures, release run of 1.1, commit ``b711d87``
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - clock insertion (latency)
     - 333 ps
   * - skew
     - 32.6 ps
   * - skew between port registers
     - 21.1 ps

Resets
======

Both resets are synchronous and active low, and both are sampled only at ``aclk`` edges, so the core and
the register port enter and leave reset on the same edge ("Larkana-UOC interface", section Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - shortest pulse
     - what it does alone
   * - ``rst_n``
     - two core cycles, so that an ``aclk`` edge samples it low
     - Registered at its pin by a flop that loads only at ``aclk`` edges. Drops every lookup, beat,
       delivery and command in flight and the open AXI transfers, with no response. Clears the valid
       bits, the pseudo-LRU state, the queue, the fill buffer, OCC, HITS, FILLS and DROPS, and sets ALLOW
       to 0xFF, QUOTA to 512, WAY_DISABLE to 0x00 and the rename credits to 48. Rename is reset with the
       block and returns no credit for the micro-ops that it takes up to cycle A.
   * - ``s_axi_aresetn``
     - acts only when an ``aclk`` edge samples it low
     - Resets the AXI interface alone. Drops the open AXI transfers, which get no response, and keeps the
       AXI ready outputs low. Cache, configuration, counters and core traffic carry on, and no register
       changes.
   * - domain reset
     - internal
     - Held on ``u_wg_hi`` while VDD_SW is off and for four cycles after it is restored.

Let ``rst_n`` be low in core cycles s to e. The interface states no required order between the two
resets. Either may be applied alone, and the AXI side stays in reset while either pin is sampled low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cycle
     - event
   * - s+1
     - ``fe_req_ready``, ``fl_ready`` and ``dc_ready`` are low, up to and including B
   * - A, the first ``aclk`` edge that samples ``rst_n`` low (s+1 or s+2)
     - the outputs up to A still carry what was computed before the reset. The core is in reset from A
       to B-1, and its state is cleared at edges A+1 to B. From A+1,
       ``fe_rsp_valid``, ``rn_uop_valid`` and ``dc_done`` are 0 until new work produces them.
   * - B, the first ``aclk`` edge after A that samples ``rst_n`` high (e+2 or e+3)
     - the core runs again
   * - B+1
     - the core's ready outputs may be high again
   * - B+2
     - the first AXI transfer after ``rst_n`` can be made

The isolation register ``iso_q`` has no reset, so a core reset never opens the clamps. What the power
controller does during a core reset is given under `Power-down and restore`_.

Power-down and restore
======================

The SoC and the block step through this sequence, counted in core cycles ("Larkana-UOC interface",
section Power handshake).

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 66

   * - step
     - who
     - cycle
     - action
   * - 1
     - SoC
     - r
     - raises ``pm_sw_off_req`` and holds it high. Work accepted up to r runs with ways 4-7 on.
   * - 2
     - block
     - d, at least r+1
     - clears the valid bits and occupancy of ways 4-7, stops the upper clock and holds the domain's
       reset. With no command running and the fill buffer empty in r, d is at most r+16. A running
       domain switch, which takes at least 65 cycles, or waiting beats make it later.
   * - 3
     - block
     - d+1
     - raises ``pm_sw_off_ack``. Work accepted from r+1 on runs after the clear, with ways 4-7 off:
       hits come from ways 0-3 and fills use ways 0-3 only.
   * - 4
     - SoC
     - once ``pm_sw_off_ack`` is high
     - raises ``pm_iso_en``, waits at least two core cycles and opens the header switches.
   * - 5
     - SoC
     - u
     - to restore, closes the switches, waits for the rail and drops ``pm_sw_off_req``.
   * - 6
     - block
     - u+1 to u+4
     - runs the upper clock with the domain's reset held, so its flops see four reset edges.
   * - 7
     - block
     - u+5
     - drops ``pm_sw_off_ack``.
   * - 8
     - SoC
     - v, at least u+5
     - drops ``pm_iso_en``. Lookups and beats accepted from v+2 on use ways 4-7 again.

The SoC must guarantee the following.

* Isolation is raised before the supply falls. ``pm_iso_en`` goes high only after ``pm_sw_off_ack`` has
  risen, and the switches open at least two core cycles after it. The clamps take the registered copy
  ``iso_q``, which closes them in the cycle after ``pm_iso_en`` is high.
* ``pm_iso_en`` and ``pm_sw_off_req`` stay high for as long as VDD_SW is off. The ``func_sw_off`` mode
  assumes both, with ``iso_q`` at 1.
* The restore runs in the order above: the rail is up before ``pm_sw_off_req`` falls, and ``pm_iso_en``
  falls only after ``pm_sw_off_ack`` has fallen.
* ``aclk_en`` keeps running during a core reset, which is sampled only at ``aclk`` edges.

A core reset while VDD_SW is off leaves the domain off and isolated. During the reset the power
controller is loaded at every edge: off, with ``pm_sw_off_ack`` high, the upper clock stopped and the
domain's reset held, if ``iso_q`` or ``pm_sw_off_req`` is high, and on otherwise. The reset clears the
valid bits of ways 4-7 anyway, so a power-down requested before or during it is complete at once. If the
controller is off and ``pm_sw_off_req`` is low in cycle B, the restore of steps 6 and 7 runs with u = B,
and ``pm_sw_off_ack`` falls in B+5.

Isolation raised out of this order, with the upper group on, is a SoC error, but the block stays safe.
If ``pm_iso_en`` rises in cycle i, for one cycle or more, a lookup accepted in i-3 or earlier keeps its
hit, and lookups accepted from i-2 on do not hit the lines that the clear removes. In every cycle in which ``iso_q`` is high, the
valid bits of ways 4-7 and the occupancy in them are cleared, and no micro-op read from an isolated way is
ever delivered. From release 1.1 on this holds for a pulse of any length: a beat whose slot k or k+1
meets ``iso_q`` uses ways 0-3, one whose install in ways 4-7 meets it in k+2 leaves no line and moves no
occupancy, and OCC always counts exactly the valid lines of each domain ("Larkana-UOC interface" of 1.1,
section Power handshake). In release 1.0 a one-cycle pulse that met an install in k+2 left OCC one too
high. One difference from the reference model remains in this error case, in 1.1 and 2.0 alike (review
row EC-2). With ``iso_q`` high in a beat's slot k or k+1, the quota test reads the occupancy from before
the clear, so a domain that was at quota only through its lines in ways 4-7 has that beat dropped, where
the model installs it in ways 0-3. The beat is still delivered, and OCC stays exact. A request dropped before ``pm_sw_off_ack`` has risen is a SoC
error too: the block finishes the power-down, raises the acknowledge and restores at once. A request
raised again during a restore is served after the restore. Bits 0 and 1 of the STATUS register show
``pm_sw_off_ack`` and ``iso_q``.

Supplies and IR drop
====================

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - supply
     - domain
     - what it feeds
   * - VDD
     - PD_AON
     - everything but ``u_wg_hi``, including the 530 clamps (``u_clamp``, AND2x2 cells) and the gate
       ``u_hi_gate``
   * - VDD_SW
     - PD_SW
     - ``u_wg_hi``: the upper tag macro, the eight data macros of ways 4-7, their staging flops, and the
       compare and way select of those ways
   * - VSS
     - both
     - the common ground, joined in metal across the border of the region

The VDD_SW region is a fence with its own grid: the south way group's footprint and four rows above its
inner macros. Its rows are cut with a gap of 0.54 um around it, so that its rails never touch the
always-on ones. Inputs into the domain are not clamped, and every output passes a clamp. The grid uses M1
and M2 rails, M5, M6 and M7 straps, and M8 and M9 meshes of 2 um straps at a 6 um pitch.

The bumps stand on a 50 um grid of 16 um pads, placed so that the region holds four by two whole pads.
Six of those eight sites carry VDD_SW, and the other two carry VSS. Each bump is fed at points 4 um apart
along every M9 strap of its net under its pad. Sign-off fed the supplies only at these points, so its
drop figures hold for a chip bump plan that puts the same supply on each of these sites. The table gives
the supply of every site, with its centre in um in the die's coordinates. The eight sites of the two
lowest rows at x = 49.28 to 199.28 lie over the VDD_SW region.

.. list-table:: Bump sites by centre, y in rows and x in columns
   :header-rows: 1
   :stub-columns: 1
   :widths: 16 14 14 14 14 14 14

   * - y / x (um)
     - 49.28
     - 99.28
     - 149.28
     - 199.28
     - 249.28
     - 299.28
   * - 174.95
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 124.95
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 74.95
     - VDD_SW
     - VSS
     - VDD_SW
     - VDD_SW
     - VSS
     - VDD
   * - 24.95
     - VDD_SW
     - VDD_SW
     - VSS
     - VDD_SW
     - VDD
     - VSS

That is 24 sites: 6 VDD_SW, at (49.28, 24.95), (49.28, 74.95), (99.28, 24.95), (149.28, 74.95),
(199.28, 24.95) and (199.28, 74.95), then 8 VDD and 10 VSS. The specification asks for at least four
VDD_SW bumps over the region.

The specification allows a static drop of at most 3% on VDD, VDD_SW and VSS at 1.25 times the power of
the peak workload, back-to-back hits with fills into ways 4-7. Static drop is linear in current, so the
block takes this as 2.4% at the workload's own power, which is what sign-off measures; at a 0.70 V
typical supply that is 16.8 mV. The block was given the whole budget as its own, because it is fed
straight from the bumps above it ("Larkana-UOC plan", section Power grid and IR drop). Sign-off measures
the drop from the bump feed points inward, so any drop at the chip level, up to those points, adds to the
block's.

.. list-table:: Static drop and power, release run of 1.1, commit ``b711d87``
   :header-rows: 1
   :widths: 25 25 25 25

   * - rail
     - power
     - static drop
     - limit
   * - VDD
     - 69.8 mW
     - 1.00%
     - 2.4%
   * - VDD_SW
     - 38.4 mW
     - 1.02%
     - 2.4%
   * - VSS
     - 108 mW
     - 1.35%
     - 2.4%

The block draws 108.3 mW at the workload's peak, of which the macros take 73.1 mW. Power and drop rest
on the SRAM's Liberty power plus about 1.1 mW per macro, which brings every macro to at least the
4 mW of a tag macro and overstates each of the eight VDD_SW data macros by about 1.5 mW, so these figures
are estimates.

Test
====

The design has full scan. The flops are swapped for scan flops (SDFH) after the floorplan, and the
chains are stitched by location with both ends near the south edge. Sixteen chains lie in the always-on
domain (``scan_in[15:0]`` to ``scan_out[15:0]``), and two in VDD_SW (``scan_in[17:16]`` to
``scan_out[17:16]``), which hold only flops of ``u_wg_hi``. The chains of each domain are balanced in
length.

.. list-table:: Chain lengths of the closing layout (the project's scan check)
   :header-rows: 1
   :widths: 25 25 50

   * - chains
     - domain
     - flops per chain
   * - 0 to 15
     - always-on
     - 1,056 (even chains) and 1,057 (odd chains)
   * - 16 and 17
     - VDD_SW
     - 393

The odd chains and the two VDD_SW chains invert the data between ``scan_in`` and ``scan_out``, since
they are stitched through the flops' inverted outputs. The isolation register ``iso_q`` is on chain 3.

The two VDD_SW chains leave through clamp bits of ``u_clamp``, whose cells are kept as placed through
every repair, and each scan output has a port buffer. The clamp enable is ``iso_q & ~test_mode``:
``test_mode`` high releases the clamps, so that scan data passing through the isolation register never
clamps the switched chains. In functional operation with the domain isolated, ``scan_out[17:16]`` are
held at 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``test_mode``
     - scan test: both clock gates open and the clamps released. Held at 0 in functional operation.
   * - ``scan_en``
     - scan shift. Held at 0 in functional operation.
   * - ``scan_in[17:0]``
     - chain inputs, 17 and 16 for the VDD_SW chains
   * - ``scan_out[17:0]``
     - chain outputs, 17 and 16 through clamps

Shift runs at 100 MHz on ``clk`` (10 ns) with both rails on, ``test_mode`` at 1 and ``pm_iso_en`` at 0,
which is the ``scan_shift`` mode, with 4.0 ns of input and output budget on every port. The project's
scan check shifts random data through all 18 chains of the final netlist at once and checks every bit at
``scan_out``, and it passes.

Hand-off views
==============

The views of release 1.1 are those of the ECO's layout. ``make eco1-handoff`` writes them to
``build/eco1/handoff/``, with a manifest of their hashes (``runs/handoff_manifest_1.1.tsv`` in the
repository). The two ECO gates change the GDS, DEF, netlist and parasitics, and move the timing models
by 0.26 ps at most. The flat SDCs of ``func`` and ``func_sw_off`` name another register as the reference
pin of the port delays, the one nearest the mean clock arrival, with the same values. The LEF, the
``scan_shift`` SDC and the UPF keep their content. ``make handoff`` still writes the views of release 1.0 to
``build/handoff/`` (``runs/handoff_manifest.tsv``). Both GDS files are written with fixed header times,
so a rebuild from a clean checkout repeats every hash of its manifest. The list below holds for both
releases.

.. list-table::
   :header-rows: 1
   :widths: 14 36 18 32

   * - view
     - file
     - corner or mode
     - note
   * - GDS
     - ``larkana_uoc.gds``
     - 
     - the final layout
   * - LEF
     - ``larkana_uoc.lef``
     - 
     - abstract. The supply pins VDD, VDD_SW and VSS are taken from the supplies' wiring, and every
       occupied layer is blocked over the whole die.
   * - DEF
     - ``larkana_uoc.def``
     - 
     - the final layout
   * - netlist
     - ``larkana_uoc.v``
     - 
     - the final layout's netlist, without taps, fill and decaps. Up to 2.3 one flat module; from 2.4 on
       the top with ``u_wg_hi`` as an instance of ``larkana_uoc_wg_hi`` (see the UPF row), whose cells and
       inner nets the DEF and SPEF name with the prefix ``u_wg_hi/``
   * - Liberty
     - ``larkana_uoc_func_SS.lib``, ``larkana_uoc_func_TT.lib``, ``larkana_uoc_func_FF.lib``
     - SS, TT, FF; ``func``
     - timing model of the routed block with both supplies on, one per corner, with propagated clocks and
       extracted parasitics
   * - Liberty
     - ``larkana_uoc_func_sw_off_SS.lib``, ``larkana_uoc_func_sw_off_TT.lib``,
       ``larkana_uoc_func_sw_off_FF.lib``
     - SS, TT, FF; ``func_sw_off``
     - timing model with VDD_SW off and isolation on, one per corner, made in the same way
   * - SPEF
     - ``larkana_uoc_SS.spef``, ``larkana_uoc_TT.spef``, ``larkana_uoc_FF.spef``
     - SS, TT, FF
     - one extraction, copied for every corner, since ASAP7 has one set of extraction rules
   * - SDC
     - ``larkana_uoc_func.sdc``, ``larkana_uoc_func_sw_off.sdc``, ``larkana_uoc_scan_shift.sdc``
     - ``func``, ``func_sw_off``, ``scan_shift``
     - one flat file per mode, written with the clock tree and the SS parasitics
   * - UPF
     - ``larkana_uoc.upf``
     - 
     - PD_AON (VDD, VSS, element ``.``) and PD_SW (VDD_SW, VSS, element ``u_wg_hi``), the supply port
       and power states (VDD_SW on or off), and the isolation strategy on ``clamp_enable``, mapped to the
       instantiated clamps. Up to 2.3 the netlist is flat, so ``u_wg_hi`` is only the prefix of the
       names of its RTL cells. From 2.4 on the netlist keeps ``u_wg_hi`` as an instance of
       ``larkana_uoc_wg_hi``, which holds every cell whose VDD pin the DEF joins to VDD_SW (the cells
       that the layout flow added there included) and nothing else, so PD_SW is that instance. Its UPF
       also declares the clamp cell with ``define_isolation_cell -cells {AND2x2_ASAP7_75t_R} -power VDD
       -ground VSS -enable B -valid_location sink -non_dedicated``, since the kit's Liberty does not mark
       the AND as an isolation cell. With ``B`` low the cell holds 0, the strategy's clamp value.
   * - manifest
     - ``MANIFEST``
     - 
     - kind, file, corner, mode, sha256 and commit of every view, the commit marked dirty when tracked
       files had uncommitted changes

The timing models are written in two modes, ``func`` and ``func_sw_off``, each library named by its
mode and corner, and the flat SDC of each mode goes with them. No timing model is built for
``scan_shift``, which has its flat SDC only. An integrator who needs
``func_sw_off`` uses the ``func_sw_off`` models. The SRAM's typical view stands in the models of all
three corners.

A ``func_sw_off`` model is the block in its powered-down state. ``pm_iso_en``, ``pm_sw_off_req``,
``scan_en`` and ``test_mode`` are held by case analysis there, so they appear as input pins without
timing arcs, and ``scan_out[17:16]``, which leave the switched group through clamps, have no
clock-to-output arc. Every other arc is within 0.01 ps of the ``func`` model but one setup entry on
``s_axi_awaddr[9]``. A Liberty file cannot carry case analysis, so the integrator sets the same
constants at the chip level when timing that state. Inputs into the powered-down group keep their setup
and hold arcs, which is pessimistic but safe.

The 1.2 GHz grade (release 2.0)
===============================

Release 2.0 is the same block for the core's 1.2 GHz grade. Its function, cycle for cycle, is that of
1.1, from the same RTL, and it drops into the same place: the outline, the pins and their order, the
macro places, the VDD_SW region, the bump sites and their supplies, the UPF and the scan chains are
those of 1.1. Everything in these notes holds for it, with the clocks, budgets, power and views below in
place of those of 1.05 GHz. The release run of 2.0 (run record "The 1.2 GHz grade (release 2.0)") gives
its figures.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - 1.1
     - 2.0
   * - ``clk`` at SS
     - 952 ps (1.05 GHz)
     - 833 ps (1.2 GHz)
   * - ``aclk``, ``clk`` divided by two
     - 1.904 ns
     - 1.666 ns
   * - scan shift
     - 10 ns
     - 10 ns
   * - west inputs, ``pm_`` both ways, ``rst_n``, ``aclk_en``, ``scan_en``, ``test_mode``, ``scan_in``
     - 430 ps
     - 377 ps
   * - west outputs, ``rn_`` both ways, ``scan_out`` (functional modes)
     - 480 ps
     - 420 ps
   * - ``s_axi_`` both ways, on ``aclk``
     - 760 ps
     - 665 ps
   * - every port in ``scan_shift``
     - 4.0 ns
     - 4.0 ns

Each budget keeps its share of the period, so a neighbour that closes at the same clock sees the same
split. Uncertainty (30 ps setup, 8 ps hold), OCV and the corners are unchanged, and so are the SoC's
obligations on ``aclk_en``, the resets and the power handshake, counted in core cycles.

The grade's cells are LVT, with SLVT where repair needed it, and the RTL's clamp ANDs and clock gates
stay RVT. Its leakage is therefore higher than that of 1.1, but it is small beside the dynamic power.
The block's power at the grade's workload and its drop are in the table below. The macros are counted
at 4.66 mW each, the 4.57 mW of a tag macro at 1.2 GHz with the same energy per access.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.1
     - 2.0
   * - power at the workload
     - 108.3 mW
     - 126.6 mW
   * - static drop VDD / VDD_SW / VSS
     - 1.00% / 1.02% / 1.35%
     - 1.37% / 0.91% / 1.58%

The grade's views are written by ``make grade-1g2-handoff`` to ``build/grade_1g2/handoff/``, with the same
files and names as those of 1.1 (see `Hand-off views`_) and a manifest of their hashes
(``runs/handoff_manifest_2.0.tsv`` in the repository). Its Liberty models carry the grade's timing, and
its flat SDCs the grade's periods and budgets. The pins and the UPF are those of 1.1, and the LEF differs
from 1.1's only in two implant layers (SLVTN, SLVTP) that the grade's SLVT cells occupy and that the
abstract blocks over the whole die, so a chip that holds 1.1 takes 2.0 without a floorplan change.

Release 2.1: ECO 2 and spare cells
==================================

Release 2.1 is 2.0 with one respin of its base layers. It drops into the place of 1.1 and 2.0 with no
change: the outline, pins and pin order, macro places, VDD_SW region, bump sites and feed points, the
UPF, the clocks, budgets and modes are those of 2.0, and no cell of 2.0 moved. Its function differs from
2.0 only in the SoC error case of an isolation pulse with the upper group on, where a beat that meets the
clear in slot k or k+1 is now judged on the occupancy after the clear ("Larkana-UOC interface" of 2.1,
section Power handshake). Two scan flops were added by the fix, one in each of chains 0 and 1, which are
now 1,057 and 1,058 flops long; the test program of 2.0 must take one more shift cycle on those chains,
and the inversion of each changes. Its views are written by ``make eco2-handoff`` to
``build/eco2/handoff/`` (``runs/handoff_manifest_2.1.tsv``).

Spare cells
-----------

The spares are for a later fix in metal and vias alone. They stand in 78 clusters spread over the logic,
63 on VDD and 15 inside the VDD_SW region, so that every logic cell has a spare of each gate kind of its
own domain within 30 um (27.0 um at most, Manhattan from centre to centre) and a spare scan flop and clock
gate within 60 um (56.5 um at most). ``runs/eco2_spares.png`` shows them. Each cluster holds:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - cells
     - masters (LVT)
     - in
   * - two ties, one each way
     - TIELOx1, TIEHIx1
     - every cluster
   * - inverter, two buffers (one x4)
     - INVx1, BUFx2, BUFx4
     - every cluster
   * - NAND2, NOR2, AND2, OR2, XOR2
     - NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2
     - every cluster
   * - AOI21, OAI21, AO21, OA21, AO22
     - AOI21x1, OAI21x1, AO21x1, OA21x2, AO22x1
     - every cluster
   * - scan flop and clock gate
     - SDFHx1, ICGx1
     - 27 of the 78 (20 on VDD, 7 on VDD_SW)

The cells are named ``spare_cNN_KIND`` (KIND as ``nand2``, ``buf4``, ``flop``), and
``u_wg_hi/spare_cNN_KIND`` in the region, where they belong to PD_SW and are powered from VDD_SW like the
rest of ``u_wg_hi``. Every input is on the cluster's tie net ``spare_cNN_lo`` (``u_wg_hi/spare_cNN_lo``),
the TIEHI output and every other output are open, and a spare flop's clock is tied too. Gates and ties
are dont_touch; flops and clock gates are not, because a dont_touch flop stops the tree builder. A region
spare must never drive an always-on net directly: a signal that a fix sends out of the region goes
through one of the six spare clamps ``spare_clamp_0`` to ``spare_clamp_5`` (AND2x2_ASAP7_75t_R, on VDD
outside the fence near the clamps of the region's top and east edges), enabled from the clamps' own
enable ``clamp_enable``, never from ``pm_iso_en``. A spare flop that a fix uses must be stitched into a
chain of its own domain, since the scan check fails a clocked spare flop on no chain.

The spares take 124.6 um2, 0.897% of the standard-cell area, and leak 1.5 uW at TT and 14.8 uW at SS.

Metal-only fixes
----------------

A metal fix is a scripted stage on a copy of 2.1's final database, as ``flow/metal_eco.tcl`` is for the
dry run (``make eco2-metal``, flow variant ``eco2_metal``): untie the spares' inputs from their tie net,
connect them, tie the inputs of any instance taken out of use to a spare tie, route only the touched nets
again, and change no cell and no fill. The dry run is checked by sign-off's frozen check with
``base_layers`` against 2.1, equivalence with 2.1's netlist, LVS and timing
(``make eco2-metal-signoff``, configuration ``signoff/larkana_uoc_1g2_metal.toml``), and by the
project's scan, UPF, clamp and power-down checks (``make eco2-metal-checks``), since ``base_layers``
compares only which cell stands where.

Release 2.2: power recovery
===========================

Release 2.2 is 2.1 with clock gates designed into the RTL and rebuilt from RTL through the whole flow.
Its function is 2.1's cycle for cycle at every port, and it drops into the same place: the outline, pins
and pin order, macro places, VDD_SW region, bump sites and feed points, the UPF, the clocks, budgets and
modes are those of 2.1. Its views are written by ``make lp-handoff`` to ``build/lp/handoff/``
(``runs/handoff_manifest_2.2.tsv``).

.. list-table:: Power on the workload at 833 ps (run record "Release 2.2: power recovery")
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 2.1
     - 2.2
   * - power
     - 126.6 mW
     - 103.1 mW
   * - logic (all but the macros)
     - 42.7 mW
     - 19.2 mW
   * - macros
     - 83.9 mW
     - 83.9 mW
   * - static drop VDD / VDD_SW / VSS
     - 1.37% / 0.91% / 1.58%
     - 0.98% / 1.40% / 2.06%

The core's power budget for the block can drop by 23.5 mW at the peak workload. The macros' share is
unchanged, since their clocks are not gated and their energy is per access. The saving rests on the
workload's write rate into the op queue (at most 8 of 160 entries a cycle); a workload that writes more
entries, or fills more often, takes more.

What the gates mean for the core:

* Timing. The gates change no path at the block's pins: every port register is as in 2.1, the port
  budgets are met, and the Liberty models of 2.2 carry its own clock-to-output and setup figures. The
  clock insertion delay is longer than 2.1's (366 ps against 312 ps mean at SS), because the tree now
  reaches 219 gates before the gated registers; a core that balances its own tree against the block's
  must take the new figure from the views. The block's internal clock skew is larger than 2.1's (45.5 ps
  against 27.2 ps), within sign-off's limits.
* Test. Every gate's test enable is ``scan_en``, so scan shift clocks every flop. There are 18 chains as before:
  16 always-on chains of 1,056 and 1,057 flops (the flops of ECO 2 are now synthesized with the rest, so
  no chain is one longer as in 2.1) and two of 393 on VDD_SW. In capture (``scan_en`` low, ``test_mode`` high) a gated register loads only when its
  functional enable is high, as its own logic decides, so a test program that expects every flop to
  capture in every capture cycle must take the gates' enables into account: the queue's entries load only
  in the cycle that writes them, the way groups' write staging only with ``fill_write``, and the
  registers that AXI4-Lite writes only on their write or the core reset.
* Power-down. The staging gates of ``u_wg_hi`` stand in PD_SW behind the upper group's gate and lose
  their state with the rest of the region; the power-down simulation on the final netlist, with the gates
  in, passes as before.

Spares in 2.2 keep 2.1's kinds, names and rules, in 68 clusters (16 in the region). A spare flop or clock
gate that a fix uses must take its clock from a free-running leaf of its own domain's clock, never from
a gated leaf, which pulses only when its register loads: every spare flop and clock gate lies within
51.3 um of one (34.9 um in the region), and five spare clock buffers (``spare_cNN_clkbuf``) hang on the
free-running tree, their outputs open, where no leaf was in reach. ``make lp-metal`` is the dry run of
such a fix on a scratch copy of 2.2.

Release 2.3: area recovery (in progress)
========================================

Release 2.3 is 2.2 rebuilt from the same RTL and patches with far less hold repair. It is not released
yet: the figures here are from the working build of commit ``048a529`` (run record "Release 2.3: area
recovery"). Its function is 2.2's cycle for cycle, and it drops into the same place: the outline, pins and
pin order, macro places, VDD_SW region, bump sites and feed points, the UPF, the clocks, budgets and modes
are those of 2.2, and its LEF is byte for byte 2.2's. Its views are written by ``make ar-handoff`` to
``build/ar/handoff/`` (``runs/handoff_manifest_2.3.tsv``).

What 2.3 changes for the core:

* Test. The 18 chains keep their ports, clamps, domains and lengths (16 always-on chains of 1,056 and
  1,057 flops, two of 393 on VDD_SW), but each chain's flops and their order are new: the chains follow
  the clock tree, so test patterns written for 2.2 must be generated again from 2.3's netlist. No lock-up
  latch and no hold cell was added, so shift needs nothing new from the tester.
* SRAM clocks. Each SRAM's clock is tapped higher in the block's tree than in 2.2, predicted 56 to 107 ps
  (SS) ahead of the flops that write it. This is inside the block: no port register moved, and the port
  budgets are met. The SRAMs' read data leaves earlier by the same amount.
* Area and power. About 21,000 fewer hold buffers, about 1,780 um2 fewer standard cells; the block's
  leakage and logic power fall with them (see the run record for sign-off's figures).

Release 2.4: order of drains and flushes (in progress)
======================================================

Release 2.4 is 2.2's RTL with the order of power-down drains, WAY_DISABLE flushes, domain commands and
fill beats corrected, laid out by 2.3's flow. It is not released yet: the figures here are from the
working build of commit ``98e496f`` (run record "Release 2.4: order of drains and flushes"). The outline,
pins and pin order, macro places, VDD_SW region, bump sites, clocks, budgets and modes are those of 2.2,
and its views are written by ``make fix-handoff`` to ``build/fix/handoff/``
(``runs/handoff_manifest_2.4.tsv``).

What 2.4 changes for the core:

* Order. The cycle-level rules are in "Larkana-UOC interface" of 2.4, sections Flow control, Domain
  commands and Power handshake. A power-down drain no longer waits for a command accepted after its
  request, a WAY_DISABLE change holds lookups and beats from E+2 until its flush is done (STATUS bit 2),
  a beat accepted up to E+1 runs ahead of that flush, and ``dc_ready`` is low in E+2 when a drain starts
  in E+2. In 2.2 a command accepted after a drain's request, with beats waiting, could hang the block
  until a core reset.
* Hand-off netlist and UPF. The netlist keeps ``u_wg_hi`` as an instance of ``larkana_uoc_wg_hi``
  (4,188 cells), which holds every cell on VDD_SW, and the hand-off UPF
  (``upf/larkana_uoc_handoff.upf``) names that instance in PD_SW and declares the clamp cell.
* Test. The 18 chains keep their ports, clamps, domains and lengths, and follow the clock tree as in
  2.3, so patterns must be generated again from 2.4's netlist.
* Spares. 72 clusters (16 in the region) with 2.2's kinds and rules, 118.6 um2. One spare clock buffer,
  ``spare_c52_clkbuf``, is fed by ``spare_c52_clkfeed`` at its tap, so a metal fix that clocks a spare flop
  from it goes through two buffers.

Known limits
============

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - limit
     - what it means
   * - SRAM timing view
     - The kit gives the SRAM a typical view only (218 ps clock to output, 50 ps setup and hold), which
       serves every corner with a 10% derate. Every figure that rests on it, the timing models included, is
       an estimate, and the setup and hold margins are thin, tens of picoseconds.
   * - UPF
     - The layout flow does not read the UPF, because the router's UPF reader stops at its supply
       commands. The domain is built by the flow's own scripts, and the project's UPF check holds the UPF
       to the final netlist and DEF (members of PD_SW, isolation signal, clamp cells, supplies). No
       UPF-aware tool has read the file.
   * - DRC windows
     - On this kit the sign-off deck checks only part of the die, a fifth of its 704 windows in each run.
       On the 1.1 layout the release run and two further draws checked 263 windows (37.4%) and found
       nothing outside the 13 rules that stock blocks also break, whose markers are not judged. On the
       2.0 layout the release run and four further draws checked 327 windows (46.4%), on the 2.1 layout
       the release run and two further draws 271 (38.5%), and on the 2.2 layout the release run and four
       further draws 304 (43.2%), with the same result.
   * - LVS
     - ASAP7 has no LVS deck, so LVS traces metal and vias to every cell pin without extracting devices.
   * - power and IR
     - They rest on the SRAM's Liberty power plus a fixed addition per macro, so they are estimates.
   * - global routing
     - 95 edges (222 in 2.0) are one or two tracks over the derated capacity, at the macro pin edges
       where two macros of a data channel meet. None is over the real capacity, and detailed routing is
       clean.
   * - quota after an isolation pulse
     - In 1.1 and 2.0, in the SoC error case of an isolation pulse with the upper group on, a beat whose
       slot k or k+1 meets ``iso_q`` is judged on the occupancy from before the clear (review row EC-2),
       so it can be dropped where the reference model installs it. Their interface text leaves this open.
       2.1 mends it.
   * - project checks
     - CI judges router violations, slack and electrical misses from the flow's reports, and opens and
       shorts only by sign-off's routing check, which runs outside CI. One mutant survives, a stuck clamp
       enable on a scan output bit that the RTL ties low, which no test at the ports can see.
