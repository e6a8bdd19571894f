Release 2.4: order of drains and flushes
========================================

Release 2.4 mends three faults of 2.2's RTL, which 2.3 keeps, and a hand-off UPF that did not describe
the hand-off netlist (review rows OR-1 to OR-4), and two further faults of order that its own RTL had
(rows OR-5 and OR-6). The RTL change is ``eco/order_fix.patch`` with ``eco/order_drain_fix.patch`` and
``eco/order_beat_fix.patch`` on top of 2.2's patches, with its interface text in
``eco/order_spec.patch``, and the layout is 2.3's flow with four settings of its own
(``flow/config_fix.mk``). The sections up to Layout describe the first RTL and its working build of
commit ``4040da7``, and the sections "The drain race" and "Layout of the drain fix" the working build of
commit ``df56b2b``. The section "The beat in the change's cycle" and those after it describe the present
working build of commit ``98e496f`` (``make fix``, ``make fix-signoff SIGNOFF_ARGS=--record``). There is
no release run.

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

The drain race
--------------

After the first working build, one order of inputs still hung the block (review row OR-5): with nothing
in flight, a WAY_DISABLE change taking effect in E+1, ``pm_sw_off_req`` raised in E+1 (r = E+1) and a
domain command presented in E+2. The flush of the change was pending from E+2 and would have started
there, but a command handshake in the flush's first cycle goes first, so the command took the engine.
Its handshake came after r, so it was behind the drain and waited in its drain state for the clear. The
clear waited for the flush, which was ahead of the drain (``pending_behind`` was loaded in E+1, before
the drain ran), and the flush can start only from an idle engine. The new test ``drain_race`` in
``tests/cases/order_tb.sv`` shows it on the first RTL of 2.4 (``make order-bench-on-first-fix``, which
applies every patch of 2.4 but ``eco/order_drain_fix.patch``):

.. code-block:: text

   drain_race: domain switch, request in E+1, command presented in E+2: accepted in E+2,
        pm_sw_off_ack never, dc_done never, dc_ready in E+2 1
   drain_race: flush-all, request in E+1, command presented in E+2: accepted in E+2,
        pm_sw_off_ack never, dc_done never, dc_ready in E+2 1
   FAIL drain_race: domain switch, request in E+1, command presented in E+2: the block hangs, in E+400
        pm_sw_off_ack is 0, the command accepted in E+2 has no dc_done, fe_req_ready 0 and dc_ready 0,
        expected the acknowledge, one dc_done and both ready again (8 errors in all)

Two rules could end it: the command never passes a flush that the drain waits for, or the clear stops
waiting for a flush that a command behind the drain has passed. The second would let the clear come
before the flush of a change made up to r, against the Power handshake's step 2, so we took the first.
The engine holds one operation at a time and a pending flush starts in its first idle cycle, so E+2 is
the only cycle in which a command can take the engine from a pending flush. With the request in E or
earlier the change and the command are both behind the drain, and with it in E+2 or later both are
ahead of it, so only r = E+1 needs the rule. ``eco/order_drain_fix.patch`` keeps ``dc_ready`` low in E+2
when the drain starts in E+2 (``flush_open & power_drain_next & ~power_draining`` in the cycle before),
and an assertion holds that no command is accepted while a flush ahead of a running drain is pending.
The interface text states the rule once, in Domain commands. On the fixed RTL the same cases end as the
text gives:

.. code-block:: text

   drain_race: domain switch, request in E+1, command presented in E+2: accepted in E+5,
        pm_sw_off_ack in E+5, dc_done in E+75, dc_ready in E+2 0
   drain_race: flush-all, request in E+1, command presented in E+2: accepted in E+5,
        pm_sw_off_ack in E+5, dc_done in E+7, dc_ready in E+2 0
   drain_race: domain switch, request in E+2, command presented in E+2: accepted in E+2,
        pm_sw_off_ack in E+75, dc_done in E+72, dc_ready in E+2 1

