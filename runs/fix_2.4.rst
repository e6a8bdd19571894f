Release 2.4: order of drains and flushes
========================================

Release 2.4 mends three faults of 2.2's RTL, which 2.3 keeps, and a hand-off UPF that did not describe
the hand-off netlist (review rows OR-1 to OR-4). The RTL change is ``eco/order_fix.patch`` on top of
2.2's patches, with its interface text in ``eco/order_spec.patch``, and the layout is 2.3's flow with two
settings of its own (``flow/config_fix.mk``). The figures below come from the working build of commit
``4040da7`` (``make fix``) and ``make fix-signoff SIGNOFF_ARGS=--record`` on it; there is no release run.

The faults on 2.2's RTL
-----------------------

``tests/cases/order_tb.sv`` holds five directed tests, written from the interface's rules. ``make
order-bench-on-2.2`` runs each alone on 2.2's copy, where each must fail with a line of its own:

.. code-block:: text

   FAIL drain_order: domain switch in r+1: pm_sw_off_ack rose in r+72, expected by r+17 (clear by r+16)
   FAIL drain_deadlock: flush-all case hangs: 405 cycles after rename returned its credits pm_sw_off_ack
        is still low, no dc_done came, STATUS bit 3 is 1, fe_req_ready 0 and dc_ready 0
   FAIL flush_order: (a) lookup of L accepted in e+0 hit with count 8, expected a miss after the
        WAY_DISABLE flush
   FAIL flush_status: STATUS read at E+2 after a change of WAY_DISABLE on an idle block shows bit 2
        clear, expected set until the flush is done
   FAIL beat_slot: first micro-op of the beat on rn_uop in r+9 (slot r+3), expected r+8 (slot r+2)

The causes were in the order that the invalidate engine, the power controller and the fill buffer give
each other. The drain waited for ``inval_busy``, any command, so a command accepted after the request ran
first, and it waited for a beat accepted after the request that was itself held for the clear. A
WAY_DISABLE change waiting for a command was not part of ``busy``, so ``fe_req_ready`` opened in the
command's ``dc_done`` cycle, and its flush marked the beats held at its start (those accepted after the
write) as ahead of itself. The drain's marks of the held beats showed one cycle after its first cycle.

The fix
-------

The engine keeps, for its running operation and its pending flush, whether each came while a drain ran.
The drain waits for those that did not, and those that did wait for the clear. A WAY_DISABLE change counts
as busy from its pending cycle until its flush is done, and holds lookups through ``fe_req_ready`` and
beats through a mark of its own, set on the beats held when the change takes effect and taken over by the
flush when it starts. A beat marked in the drain's first cycle counts as ahead in that cycle. On 2.4's
copy ``make order-bench`` passes all five tests:

.. code-block:: text

   drain_order: domain switch in r+1, pm_sw_off_ack in r+3, dc_done in r+72
   drain_order: flush-all in r+1, pm_sw_off_ack in r+3, dc_done in r+4
   drain_deadlock: flush-all in r+8, credits back in r+24, pm_sw_off_ack in r+34, dc_done in r+40
   drain_deadlock: domain switch in r+8, credits back in r+24, pm_sw_off_ack in r+34, dc_done in r+108
   flush_order: switch in c, write at c+8, B transfer at c+12, dc_done in e = c+70, lookup of L in e+2
   flush_status: idle block, STATUS at E+2 bit 2 1, fe_req_ready low in E+2 E+3
   flush_status: switch in c, write at c+12, dc_done in e = c+70, STATUS at c+70 bit 2 1
   beat_slot: beat and request in r, first micro-op in r+8, pm_sw_off_ack in r+7

Each part of the fix was also taken out alone on a scratch copy, and each time its own test failed: the
first-cycle mark (beat_slot), the drain's order (drain_order, drain_deadlock), the change in ``busy``
(flush_status), in ``busy_next`` (flush_order a) and in the beats' hold (flush_order b). The locked bench
at 833 ps passes on 2.4's copy (15 of 15) and the ECO 1 corner bench 370 of 370.

Layout
------

2.4 is laid out by 2.3's rules (``flow/fix.mk`` runs ``flow/ar.mk`` with 2.4's names), with 2.2's pins,
macro places, region and bump sites. The first layout, with 2.3's settings unchanged, routed clean, but
the router's final report ended at -3.7 ps on ``scan_out[16]`` and ``make fix-checks`` failed its routed
gate check:

.. code-block:: text

   404.56  ^ iso_q$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)      clock 63 ps after the mean register
   468.83  v _43511_/Y (NOR2x2_ASAP7_75t_SL)              clamp_enable
   594.60  ^ u_clamp/rebuffer10662/Y (INVx6_ASAP7_75t_SL)  seven cells of the enable's tree
   629.22  ^ u_clamp/g_bit[0].u_cell.u_and/Y (AND2x2_ASAP7_75t_R)
   697.90  ^ u_clamp/port_buffer8030/Y (BUFx2_ASAP7_75t_L) 26 fF, 174.6 ps slew
   739.10  ^ scan_out[16] (out)                           required 735.40, slack -3.70

