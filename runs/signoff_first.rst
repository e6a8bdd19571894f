First whole sign-off run
========================

The first whole run of the sign-off command was made on the routed design of commit ``f768756`` (RTL of
``b4529e5``, netlist of 68,567 cells, the layout of the ``eco_flow_test_mode_held`` row), with ``-j 8``,
from a clean work tree of that commit, whose bench was the one of ``52e9be2``. It took about an hour,
most of it in DRC (14 minutes) and in the timing audits of the three modes.

.. list-table::
   :header-rows: 1

   * - group
     - checks that passed
     - checks that failed
   * - function
     - design, rtl
     - bench, coverage, mutants, gatesim
   * - logic
     - size, equiv, crossings
     - structure
   * - timing
     - corners, parasitics, slack (54 of 54)
     - electrical (18 of 19)
   * - layout
     - placement, macros, grid, routing, power
     - ir
   * - decks
     - drc, lvs
     -
   * - project
     - lock, rebuilt
     - record (no run recorded yet)

Slack passed in every mode and corner: the worst setup slack is +44.2 ps at SS and the worst hold slack
+9.2 ps at FF. Paths through the SRAMs rest on their typical-only view, so those figures are estimates.
The run's other figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 315.09 x 210.06 um, 310.77 x 205.74 um
   * - placed cells, utilization
     - 87,750, 65.1% (taps, repair and tree cells included)
   * - wire, router violations
     - 1,070,513 um, 0
   * - clock latency, skew, port-register skew, clock slew
     - 341 ps, 32.2 ps, 23.5 ps, 29.9 ps
   * - power at the workload's peak
     - 109.6 mW (macros 73.1, internal 78.4, clock 9.9, leakage 2.4)
   * - static drop, VDD / VDD_SW / VSS
     - 2.72% / 1.21% / 2.68% (limit 2.4%)

Failures, causes and fixes
--------------------------

``bench``, ``coverage``, ``mutants``: the bench of this tree still expected a counter read to include a
hit answered in the cycle before the read's edge, which the specification no longer asks for::

    fail run/test=axi: BENCH FAIL, after: CHECK FAIL cycle 1581: read of 0x204 gave 0x00000009, expected 0x0000000a

The bench of ``0230968`` follows the new rule, and with it the bench passes (15 of 15), coverage reaches
100% of lines and branches and mutants 29 of 30 and 20 of 20 (runs of that commit with ``--only``).

``gatesim``: every run failed in its first cycle, from every start::

    fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: CHECK FAIL cycle 1: write response with no write outstanding

A gate-level run starts the AXI port flops at random, and the bench judged ``s_axi_bvalid`` before the
first aclk edge that samples the reset. The bench now tracks and judges AXI responses only once its
checks start, after the reset has acted.

``structure``: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant and 34 AXI inputs are unread. The
register map answers only OKAY and SLVERR, is word-addressed and has no writable field above bit 9, so
these are listed under ``[[allow]]`` with that reason.

``electrical``::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[16], scan_out[17]

The clamp cells had been set dont-touch at the scan stitch, before global placement buffers the ports,
so the two switched-domain scan outputs were left on the clamps' own outputs. The clamps are now set
dont-touch after global placement.

``ir``::

    fail drop/VDD: 2.7244 % (at most 2.4), 19.1 mV at u_lookup.valid_q[151]$_DFF_P_ (16.281, 71.55)
    fail drop/VSS: 2.6796 % (at most 2.4), 18.8 mV at u_wg_hi/u_tag.u_macro (50.159, 25.248)

VDD_SW dropped 1.21% with its six bumps. The block draws 110 mW (71 mW on VDD, 38 mW on VDD_SW) at the
workload's peak, about 1.7 W/mm2, and the worst cells lie up to 65 um from the nearest bump of their net.
The M8 and M9 straps were widened from 1.6 to 3.5 um, which the wide-metal spacing still allows.

What was not judged
-------------------

The DRC deck ran on 141 of the die's 704 windows, and 114,829 markers in 13 rules that stock blocks also
break were not judged. ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins without
extracting devices. Power and IR drop rest on the SRAM's Liberty power plus ``power.macro_mw``, so they
are estimates.
