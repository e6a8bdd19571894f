Closure of the first pass
=========================

The second whole sign-off run (commit ``cfd4c29``) missed on one pin: the test enable of the AXI clock
gate, ``u_aclk_gate.u_icg/SE``, saw 331.8 ps against the 320 ps slew limit at SS in every mode. These
runs took the layout from there to the closing run. Each flow run was judged with
``signoff run --only slack,electrical`` on its routed layout before the next was started.

Slew at the test enable
-----------------------

The flow's constraints held ``test_mode`` at 0 by case analysis, as the functional modes do. Repair then
sees a constant net with no transition and leaves it alone, so the net from the south edge to the gate in
the north-west kept one buffer. A second cause made the miss larger at sign-off than in the flow: the
technology LEF gives the cut layers no resistance, so the flow's extraction left every via at zero, while
sign-off counts each cut at the platform's figure (17.2 ohm on V1 to V3). On that net the flow read
209 ps where sign-off read 331.8 ps.

The fix has three parts. The flow now gives ``test_mode`` a false path instead of a constant, which the
modes prove, since every mode holds it (0 in both functional modes, 1 in ``scan_shift``). The routed
repair and the final extraction put the platform's via resistance on the cut layers. Repair aims 10%
under the slew and load limits. The net then got 4 to 6 buffers, and no pin of its tree sees more than 124 ps.

Every net that a mode holds constant is listed by ``make constants-report`` from the final layout with
its extracted parasitics. On the closing layout (run ``closure_g``):

.. list-table::
   :header-rows: 1

   * - point held by a mode
     - sinks
     - buffers
     - worst slew at SS
     - worst net load
   * - ``test_mode``
     - 3
     - 6
     - 123.7 ps
     - 19.4 fF
   * - ``scan_en``
     - 17,690
     - 987
     - 155.0 ps
     - 53.9 fF
   * - ``pm_iso_en``
     - 1
     - 2
     - 109.9 ps
     - 14.4 fF
   * - ``pm_sw_off_req``
     - 5
     - 3
     - 113.2 ps
     - 14.5 fF
   * - ``iso_q`` (QN, held in ``func_sw_off``)
     - 19
     - 5
     - 121.4 ps
     - 21.7 fF

Every one is under the 320 ps limit with room. The flow's constraints now hold no net constant.

The scan enable tree
--------------------

``scan_en`` was left free at the functional period in the flow, so that the shift paths' hold would be
repaired with the functional paths, and repair built it as a fast tree. No mode asks for that speed: both
functional modes hold it at 0, and ``scan_shift`` times it at 10 ns with a 4 ns input budget. The flow
now gives it a setup-only false path, proved by those modes, and keeps its hold.

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - before (rerun of the ``cfd4c29`` inputs)
     - after (run ``closure_g``)
   * - buffers and inverters in its tree
     - 1,981
     - 987
   * - their area
     - 237.8 um2
     - 91.2 um2
   * - worst slew at a scan enable pin, SS
     - 126.3 ps
     - 155.0 ps

Cell area and power at the workload, from whole sign-off runs, are in the table of the closing run
("Third whole sign-off run").

Margins
-------

With the first two fixes (run ``closure_a``) setup fell to +26.1 ps at SS, under the +30.9 ps of the last
whole run, while hold rose to +16.1 ps. The worst paths ran from the west inputs (``fl_dom``,
``dc_valid``, ``fl_count``) into the fill buffer's install and delivery registers, and each carried hold
buffers right after its port, about 100 ps of them, because the same ports also load registers directly.
Repair now aims 20 ps past the setup uncertainty at the clock tree and in the routed ECO. That run
(``closure_e``) reached +60.3 ps of setup, but showed two more faults:

- Hold in ``scan_shift`` at FF was +7.7 ps, at AXI inputs into the register unit. ``scan_shift`` times
  every input against the mean arrival of ``clk``, which comes before the clock of the AXI registers
  behind their gate, while the flow timed these inputs against ``aclk`` only. The flow now adds the same
  hold check against ``clk``, without a setup check.
