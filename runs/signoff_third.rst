Third whole sign-off run (release 1.0)
======================================

This is the release run: ``make signoff SIGNOFF_ARGS=--record`` as one command on a fresh clone of
commit ``a1d2f9b`` with an empty build folder. It synthesized the RTL, ran the layout flow to GDS, ran the
whole sign-off command with ``-j 8 --record``, then the project's own checks and the hand-off views. It
took 1 h 15 min on this machine, with at most 20 GB in one process, and ended with exit status 0. The
layout is byte for byte that of run ``closure_g`` (same DEF and netlist hashes), so the flow repeats
exactly from a clean checkout. The command wrote ``runs/signoff.csv``.

Summary
-------

::

    signoff run signoff/larkana_uoc.toml -j 8 --record
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 71 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 478 s
    PASS  grid         9 of 9 items passed, 494 s
    PASS  equiv        6 of 6 items passed, 538 s
    PASS  macros       7 of 7 items passed, 546 s
    PASS  crossings    6 of 6 items passed, 579 s
    PASS  bench        15 of 15 items passed, 645 s
    PASS  lvs          7 of 7 items passed, 834 s
    PASS  electrical   19 of 19 items passed, 1271 s
    PASS  parasitics   3 of 3 items passed, 1274 s
    PASS  corners      14 of 14 items passed, 1282 s
    PASS  slack        54 of 54 items passed, 1285 s
    PASS  power        3 of 3 items passed, 1484 s
    PASS  rtl          6 of 6 items passed, 1662 s
    PASS  gatesim      24 of 24 items passed, 2150 s
    PASS  routing      6 of 6 items passed, 2308 s
    PASS  ir           3 of 3 items passed, 2440 s
    PASS  drc          3 of 3 items passed, 3231 s
    PASS  mutants      2 of 2 items passed, 3273 s
    PASS  exceptions   3 of 3 items passed, 3737 s
    PASS  constrained  26 of 26 items passed, 3739 s
    PASS  clocks       21 of 21 items passed, 3739 s
    PASS  sdc          29 of 29 items passed, 3742 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS larkana_uoc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check compares nothing in a run that writes the record, so it stands as not applicable here.
The project's checks that followed all passed, each with its run on a bad input failing as it must:
floorplan and scan targets (53 of 53), scan shift through all 18 chains (2,314 cycles), four-state
reset, power-down on the final netlist (5,341 cells and 7,636 nets of the domain forced unknown), clamps
in the netlist and the layout (530 of 530), the UPF against the layout (4 of 4 items), targets, routed
gates and the hand-off views (35 of 35).

Timing by mode
--------------

The worst setup and hold path of each mode and corner, with the three largest stages of its data path
(ps). Paths that touch the SRAM rest on its typical view and are estimates.