``drain_race`` runs both commands with the request and the command's first cycle each at E-2 to E+4
(98 cases) and checks, within the bench's wait limit, the acknowledge, one ``dc_done``, the handshake
cycle, ``dc_ready`` in E+2, the command's ``dc_done`` against the acknowledge, STATUS bit 2 clearing, and
lookups and an install afterwards. ``make order-bench`` passes 6 of 6 tests on the fixed RTL; on the
first RTL ``drain_race`` fails 8 checks (the two hangs, and ``dc_ready`` high in E+2 with r = E+1 in six
other cases), and on 2.2 it fails 25. The locked bench at 833 ps passes 15 of 15 and the ECO 1 corner
bench 370 of 370 on the fixed RTL.

Layout of the drain fix
-----------------------

The fix changes two RTL files, so 2.4 went through the whole flow again with its settings. The first
layout (``2bf1cb5``) passed sign-off (30 passed, setup +54.2 ps, hold +2.7 ps), but ``make fix-checks``
failed its spare check:

.. code-block:: text

   spares: buf takes BUFx12_ASAP7_75t_L, used 2962 times
   spares: 1097 cells (6 clamps and 6 cells beside them), 124.630 um^2
   FAIL cost: spares take 124.630 um^2, over the budget of 124.615 um^2 by 0.015

The spare stage gives each gate kind the size that the layout uses most. With only 1,039 hold buffers
left, the clock tree's BUFx12 outnumbered every data buffer, so each of the 68 clusters got two BUFx12
as its plain buffers (2.2, with 23,300 hold buffers, took BUFx2). A spare buffer stands in for a data
cell in a metal fix, each cluster already holds a BUFx4 for drive, and the clock has spare buffers of
its own, so 2.4's settings add ``SPARE_DATA_SIZES``: cells that drive a clock net are left out of the
count. The buffer is then BUFx2 (2,170 uses), and the spares take 113.724 um2 in the same 68 clusters
(15 in PD_SW). Every logic cell has a spare of each gate kind within 24.6 um, and every spare flop and
clock gate stands within 48.4 um of a free-running leaf. The spares are 1.020% of the standard-cell
area, since 2.4 has fewer cells than 2.2 (0.894%): the budget since 2.2 is 2.1's 124.6 um2, and 2.1's
rule of at most 1% is no longer met. 2.2 and 2.3 leave the setting unset.