- Sign-off found seven AXI write data inputs meeting logic with no buffer. Timing-driven global placement
  had removed 17 port buffers, after resizing 16 clamps in an earlier run. The clamp cells are now
  dont-touch before it, and ``flow/port_buffers.tcl`` gives every switching port without a buffer one
  before repair (19 in the closing run, the two clamped scan outputs among them).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, SS
     - hold, FF
     - electrical
   * - whole run of ``cfd4c29``
     - 
     - +30.9 ps
     - +9.3 ps
     - slew at ``u_aclk_gate.u_icg/SE``
   * - ``closure_a``
     - ``test_mode`` and ``scan_en`` exceptions, via resistance, slew margin
     - +26.1 ps
     - +16.1 ps
     - passes
   * - ``closure_e``
     - repair margins 20 ps, clamps kept from global placement
     - +60.3 ps
     - +7.7 ps (``scan_shift``)
     - 7 ports without a buffer
   * - ``closure_g``
     - AXI hold against ``clk``, port buffers
     - +42.8 ps
     - +13.9 ps
     - passes

The worst 20 setup paths of ``func`` and ``func_sw_off`` at SS in run ``closure_g`` are the same 20 in
both modes. Eleven start at west inputs (``dc_valid``, ``fl_count``) and end in the fill buffer's install
and delivery registers and the lookup and invalidate ready flags, from +42.8 to +65.4 ps. The other nine
are the 32-bit hit, fill and drop counters of the register unit, from +69.9 to +80.4 ps. The west inputs
are limited by their 430 ps budget and by the hold buffers at their ports. Next we would move those hold
buffers from the ports onto the short branches into the fill entry registers, and register ``dc_valid``
before it reaches the ready logic. The counters are plain 32-bit increments, and splitting each into two
halves with a registered carry would give them about half the depth.

The compare-to-enable cycle (registered tag read data to data macro enable) is not among them. Its worst
path, from the north tag macro to the enable of a far half-1 data macro, has +128.0 ps at SS. It rests on
the SRAM's typical view, so it is an estimate.

The worst 20 hold ends of every mode at FF are the same: 18 are ``fl_uops`` inputs captured directly by
the fill buffer's entry registers, from +13.9 to +16.6 ps, and 2 are SRAM write data inputs fed by the
staging flops. Both are set by the input budget's minimum delay of 0 at the mean clock arrival and by the
50 ps hold of the SRAM's pins, and the hold margin of 20 ps that repair aims for keeps them above 8 ps.

Global routing
--------------

Global routing leaves 95 edges one or two tracks over the derated capacity, on 0.5% of the die. The map
places them in the two data channels, at the pin edges where the inner and outer macros of a group meet
(around y = 49 um in the south group and y = 160 um in the north), and in a few cells of the east
section. A trial (``congestion_wide``) widened both data channels from 270 to 290 sites (1.08 um each):
it gave 113 edges, and the same tightest cell at 106% of what detailed routing can fill. The wires there
are the macro pins' own escapes, which a wider channel does not thin out, so the channels stay as they
are. Detailed routing is clean on every run.

Clamps and power intent
-----------------------

The UPF check (``make check-upf``) found on the ``cfd4c29`` layout that 15 clamps were no longer
AND2x2_ASAP7_75t_R, and on run ``closure_a`` 16. Timing-driven global placement resizes cells as it
goes, and the clamps were set dont-touch only after it. With the clamps kept from before it, all 530 are
AND2x2_ASAP7_75t_R, and the check passes 4 of 4 items on the closing layout.

Outline and restarts
--------------------

The outline is the flow's fixed ``DIE_AREA`` and ``CORE_AREA`` (315.09 x 210.06 um), and the floorplan
reports 62.3% for the netlist in hand. The flow, synthesis and the hand-off views restart on their
inputs' content. With every source file touched, ``make final`` ran nothing and took 7 s. With a
comment line added to ``flow/final_prepare.tcl`` it printed::

    flow: inputs of 6_final changed, restarting from it

and reran only the final report and the GDS (52 s). Two full reruns from the same inputs gave the same
DEF and netlist, byte for byte.

Not run
-------

The flow runs here were judged by sign-off's slack and electrical checks only. The whole run on the
closing layout is "Third whole sign-off run".