::

    func
        SS setup    +42.8 ps  dc_valid -> u_fill.entry_install[0]$_DFFE_PP_
                           largest stages: _080204_/Y (AND5x1_ASAP7_75t_L) 60, _088845_/Y (AO32x1_ASAP7_75t_R) 50, _080182_/Y (OR2x2_ASAP7_75t_R) 46
        SS hold     +38.8 ps  fl_uops[263] -> u_fill.entry_uops[775]$_DFFE_PP_
                           largest stages: input289/Y (BUFx2_ASAP7_75t_R) 44, fl_uops[263] (in) 31, _078681_/Y (AO32x1_ASAP7_75t_R) 28
        TT setup   +188.1 ps  fl_count[1] -> u_fill.entry_deliver_count[0]$_DFFE_PP_
                           largest stages: _073870_/Y (AO32x1_ASAP7_75t_L) 37, _080428_/Y (AO32x1_ASAP7_75t_R) 34, input81/Y (BUFx2_ASAP7_75t_R) 32
        TT hold     +24.3 ps  fl_uops[263] -> u_fill.entry_uops[775]$_DFFE_PP_
                           largest stages: input289/Y (BUFx2_ASAP7_75t_R) 32, fl_uops[263] (in) 24, _078681_/Y (AO32x1_ASAP7_75t_R) 18
        FF setup   +262.6 ps  fl_count[1] -> u_fill.entry_deliver_count[0]$_DFFE_PP_
                           largest stages: _073870_/Y (AO32x1_ASAP7_75t_L) 28, _080428_/Y (AO32x1_ASAP7_75t_R) 24, _073867_/Y (OA331x1_ASAP7_75t_L) 23
        FF hold     +13.9 ps  fl_uops[263] -> u_fill.entry_uops[775]$_DFFE_PP_
                           largest stages: input289/Y (BUFx2_ASAP7_75t_R) 23, fl_uops[263] (in) 20, _078681_/Y (AO32x1_ASAP7_75t_R) 13
    func_sw_off
        SS setup    +42.8 ps  dc_valid -> u_fill.entry_install[0]$_DFFE_PP_
                           largest stages: _080204_/Y (AND5x1_ASAP7_75t_L) 60, _088845_/Y (AO32x1_ASAP7_75t_R) 50, _080182_/Y (OR2x2_ASAP7_75t_R) 46
        SS hold     +38.8 ps  fl_uops[263] -> u_fill.entry_uops[775]$_DFFE_PP_
                           largest stages: input289/Y (BUFx2_ASAP7_75t_R) 44, fl_uops[263] (in) 31, _078681_/Y (AO32x1_ASAP7_75t_R) 28
        TT setup   +188.1 ps  fl_count[1] -> u_fill.entry_deliver_count[0]$_DFFE_PP_
                           largest stages: _073870_/Y (AO32x1_ASAP7_75t_L) 37, _080428_/Y (AO32x1_ASAP7_75t_R) 34, input81/Y (BUFx2_ASAP7_75t_R) 32
        TT hold     +24.3 ps  fl_uops[263] -> u_fill.entry_uops[775]$_DFFE_PP_
                           largest stages: input289/Y (BUFx2_ASAP7_75t_R) 32, fl_uops[263] (in) 24, _078681_/Y (AO32x1_ASAP7_75t_R) 18
        FF setup   +262.6 ps  fl_count[1] -> u_fill.entry_deliver_count[0]$_DFFE_PP_
                           largest stages: _073870_/Y (AO32x1_ASAP7_75t_L) 28, _080428_/Y (AO32x1_ASAP7_75t_R) 24, _073867_/Y (OA331x1_ASAP7_75t_L) 23
        FF hold     +13.9 ps  fl_uops[263] -> u_fill.entry_uops[775]$_DFFE_PP_
                           largest stages: input289/Y (BUFx2_ASAP7_75t_R) 23, fl_uops[263] (in) 20, _078681_/Y (AO32x1_ASAP7_75t_R) 13
    scan_shift
        SS setup  +3962.7 ps  scan_en -> u_queue.bank_entry[3][15][24]$_DFFE_PP_
                           largest stages: rebuffer15884/Y (BUFx2_ASAP7_75t_R) 119, rebuffer15883/Y (BUFx2_ASAP7_75t_R) 111, rebuffer15887/Y (BUFx2_ASAP7_75t_R) 111
        SS hold     +38.6 ps  fl_uops[263] -> u_fill.entry_uops[775]$_DFFE_PP_
                           largest stages: input289/Y (BUFx2_ASAP7_75t_R) 44, fl_uops[263] (in) 31, _078681_/Y (AO32x1_ASAP7_75t_R) 28
        TT setup  +4651.0 ps  scan_en -> u_queue.bank_entry[3][15][24]$_DFFE_PP_
                           largest stages: rebuffer15884/Y (BUFx2_ASAP7_75t_R) 77, rebuffer15883/Y (BUFx2_ASAP7_75t_R) 73, rebuffer15876/Y (BUFx2_ASAP7_75t_R) 72
        TT hold     +23.9 ps  fl_uops[263] -> u_fill.entry_uops[775]$_DFFE_PP_
                           largest stages: input289/Y (BUFx2_ASAP7_75t_R) 32, fl_uops[263] (in) 24, _078681_/Y (AO32x1_ASAP7_75t_R) 18
        FF setup  +5027.2 ps  scan_en -> u_queue.bank_entry[5][4][26]$_DFFE_PP_
                           largest stages: rebuffer15884/Y (BUFx2_ASAP7_75t_R) 53, rebuffer15869/Y (BUFx8_ASAP7_75t_R) 51, rebuffer15883/Y (BUFx2_ASAP7_75t_R) 51
        FF hold     +13.9 ps  fl_uops[263] -> u_fill.entry_uops[775]$_DFFE_PP_
                           largest stages: input289/Y (BUFx2_ASAP7_75t_R) 23, fl_uops[263] (in) 20, _078681_/Y (AO32x1_ASAP7_75t_R) 13