.. list-table:: Sign-off of 2.4's layouts
   :header-rows: 1

   * - figure
     - first RTL (``4040da7``)
     - drain fix, working build (``df56b2b``)
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - synthesized cells
     - 49,131
     - 48,978
   * - standard-cell area (goal at most 12,000 um2)
     - 10,923.1 um2
     - 11,151.7 um2
   * - logic power (goal at most 20.0 mW), in all
     - 19.04 mW, 102.95 mW
     - 19.64 mW, 103.54 mW
   * - setup at SS; router's final report
     - +43.0 ps; +23.4 ps
     - +54.3 ps; +36.9 ps
   * - hold at FF; router's final report
     - +1.9 ps (``fl_uops[310]``); +9.9 ps
     - +4.0 ps (``fl_uops[314]`` into ``u_fill.entry_uops[314]``); +10.0 ps
   * - port skew, ``scan_shift`` and ``func``
     - 30.6 ps, 16.8 ps
     - 22.4 ps, 22.2 ps
   * - clock skew (sign-off's figure)
     - 58.1 ps
     - 40.4 ps
   * - static drop, VDD / VDD_SW / VSS
     - 0.98 / 0.99 / 1.45%
     - 1.00 / 1.00 / 1.46%
   * - hold buffers (``make fix-hold-repair``)
     - 1,639, 132.4 um2
     - 1,039, 90.2 um2
   * - spares
     - within budget (area not recorded)
     - 113.724 um2, 68 clusters
   * - leakage of the final netlist, TT / SS; SLVT cells
     - 132.3 / 1,180.0 uW; 2,401
     - 124.0 / 1,167.2 uW; 715 (1.2%), which leak 9.4 uW more at TT than as LVT
   * - mutants; coverage of lines and branches
     - 28 of 30, 20 of 20; 100%
     - 28 of 30, 20 of 20 (the same two survivors); 100%, 632 lines and 244 branches
   * - LVS; DRC
     - 0 of 64,068 nets open; 0 on 141 windows
     - 0 of 64,536 nets open, 0 shorts; 0 on 280 of 704 windows (four draws)

No change in the flow aimed at skew or hold. The port and clock skew of the working build are within
2.2's 25.7 ps and 45.5 ps, and its hold at FF is still short of 2.2's +7.8 ps. Sign-off's equivalence
proves the final netlist equal to 2.4's RTL, the frozen check finds 0 changes of pins, pin order and
outline against 2.2's final DEF, and ``make fix-equiv`` and ``make fix-handoff-equiv`` pass.
``make fix-handoff`` writes the 17 views (``runs/handoff_manifest_2.4.tsv``), with 4,080 cells in
``larkana_uoc_wg_hi``; ``check-views`` passes 35 items and reads the netlist back with 59,782 instances
and 64,533 nets, as the flat one. ``make fix-checks`` passes 53 items of the floorplan check and every
other check (scan shift of 18 chains in 2,314 cycles, four-state reset, power-down on the final netlist,
clamps 530 of 530, the strict UPF check 4 of 4, targets, routed gates, spares), each with its run on a
bad input. ``make fix-early`` passes. Three further DRC draws on the same GDS (``signoff run --only drc
--seed 1`` to ``--seed 3``) found no violation, and with sign-off's own draw checked 280 of the 704
windows (39.8%; ``runs/drc_windows_2.4.csv`` now lists the draws on the present working build).

The beat in the change's cycle
------------------------------

With ``df56b2b``, one more order hung the block (review row OR-6), and it needs no power-down request:
with nothing in flight, a WAY_DISABLE change taking effect in E+1, a single-beat window accepted in E+1
and a domain command accepted in E+2. The fill buffer's load of a new entry cleared
``entry_ahead_flush``, so the beat accepted in the cycle of ``flush_open`` lost the mark that every beat
held at that moment gets. ``fill_allowed`` then held it behind the pending flush. The command's handshake
in E+2 marked it ahead of the command, the command took the engine ahead of the flush as a handshake in
E+2 does, and it waited in its drain state for the beat. So the beat waited for the flush, the flush for
the command and the command for the beat. Alone, the beat entered in E+5 and its line outlived the flush.
The new test ``change_beat`` shows it on 2.4 without the new patch (``make order-bench-on-drain-fix``):

.. code-block:: text

   change_beat: beat in E+1, domain switch presented in E+2: first micro-op never, command accepted in E+2,
        dc_done never, pm_sw_off_ack never
   ERROR change_beat: beat in E+1, domain switch presented in E+2: the block hangs, in E+400 the beat has
        not entered, the command has no dc_done, pm_sw_off_ack 0, fe_req_ready 0 and dc_ready 0
   change_beat: beat in E+1: first micro-op in E+11, command accepted never, dc_done never
   ERROR change_beat: beat in E+1: first micro-op on rn_uop in E+11 (slot in E+5), expected in E+9
        (slot in E+3)
   ERROR change_beat: lookup of the beat's line after beat in E+1: hit with count 8, expected a miss
        (removed by the flush of the change)

``eco/order_beat_fix.patch`` loads the mark with ``flush_open`` when an entry is loaded, so a beat
accepted as the change takes effect is ahead of its flush, as Flow control has it (the change holds the
pipeline from E+2). A command accepted in E+2 waits only for beats accepted up to E+1, which are now all
ahead of the flush too, so the order is the beat, the command and then the flush. On the fixed RTL:

.. code-block:: text

   change_beat: beat in E+1, domain switch presented in E+2: first micro-op in E+9, command accepted in E+2,
        dc_done in E+76
   change_beat: beat in E+1, flush-all presented in E+2: first micro-op in E+9, command accepted in E+2,
        dc_done in E+8
   change_beat: beat in E+1: first micro-op in E+9

``change_beat`` has 35 cases: the beat in E to E+2 with the command presented in E+1 to E+3, for both
commands; the beat alone in E to E+2; and the beat in E+1 with the command in E+2 and a power-down
request in E-2 to E+4, for both commands. Each checks, within the bench's wait limit of 400 cycles, that
nothing hangs, the beat's slot (E+3 for the beat of E+1 alone or ahead of a command, e+1 or later for a
beat taken in or after a command's handshake, before ``dc_done`` for one ahead of it), the handshake
cycle, ``dc_done`` against the acknowledge when a request is made, STATUS bit 2 clearing, the ready
outputs, the count of ``dc_done`` pulses and a lookup of the beat's line afterwards, which misses when the
flush of the change or a later flush-all removed it. Without the patch, 21 of the 35 cases fail and 14
hang (the two of the issue and twelve with the request, all but r = E+1). On 2.2, 6 cases fail and none
hangs. ``make order-bench`` passes 7 of 7 tests on the fixed RTL, the locked bench at 833 ps 15 of 15
(``make fix-bench``) and the ECO 1 corner bench 370 of 370 (``make fix-corners``).

Layout of the beat fix
----------------------

The patch changes one RTL file, so 2.4 went through the whole flow again. Synthesis gives 49,227 cells
(48,978 for ``df56b2b``). The first layout (``9049a2b``) routed clean, but sign-off failed its clocks
group on one register's clock slew at TT:

.. code-block:: text

   FAIL  clocks       18 of 21 items passed
           fail slew/func/TT: 62.065 ps (at most 60), u_queue.head_row[17]$_DFFE_PP_/CLK; 1 of 17696 pins over

The leaf ``clknet_leaf_157_clk`` (a BUFx12 and 24 register pins with slews of 36 to 54 ps) also fed
``spare_c52_clkbuf``, the spare clock buffer of a cluster at the die's south edge, 85.4 um from the
nearest net of the tree. Its stub's wire raised the leaf's slew, 62 ps at the register on the stub's way
and 81 ps at the spare's input. With ``SPARE_CLOCK_STUB`` (20 um, 2.4's settings only) the spare stage
places a BUFx4 feed at the tap when a spare clock buffer lies farther away, so the leaf carries a short
stub. One of the four spare clock buffers gets one, and the spare check counts the feed as a spare of its
own kind. The second layout (``19cb547``) passed clocks, slack and electrical (``signoff run --only``),
but sign-off's gate-level build stopped, because the feed cell and its output net had the same name in
the Verilog netlist. The net is now ``spare_cNN_clkin``; a scan of the final netlist finds no name used
by both a net and an instance. The third layout (``98e496f``) is the working build.

