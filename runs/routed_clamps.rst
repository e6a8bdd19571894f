Clamps kept through repair
==========================

The clamp check (``make check-clamps``) on the first routed design found four of the 530 nets that leave
``u_wg_hi`` reaching always-on logic without passing a clamp, in the netlist and in the DEF alike::

    FAIL clamps in the netlist: 526 nets leave the domain through clamps, 4 do not

The placed design had none. Repair at the clock tree step had rebuilt cones of logic around four clamp
cells, and its new gates (``remap21233``, an OR2 of two ``u_wg_hi`` nets, and two others) read the switched
domain's nets directly. The power-down simulation still passed, because those gates happen to mask the
unknowns, so only the structural check showed it. Left in, a powered-off group would drive floating inputs
into always-on gates.

The clamps are the domain's isolation cells, so the scan stitch step now sets every ``u_clamp`` cell
dont-touch once the two switched chains are joined to their clamps, and no later repair may resize, remove
or absorb them.

In the same round the flow's constraints were changed to hold ``test_mode`` at 0. Left free, repair chased
the path from ``test_mode`` through the clamp enable to ``scan_out[17:16]``, which has 12 ps at the
functional period and which no sign-off mode times, and the flow's own final report stood on it.

.. list-table::
   :header-rows: 1

   * - run
     - clamped nets
     - flow report, setup SS
     - hold FF
     - router violations
   * - first routed design (``eco_q160_aclk_reset``)
     - 526 of 530
     - -132.5 ps (``test_mode`` path)
     - +7.8 ps
     - 0
   * - clamps dont-touch (``eco_clamps_kept``)
     - 530 of 530
     - -179.6 ps (``test_mode`` path)
     - +9.7 ps
     - 0
   * - ``test_mode`` held (``eco_flow_test_mode_held``)
     - 530 of 530
     - +35.8 ps
     - +10.8 ps
     - 0

The flow report reads the flow's constraints with SS for setup and FF for hold on the flow's own
extraction; sign-off's figures for the last layout are in the whole run's record.