``func`` and ``func_sw_off`` have the same worst paths, since none of them runs through the isolation
logic. Setup at SS is limited by the west inputs into the fill buffer, and hold at FF by ``fl_uops``
inputs captured directly by the fill buffer's entry registers. In ``scan_shift`` the worst setup path is
``scan_en`` through its slew-built tree, with 3.96 ns to spare. The compare-to-enable cycle, from the
registered tag read data to the data macros' enables, has +128.0 ps at SS (run ``closure_g``, the same
layout).

Clock tree
----------

::

    clock latency 333.1 ps, skew 32.6 ps, port-register skew 21.1 ps, clock pin slew 28.2 ps at TT
    port_skew/func/SS/clk   0.01217 ns (at most 0.0476), 0 of 1844 port registers over
    port_skew/func/SS/aclk  0.0031496 ns (at most 0.0952), 0 of 74 port registers over
    port_skew/func/FF/clk   0.011896 ns (at most 0.0476), 0 of 1844 port registers over
    slew/func/TT            28.241 ps (at most 60), 0 of 17690 pins over

Electrical
----------

::

    slew/func/SS         0 pins over; worst rebuffer16995/A 0.2928 ns (at most 0.32)
    capacitance/func/SS  0 pins over; worst _102076_/Y 7.15 fF (at most 23.04)
    slew/func/FF         0 pins over; worst rebuffer1519/A 0.1533 ns (at most 0.32)
    port_buffers         0 ports meet logic with no buffer or pad between

The same figures hold in ``func_sw_off`` and ``scan_shift``. The test enable of the AXI clock gate, the
miss of the second run, is no longer the worst pin in any mode.

Static drop and power
---------------------

::

    drop/VDD     0.99929 % (at most 2.4), 6.99 mV at u_fill.entry_vaddr[54]$_DFFE_PP_ (17.631, 80.19)
    drop/VDD_SW  1.0229 % (at most 2.4), 7.16 mV at u_wg_hi/clkbuf_3_1__f__016120_ (102.708, 97.47)
    drop/VSS     1.3526 % (at most 2.4), 9.47 mV at u_wg_hi/u_tag.u_macro (50.159, 25.248)
    total 108.3 mW on the run test=workload, mode func, corner TT

Power and drop rest on the SRAM's Liberty power plus 1.1 mW per macro, so they are estimates.

DRC and LVS
-----------

::

    drc  gds/wires  0 wires, vias or pins of the database are missing from the GDS
    drc  gds/cells  0 cells differ between the GDS and the database
    drc  deck       ran 258 rules
         note: the deck ran on 141 of the die's 704 windows; --seed draws others
         note: 152245 markers lie in 13 rules that stock blocks break too, and are not judged
    lvs  opens      0 of 87176 nets open
    lvs  shorts     0 shorts
    lvs  ports      0 of 1358 ports lack their label on their pin
    lvs  wells      0 n-wells reach no tap (fill every row)
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no
         device was extracted

The deck of this kit checks 141 sample windows of the die's 704, and LVS on ASAP7 traces the metal to
every pin without extracting devices. Neither is a full check of the die.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - second run (``cfd4c29``)
     - this run (``a1d2f9b``)
   * - verdict
     - SIGNOFF FAIL, 28 passed
     - SIGNOFF PASS, 29 passed
   * - worst setup, SS / hold, FF
     - +30.9 ps / +9.3 ps
     - +42.8 ps / +13.9 ps
   * - worst slew at SS
     - 331.8 ps (``u_aclk_gate.u_icg/SE``)
     - 292.8 ps
   * - static drop, VDD / VDD_SW / VSS
     - 1.28% / 0.86% / 1.37%
     - 1.00% / 1.02% / 1.35%
   * - power at the workload
     - 107.9 mW
     - 108.3 mW
   * - cell area
     - 12,931.5 um2
     - 12,689.2 um2
   * - synthesized cells (sign-off's count)
     - 68,113
     - 67,832
   * - wire length
     - 1.058 m
     - 1.077 m

The cell area fell by 242 um2, of which the ``scan_en`` tree gave 147 um2 (1,981 to 987 buffers). Power at
the workload rose by 0.3 mW: ``scan_en`` is held low through the workload, so its tree draws only
leakage, and the difference comes from the clock tree and repair, which changed with the other fixes.

Hand-off
--------

``make handoff`` in the same run wrote the views and ``MANIFEST``, whose rows name commit ``a1d2f9b``
(copied to ``runs/handoff_manifest.tsv``).

Not run
-------

The DRC deck checked 141 of 704 windows, and no device-level LVS exists for this kit. No UPF-aware tool
read the UPF. Power and every path through an SRAM rest on the SRAM's typical-only views.