The routed repair had tried and stopped there (``RSZ-0062``), and a trial resize of the port buffer in
the router failed with ``ODB-0368``: ``domain_cells.tcl`` kept every cell of ``u_clamp`` dont-touch, the
port buffer and the enable's buffers with the AND cells. Only the AND cells and the enable's inverters
guard the isolation, and no rebuild can pass them, so ``flow/config_fix.mk`` sets ``CLAMP_BUFFERS_FREE``
and the buffers of ``u_clamp`` may be sized. It also sets ``DOMAIN_NAMES``, with which the spare stage
names every cell on VDD_SW and every net inside the domain under ``u_wg_hi`` (20,895 cells, fill
included, and 561 nets), so that the hand-off netlist, the DEF and the SPEF agree. The second layout
ended at +23.4 ps setup and +9.9 ps hold in the router's report, and the first layout's sign-off, stopped
during its DRC group once the second layout was needed, had passed every group run until then (slack 54
of 54, power, drop, routing, gate-level runs).

.. list-table:: Sign-off of 2.4's layout against 2.3's working build
   :header-rows: 1

   * - figure
     - 2.3 (``048a529``)
     - 2.4 (``4040da7``)
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - standard-cell area (goal at most 12,000 um2)
     - 10,941.4 um2
     - 10,923.1 um2
   * - logic power (goal at most 20.0 mW), in all
     - 19.16 mW, 103.06 mW
     - 19.04 mW, 102.95 mW
   * - setup at SS
     - +39.8 ps
     - +43.0 ps
   * - hold at FF
     - +5.5 ps (``fl_uops[77]``)
     - +1.9 ps (``fl_uops[310]`` into ``u_fill.entry_uops[310]``)
   * - port skew, ``scan_shift`` and ``func``
     - 40.3 ps, 40.1 ps
     - 30.6 ps, 16.8 ps
   * - clock skew (sign-off's figure)
     - 61.9 ps (release run)
     - 58.1 ps
   * - static drop, VDD / VDD_SW / VSS
     - 0.98 / 1.05 / 1.45%
     - 0.98 / 0.99 / 1.45%
   * - hold buffers (``make fix-hold-repair``)
     - 2,123, 171.4 um2
     - 1,639, 132.4 um2
   * - leakage of the final netlist, TT / SS; SLVT cells
     - 118.4 / 1,106.2 uW; 895
     - 132.3 / 1,180.0 uW; 2,401 (4.0%)
   * - mutants; coverage of lines and branches
     - 28 of 30, 20 of 20; 100%
     - 28 of 30, 20 of 20 (the same two survivors); 100%, 632 lines and 244 branches
   * - LVS; DRC
     - 0 opens; 0 on 141 windows
     - 0 of 64,068 nets open, 0 shorts; 0 on 141 windows (one draw)

Sign-off's equivalence proves the final netlist equal to 2.4's RTL, and ``make fix-handoff-equiv`` the
hierarchical hand-off netlist. The frozen check finds 0 changes of pins, pin order and outline against
2.2's final DEF.

Hand-off and the project's checks
---------------------------------

``make fix-handoff`` writes the 17 views with the hierarchical netlist (4,273 cells in
``larkana_uoc_wg_hi``, 0 of them named outside ``u_wg_hi``) and ``upf/larkana_uoc_handoff.upf``
(``runs/handoff_manifest_2.4.tsv``); ``check-views`` passes 35 items and reads the netlist back with as
many instances and nets as the flat one (59,306 and 64,065). ``make fix-checks`` passes: the source check
(8 RTL files equal 2.2's, 5 changed by the fix), scan shift (18 chains, 2,314 cycles), four-state reset
on RTL and netlist, power-down on the final netlist, clamps (530 of 530), the UPF in its strict mode (4 of
4 items), targets, routed gates, spares and floorplan, each with its run on a bad input, and
``check-upf-handoff-fault``, in which the strict check fails on the flat netlist with the present UPF
(items a, b and c) and on each of the two mends taken away:

.. code-block:: text

   PASS a. PD_SW members: module instances u_wg_hi (larkana_uoc_wg_hi); elements {u_wg_hi} hold 4273
        cells, 0 of them named outside the elements; PD_AON holds 55033; 0 cells whose domain's supplies
        differ from theirs in the DEF
   PASS c. clamps: 530 nets leave PD_SW onto 530 clamps, 530 of them declared cells (AND2x2_ASAP7_75t_R
        holds 0 with B at 0, non-dedicated)
   FAIL a. PD_SW members: module instances none; elements {u_wg_hi} hold 0 cells ... 4273 cells whose
        domain's supplies differ from theirs in the DEF                  (flat netlist, present UPF)

What is missed or not checked
-----------------------------

- Hold at FF is +1.9 ps and port skew in ``scan_shift`` 30.6 ps, both under sign-off's limits but short
  of 2.3's aims (at least 2.2's +7.8 ps and at most its 25.7 ps), and clock skew is 58.1 ps against 2.2's
  45.5 ps. The worst hold is again a ``fl_uops`` input captured straight into the fill entries, where the
  router reads about 8 ps more than sign-off. Listed in ``signoff/pending`` (rows fix-hold and fix-skew);
  no attempt was made on them for 2.4.
- No release run of 2.4, and one DRC draw (141 of 704 windows).
- Repair took SLVT for 2,401 cells (2.3: 895), which leak 26.3 uW more at TT than the same cells in LVT.
- The hand-off UPF has been read only by the project's check; no UPF-aware tool here read it. IEEE 1801
  has no clamp value for a gate with an enable, so the clamp value 0 follows from the cell's function,
  which the check computes from Liberty.
- The mutants' draw did not fall on the new logic, and the locked bench has no case of the three faults;
  the order bench is the only test of them.