.. list-table:: Sign-off of the drain fix and the beat fix
   :header-rows: 1

   * - figure
     - drain fix (``df56b2b``)
     - beat fix, working build (``98e496f``)
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - synthesized cells
     - 48,978
     - 49,227
   * - standard-cell area (goal at most 12,000 um2)
     - 11,151.7 um2
     - 10,943.6 um2
   * - logic power (goal at most 20.0 mW), in all
     - 19.64 mW, 103.54 mW
     - 19.13 mW, 103.04 mW
   * - setup at SS; router's final report
     - +54.3 ps; +36.9 ps
     - +32.3 ps (``fl_count[2]`` into ``u_fill.entry_deliver_count[4]``); +23.3 ps
   * - hold at FF; router's final report
     - +4.0 ps (``fl_uops[314]``); +10.0 ps
     - +4.0 ps (``u_wg_hi/g_data_stage[4].stage[0]`` into ``u_data_w0_h1`` ``wd_in[0]``); +5.9 ps
   * - port skew, ``scan_shift`` and ``func``
     - 22.4 ps, 22.2 ps
     - 27.8 ps (``u_wg_hi/set_q[0]``, 27.8 ps early), 20.5 ps
   * - clock skew (sign-off's figure)
     - 40.4 ps
     - 51.4 ps
   * - register clock slew at TT (at most 60 ps)
     - passed (figure not recorded)
     - 38.2 ps
   * - static drop, VDD / VDD_SW / VSS
     - 1.00 / 1.00 / 1.46%
     - 0.98 / 0.74 / 1.46%
   * - hold buffers (``make fix-hold-repair``)
     - 1,039, 90.2 um2
     - 1,787, 145.0 um2
   * - spares
     - 113.724 um2, 68 clusters
     - 118.579 um2, 72 clusters, 4 spare clock buffers, 1 feed
   * - leakage of the final netlist, TT / SS; SLVT cells
     - 124.0 / 1,167.2 uW; 715
     - 117.5 / 1,101.0 uW; 819 (1.4%)
   * - mutants; coverage of lines and branches
     - 28 of 30, 20 of 20; 100%
     - 28 of 30, 20 of 20 (the same two survivors); 100%, 632 lines and 244 branches
   * - LVS; DRC
     - 0 of 64,536 nets open; 0 on 280 of 704 windows (four draws)
     - 0 of 64,549 nets open, 0 shorts; 0 on 280 of 704 windows (four draws)

No change in the flow aimed at skew, hold or setup, and the new netlist's tree came out wider than
``df56b2b``'s: port skew in ``scan_shift`` and clock skew are over 2.2's 25.7 ps and 45.5 ps (row fix-skew
in ``signoff/pending``), and setup is 7.8 ps under 2.2's +40.1 ps. Sign-off's equivalence proves the final
netlist equal to 2.4's RTL, the frozen check finds 0 changes of pins, pin order and outline against
2.2's final DEF, and ``make fix-equiv``, ``make fix-handoff-equiv`` and ``make fix-early`` pass.
``make fix-handoff`` writes the 17 views (``runs/handoff_manifest_2.4.tsv``), with 4,188 cells in
``larkana_uoc_wg_hi``, and ``check-views`` reads the netlist back with 59,845 instances and 64,546 nets,
as the flat one. ``make fix-checks`` passes 53 items of the floorplan check and every other check (scan
shift of 18 chains in 2,314 cycles, four-state reset, power-down on the final netlist, clamps 530 of 530,
the strict UPF check 4 of 4, targets, routed gates, spares), each with its run on a bad input.

What is missed or not checked
-----------------------------

- Hold at FF is +4.0 ps on the working build, under sign-off's limit but short of 2.3's aim of at least
  2.2's +7.8 ps, now at a staging register into a data macro of the region, where the router reads 5.9 ps.
  Listed in ``signoff/pending`` (row fix-hold); no attempt was made on it for 2.4.
- Port skew (27.8 ps in ``scan_shift``, at ``u_wg_hi/set_q[0]``) and clock skew (51.4 ps) are over 2.2's
  25.7 ps and 45.5 ps, which ``df56b2b`` met with the same flow; listed in ``signoff/pending`` (row
  fix-skew). No attempt was made on them, and their cause in the new tree was not traced.
- Setup at SS is +32.3 ps, 7.8 ps under 2.2's +40.1 ps.
- No release run of 2.4. Sign-off's DRC draw and three further ones on the working build's GDS
  (``signoff run --only drc --seed 1`` to ``--seed 3``) found no violation and checked 280 of the 704
  windows (39.8%, ``runs/drc_windows_2.4.csv``); the rest of the die was not checked.
- The spares take 1.084% of the standard-cell area, within their budget of 124.6 um2 but above 2.1's
  rule of 1%, which the budget replaced from 2.2 on.
- That no order of a WAY_DISABLE change, a power-down request, a domain command and a beat can hang the
  block rests on the reasoning in the plan and on ``drain_race`` and ``change_beat``, which cover them
  within three cycles of each other with at most one beat and nothing else in flight. Two such hangs were
  found after layout, each in a case that the tests did not have then. No model check or formal proof of it was
  made, and no case with lookups, two beats or a multi-beat window in flight was run for it.
- The hand-off UPF has been read only by the project's check; no UPF-aware tool here read it. IEEE 1801
  has no clamp value for a gate with an enable, so the clamp value 0 follows from the cell's function,
  which the check computes from Liberty.
- The mutants' draw did not fall on the new logic, and the locked bench has no case of the five faults;
  the order bench is the only test of them.
