==========================
Larkana-UOC design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and
who worked concrete cases through it. Each row below is a fault they showed, with its failing case, the
fix now in "Larkana-UOC plan" and "Larkana-UOC interface", and the run that covers it. Testbench runs are
named by their ``test`` setting.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Lookups A (hit), B (miss) and C (hit) in consecutive cycles put C's micro-ops on ``rn_uop`` ahead
       of B's decoded ones, with no way to cancel them. A domain with quota 0 never installs, so its
       decoded micro-ops had no path to rename. A mispredict could not be flushed.
     - high
     - A miss kills the younger lookups in flight. Every beat is delivered through the lookup pipeline in
       its own slot, installed or not, so hits and decoded lines keep acceptance order. ``fe_flush``
       kills lookups and deliveries in flight and empties the queue.
     - test=order (A, B, C and a flush in mid-traffic), test=alloc (a loop in a domain with quota 0)
   * - DR-2
     - Lines keyed by VA[47:5]: after a fill from 0x1000, a branch to 0x1010 hits and delivers the
       micro-ops of 0x1000 to 0x100F. A window of 11 micro-ops was cut to 8 and the rest lost.
     - high
     - The tag holds the entry offset VA[4:0] and the compare uses it. A line runs from its entry point to
       the end of its window, and a beat of a longer window is delivered but never installed.
     - test=entry (fill 0x1000, look up 0x1010, and an 11 micro-op window)
   * - DR-3
     - An empty usable mask (ALLOW 0x00, or 0x08 with way 3 disabled, or 0xF0 with ways 4-7 off) still
       let the tree walk end on a way, evicting another domain's line or filling a failed or unpowered
       way.
     - high
     - A beat with an empty usable mask is dropped and counted at any quota. The walk runs only on a
       non-empty mask.
     - test=alloc (the three masks), with an assertion that every installed way lies in the usable mask
   * - DR-4
     - ``power.macro_mw`` is added to the macro's Liberty power (about 2.95 mW), so adding 4 mW counted
       about 7 mW a macro. With four VDD_SW bumps even the right figure left no margin under 2.4%.
     - high
     - ``power.macro_mw`` of about 1.05 mW makes each macro's total at least 4 mW. Six of the region's
       eight bump sites carry VDD_SW, and each bump feeds its M9 straps across its pad.
     - sign-off groups power and ir on the first routed database with the real bump sites, drop of each
       net recorded
   * - DR-5
     - ``pm_iso_en`` (430 ps input delay) drove about 550 clamps directly and, through the upper group's
       domain bits, sat on the fill's victim-and-merge cycle, about -290 ps at RVT. That cycle from the
       tag macro was the longest in the block.
     - high
     - ``pm_iso_en`` is registered at its pin and only the copy is used. The fill's domain compare is in
       the way group, so 4 bits cross. The victim is registered before the merge, so a fill takes four
       slots.
     - placed-timing report at SS from ``pm_iso_en`` and from the tag macros to the staging flops,
       sign-off group timing
   * - DR-6
     - ``pm_iso_en`` raised in cycle 3 of a hit on way 5 let the clamp's zeros go to rename as eight valid
       micro-ops. Isolation also left the upper occupancy counted, so a domain stayed at quota with half
       its lines gone.
     - medium
     - The registered isolation enable is taken with the line register, and a hit on ways 4-7 under
       isolation becomes a miss. The response moved to cycle 4. Isolation clears the upper valid bits
       and occupancy.
     - test=iso (isolation raised in each of cycles 1 to 6 of a way-5 hit and in each slot of a fill into
       way 6, then a quota check)
   * - DR-7
     - With ``rst_n`` first sampled low at an edge, a registered ready still accepted there, and the AXI
       ready on aclk accepted one core cycle after the configuration entered reset. Gating ready from
       the pin misses timing by 40 to 270 ps.
     - medium
     - Each reset is registered once at its pin, and the copy resets the logic and clears the ready flops
       on the same edge. A pulse of ``rst_n`` lasts at least two core cycles, so the AXI side sees it at
       an aclk edge.
     - test=reset_core and test=reset_axi (each reset alone for 1 to 3 cycles at both aclk phases with
       every valid held high, and an access in the first cycle after)
   * - DR-8
     - A path launched on ``clk`` between two aclk edges to an AXI output has 952 - 760 - 30 = 162 ps.
     - medium
     - Every ``s_axi_`` input and output is registered on aclk, and transfers to the core are register
       to register.
     - sign-off group timing, from ``clk`` registers to the ``s_axi_`` outputs at SS
   * - DR-9
     - During a domain switch for domain 3, a domain-3 beat accepted at walk cycle 10 waited in the fill
       buffer and was installed after ``dc_done``.
     - medium
     - Beats of the domain accepted from the command's handshake until ``dc_done`` are delivered and never
       installed.
     - test=domain (a domain-3 beat at the handshake and at walk cycle 10, then a lookup after
       ``dc_done`` that must miss)
   * - DR-10
     - Flat synthesis could dissolve ``u_wg_hi``, leaving the UPF element empty, or merge equal logic of
       the two groups into one copy inside the fence that feeds ways 0-3 unclamped. Forcing only the
       clamp inputs in the power-down simulation would not show it.
     - medium
     - ``uoc_way_group`` and ``uoc_clamp`` keep their hierarchy, the fence is filled by query, and tree and
       repair buffers on its nets join it. The power-down simulation forces every output of every cell
       and macro of ``u_wg_hi`` unknown and fills its state with unknowns.
     - clamp check on the netlist and the placed design, power-down simulation on the final netlist, and
       its variant without the clear of ways 4-7, which must fail
   * - DR-11
     - Queue space is reserved at acceptance and freed at read-out seven cycles later, so at a depth of
       32 only about 4.6 micro-ops a cycle flow.
     - medium
     - The minimum depth is derived (8 x 7 = 56, and one more lookup for the registered ready, so 64),
       and QUEUE_DEPTH is chosen within 64 to 160.
     - test=workload at the chosen depth
   * - DR-12
     - 32 rename credits exactly cover the four-cycle credit loop, and one more cycle in rename gives 6.4
       micro-ops a cycle.
     - medium
     - RENAME_CREDITS is 48, and the loop is stated.
     - test=workload with the rename model at its stated latency, test=backpressure
   * - DR-13
     - The locked cell ceiling of 164,000 lets 246,000 synthesized cells pass, more than twice what
       sign-off handles on our machine, and the queue estimate was low (about 30,000 cells at 128
       entries, not 20,000).
     - medium
     - The ceiling stays at twice the planned size, since synthesis settings alone move the count by half.
       The project bounds synthesized cells at 110,000, and the estimates are corrected.
     - cell count of the trial synthesis, recorded with the QUEUE_DEPTH it sets

Three smaller points were fixed without a row: a hit's pseudo-LRU update writes only the bits on its
way's path, so back-to-back hits to one set keep both updates, the first micro-op leaves in cycle 7, not
6, and the middle channel can shrink below what the clamps need when there are fewer cells. The register
map was written after this review and was not part of it.

Second review
=============

The plan with the fixes above was reviewed again, and six more cases failed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - SR-1
     - A line runs to the end of its window, so a hit delivered the micro-ops after a predicted-taken
       branch inside the window, and so did the decoder's beat.
     - high
     - ``fe_req_limit`` caps what a hit delivers at min(count, limit), and ``fl_deliver`` caps what a beat
       delivers at min(``fl_count``, ``fl_deliver``). The line keeps the whole window.
     - test=entry
   * - SR-2
     - The last beat of a long window has ``fl_last`` high and was installed as if it were a complete
       line starting at the window's entry point.
     - high
     - ``fl_first`` marks the first beat, and a beat is installed only with ``fl_first`` and ``fl_last``
       both high.
     - test=entry
   * - SR-3
     - A lookup accepted in the cycle of a miss response could escape the kill and overtake the miss's
       decoded lines.
     - high
     - A miss kills the lookups accepted up to and including the cycle of its response (a+1 to a+4).
       ``fe_flush`` in cycle t kills everything accepted up to t, and requests from t+1 on are live.
     - test=order, test=random
   * - SR-4
     - A core reset while VDD_SW was off reset the isolation register, which opened the clamps, and reset
       the power controller, which dropped the acknowledge.
     - high
     - The isolation register has no reset, and during a core reset the power controller loads its off
       state and the acknowledge from it, then runs the restore if the request is low.
     - test=reset_core with the domain off, test=power
   * - SR-5
     - In scan shift, data passing through the isolation-enable register clamped the VDD_SW scan outputs,
       and a shift with constant data did not show it.
     - medium
     - The clamp enable is ``iso_q & ~test_mode``. The shift simulation loads random data into all 18
       chains at once.
     - scan shift simulation
   * - SR-6
     - Lines in a way kept hitting after the way was disabled, because the disable mask applied only to
       victims.
     - high
     - The disable mask also masks hits and duplicate matches, a change of WAY_DISABLE flushes all lines,
       and the allowed-way masks reset to 0xFF.
     - test=alloc, test=axi

Later changes
=============

Changes to the architecture after these reviews get the same treatment, and so do the faults that the
protocol models showed (see "Larkana-UOC plan", section Protocol models).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - LC-1
     - With one way per macro column, the write staging register and the way select, which span the same
       half of all four ways, sent about 1,000 bits per group between channels A and B over the macros.
       The placement trial missed by 81.1 ps at the line register, and global routing overflowed by
       31,936 tracks on about a fifth of the die.
     - high
     - The columns are grouped by line half. Channel A faces the four half-0 macros and channel B the
       four half-1 macros, so nothing crosses between them. The same netlist then met with +2.3 ps and
       100 overflowed tracks.
     - "First placement" (both arrangements on the trial netlist, then the release netlist at +27.5 ps)
   * - LC-2
     - A hit on way 0 of a set with two usable ways, followed by a beat of the same set whose victim
       choice falls on the hit's cycle 3, misses the hit's pseudo-LRU touch and evicts the line that has
       just hit instead of the other way.
     - medium
     - A beat enters the pipeline only when its first three cycles are empty, so every older hit has
       touched the pseudo-LRU state before the victim choice.
     - test=alloc (the beat one to four cycles after the hit, then a lookup of each line and OCC)
   * - LC-3
     - On the first routed design, timing repair at the clock tree rebuilt cones of logic around four
       clamp cells, and its new gates read nets of ``u_wg_hi`` directly. With the group off, those gates
       would take floating inputs into the always-on domain. The power-down simulation passed, since the
       new gates happened to mask the unknowns.
     - high
     - The clamp cells are set dont-touch once the scan stitch has joined the switched chains to them,
       so no later repair can resize, remove or absorb them.
     - The clamp check on the netlist and the DEF of every routed design (530 of 530 nets clamped after
       the fix, 526 before), "Clamps kept through repair"

The models' other counterexample, a miss kill window one cycle short, is the case of SR-3. It is
replayed in test=order as a lookup of the missed address sent again in cycle a+4, which must get no
response, and in a+5, which responds in a+9, and as the program A, B, C with B missing, in which rename
must never see the micro-op after B's taken branch.

First full pass
===============

Reading the first full pass, from RTL to a whole sign-off run, showed the following faults. Each is
closed by the run or check in its last column, or its row says why it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - FP-1
     - The test enable of the AXI clock gate saw 331.8 ps against the 320 ps slew limit at SS in every
       mode. The flow's constraints held ``test_mode`` at 0, so repair found no slew on its net, which runs
       from the south edge to the north-west. The flow's extraction also left every via at zero
       resistance, which read such nets faster than sign-off does.
     - high
     - ``test_mode`` gets a false path in the flow instead of a constant, proved by the modes, which all
       hold it. Repair aims 10% under the slew and load limits, and the routed repair and final extraction
       count the platform's via resistance. The flow reports every net that a mode holds constant.
     - sign-off electrical, "Third whole sign-off run"; "Closure of the first pass" (constant nets)
   * - FP-2
     - ``scan_en`` was left free at the functional period in the flow, so repair built a tree of 1,981
       buffers for a path that no mode times at that speed.
     - medium
     - A setup-only false path from ``scan_en`` in the flow, proved by the modes (both functional modes
       hold it at 0, ``scan_shift`` times it at 10 ns). Hold repair of the shift paths stays. The tree is
       now about 990 buffers.
     - "Closure of the first pass" (buffers, area and power before and after)
   * - FP-3
     - With the fixes above, setup fell to +26.1 ps at SS, under the +30.9 ps of the last whole run. The
       worst paths were the fill inputs into the install flags, which carry hold buffers at the ports.
     - medium
     - Repair aims 20 ps past the setup uncertainty at the clock tree and in the routed ECO.
     - sign-off slack, "Third whole sign-off run" (+42.8 ps)
   * - FP-4
     - The AXI inputs' hold in ``scan_shift`` at FF was +7.7 ps. That mode times them against ``clk``'s
       mean arrival, which comes before the clock of the AXI registers behind their gate, and the flow
       timed them against ``aclk`` only.
     - medium
     - The flow adds the same hold check against ``clk``, without a setup check.
     - sign-off slack, ``scan_shift`` at FF, "Third whole sign-off run" (+13.9 ps)
   * - FP-5
     - Timing-driven global placement resized 16 of the 530 clamps to other AND2 cells, and removed the
       port buffers of 17 inputs and outputs, which left seven AXI inputs without a buffer at sign-off.
       The UPF check found the clamps and sign-off's port-buffer item the ports.
     - high
     - The clamp cells are dont-touch before global placement, and every port that switches and has no
       buffer gets one before repair at placement.
     - check-upf (530 of 530 clamps AND2x2_ASAP7_75t_R), sign-off electrical port buffers
   * - FP-6
     - Global routing left about 100 edges one or two tracks over the derated capacity, at the pin edges
       where two macros of a data channel meet.
     - low
     - Stands. Widening both data channels by 1.08 um moved nothing (113 edges against 95, the same
       tightest cell at 106%), because the wires there are the pins' own escapes. Detailed routing is
       clean.
     - "Closure of the first pass" (trial with wider channels)
   * - FP-7
     - The floorplan sized the die from the netlist on every run, so any change of the netlist would move
       the frozen outline, and it placed the north macros with a literal row count.
     - medium
     - The outline is the flow's fixed DIE_AREA and CORE_AREA, and the script reports the utilization
       that a netlist reaches in it. Site, row and macro sizes come from the database.
     - check-floorplan (outline against the setting)
   * - FP-8
     - The flow, synthesis and the hand-off views restarted a stage when a file was newer, so a checkout
       laid anew reran everything and a file copied back with an old date would run nothing.
     - medium
     - Every stage is keyed on the sha256 of its inputs.
     - "Closure of the first pass" (touched and edited files)

Release 1.0
===========

Preparing the hand-off showed the following faults in the power intent and the views.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RL-1
     - The UPF named ``iso_q`` as the isolation signal, but the clamps take ``iso_q & ~test_mode``. A
       UPF-aware tool would take the clamps' enable for another net, and in scan test the two differ.
     - high
     - Synthesis keeps ``clamp_enable`` by name, and the UPF names it.
     - check-upf, and its run on a UPF that names ``iso_q``, which fails
   * - RL-2
     - The UPF had no power states, so nothing said that VDD_SW turns off while VDD stays on.
     - medium
     - Supply port states, power states of both domains and a power state table, with the header switch
       stated to be the chip's.
     - check-upf reads the file; no UPF-aware tool runs here
   * - RL-3
     - Nothing held the UPF to what was built, since the router cannot read it.
     - high
     - check_upf.py: PD_SW's members and the fence, the isolation signal at every clamp enable through
       buffers only, the clamp cells and their polarity, the supply nets and the region's rails.
     - check-upf on the released layout, and its runs on two bad UPFs and a bad DEF, each failing
   * - RL-4
     - Only ``func`` timing models were built, so an integrator had no view of the block with VDD_SW off.
     - medium
     - ``func_sw_off`` models at every corner, and a manifest of every view with its hash and commit.
     - check-views (both modes), check-views-fault
   * - RL-5
     - The plan's bump sites, pin layers and macro power addition differed from what the flow builds.
     - low
     - The plan now gives the flow's figures.
     - reading "Larkana-UOC plan" against signoff/power_sources.toml and the floorplan

Release 1.1
===========

Release 1.0 listed one place where the block did not do what its specification says. Release 1.1 mends it
by a functional ECO on the released layout (run record "ECO 1 (release 1.1)").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - EC-1
     - A one-cycle ``pm_iso_en`` pulse out of sequence whose ``iso_q`` cycle meets an upper-group beat's
       slot k+2 clears the new line with the valid bits, but the beat's occupancy move lands in k+3,
       after the clear. OCC of the beat's domain stays one too high, and with an eviction the old owner's
       upper count (read as domain 0 through the closed clamps) wraps to 511. Quotas are judged on OCC.
       The specification left the outcome of that cycle free.
     - medium
     - In release 1.1, "Larkana-UOC interface", section Power handshake, gives the outcome by the beat's
       slots: a clear in k+2 cancels an install in ways 4-7, which moves no occupancy. The allocator drops
       the move of an upper install that meets ``iso_q``, which two OA21 cells add to the released layout.
     - test=iso (pulses at k-4 to k+4 for a fill into an invalid way, an eviction, and an eviction with
       k = b+5), which fails on the RTL of 1.0 and passes on 1.1; the release run of 1.1
   * - EC-2
     - Found after release 1.1 by the corner bench of our own, in the SoC error case of an isolation
       pulse with the upper group on. With ``iso_q`` high in slot k or k+1 of a beat, the quota test in k+1 reads the occupancy from before the clear, because
       ``u_alloc.at_quota_q`` is registered from the cycle before. A domain that was at quota only through
       its lines in ways 4-7 then has its beat dropped (DROPS +1), where the reference model clears first
       and installs the beat in ways 0-3. The interface text restricts the usable mask in those slots but
       does not say which occupancy the quota test reads. The outcome is a dropped fill, never an install
       that the model refuses, and the same RTL is in 2.0.
     - low
     - Open for 1.1 and 2.0, in ``signoff/pending``. Mended in 2.1 (row E2-1), whose text settles the
       quota test on the occupancy after the clear.
     - ``make eco1-corners``: 354 of 370 cases pass on 1.1, and the 16 that fail are exactly the listed
       ones (``tests/cases/eco1_corners_misses.txt``); on 1.0, 28 further cases fail (every pulse at k+1,
       and the occupancy after the cancelled installs)

Release 2.0, the 1.2 GHz grade
==============================

The plan's section on the grade and its locked limits were read for the faults that a faster clock brings
to the budgets, the shared settings and the drop-in (rows SG-1 to SG-4). The rows after them come from
the grade's own runs (run record "The 1.2 GHz grade (release 2.0)").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - SG-1
     - The grade's configuration would include the settings that 1.0 and 1.1 share. Their modes read the
       SDCs of 952 ps, so the grade fails its own period, and their macro power of 1.1 mW gives each macro
       about 4.4 mW at 1.2 GHz, under the 4.57 mW that the tag figure scales to. An included file cannot be
       overridden, and raising the shared value moves 1.0 and 1.1 off their records.
     - high
     - ``signoff/larkana_uoc_1g2.toml`` includes only the locked grade limits and the bump feed points, and
       has its own modes (``constraints/*_1g2.sdc``) and macro power (1.3 mW, every macro 4.66 mW).
       ``signoff/larkana_uoc_block.toml`` is unchanged.
     - the release run of 2.0: sdc, power and goals (macro power at least 82.28 mW)
   * - SG-2
     - A VDD_SW region moved for the grade sits under other bump sites, since the core's bump map is the
       same for every grade, and the domain draws more at 1.2 GHz.
     - high
     - The region, the macro field and the grid stay as in 1.1. The grade's own first runs moved them all
       0.11 um west, because the floorplan script shares the width beside the macro field by cell area,
       so the grade now names 1.1's west strip (311 sites).
     - the grade's sign-off (rebuilt, which holds its feed points to ``signoff/power_sources.toml``, and
       ir) and the bump check of check-targets on the grade's layout
   * - SG-3
     - Bounding only the die's area would pass a die of 325 x 203.6 um or reordered pins, and the grade
       would not drop into 1.1's place.
     - medium
     - Locked goals on the die's width and height; the grade's ``[frozen]`` table keeps 1.1's pins, pin
       order and outline. The pins come from 1.1's final DEF (``flow/pins_1g2.tcl``).
     - the grade's sign-off: goals and frozen
   * - SG-4
     - A new exception was to rest on an assertion in the testbench, which is locked.
     - medium
     - A proof, or an assertion in the RTL or in a testbench of our own. The grade adds no exception, so
       the two of 1.0 (``test_mode`` false path, ``scan_en`` setup) carry over with their proofs.
     - the grade's sign-off: exceptions; the run record
   * - GR-1
     - The routed layout of 1.1 timed at 833 ps misses by 49 ps at SS (sign-off, 129 endpoints), spread
       over the register unit's counters, the upper tag macro into the allocator, the queue's counts, the
       west inputs, AXI and the compare-to-enable cycle (-4.7 ps by the router's timer).
     - high
     - Synthesis at 833 ps mapped to LVT, LVT flops, tree, taps and fill, SLVT open to repair. No RTL
       change, since no report showed logic that synthesis and placement could not bring in.
     - runs ``grade_a`` to ``grade_e``; the release run of 2.0
   * - GR-2
     - Pins placed from 1.1's DEF but left PLACED are moved again by the flow's later pin placement (1,301
       of 1,358 in run ``grade_c``).
     - medium
     - The pins are placed FIXED.
     - the grade's sign-off: frozen (pins, pin order)
   * - GR-3
     - Sign-off of the grade. Every check must pass in every mode on one run from a clean checkout, and
       the same run must show that 1.0 and 1.1 still build unchanged.
     - release
     - ``make release-2.0`` rebuilds 1.0 and 1.1 and compares their views with the recorded manifests,
       then builds the grade's views, runs the project's checks on its layout and signs it off.
     - the release run of 2.0 on a fresh clone of ``2e1e272``: SIGNOFF PASS, 30 checks passed, every
       hash of 1.0 and 1.1 repeated

Release 2.1, ECO 2 and spare cells
==================================

The plan's section on release 2.1 was read against the requirements, the project as released in 2.0
and the sign-off command's documentation, for faults between the fix, the spares, the switched domain,
scan and the frozen checks (rows RS-1 to RS-5). The rows after them come from the respin's own runs (run
record "ECO 2 and spare cells (release 2.1)").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RS-1
     - Spares named ``spare_*`` inside the VDD_SW region belong to no element of PD_SW. On VDD_SW rails
       the UPF check fails each of them as a cell in the fence outside PD_SW, and on VDD pins LVS and the
       grid see VDD pins on VDD_SW rails. The frozen check's ``base_layers`` compares only which cell
       stands where, so a dry run would not show it.
     - high
     - The region's 15 clusters are named ``u_wg_hi/spare_*``, join PD_SW's group and have their supply
       pins on VDD_SW, which ``flow/spares.tcl`` checks again after the fill step. The dry run makes one
       edit inside the region through a region spare.
     - check-upf (PD_SW members, supplies) and check-clamps on 2.1 and on the dry run; sign-off grid and
       lvs on 2.1, lvs on the dry run; check-power-down on both
   * - RS-2
     - The frozen check keeps 2.0's clock tree and counts every cell with a clock pin, so each spare flop
       and clock gate fails it as an added tree cell, tied clock or not.
     - high
     - ``signoff/larkana_uoc_1g2_eco2.toml`` lists the two flops of ECO 2 by name and the spare flops
       and clock gates by their name patterns under ``[frozen] except``, with the reason.
     - 2.1's sign-off frozen: 6 of 6 items, 56 exceptions used
   * - RS-3
     - 2.0's final cells, taps and macros already stand above the floorplan check's 65% of the core, so
       a target of 65% for 2.1 can't be met even without spares; that bound is for placed builds.
     - medium
     - 2.1's final utilization is bounded by 2.0's final figure plus the area of ECO 2's cells and the
       spares, computed as sign-off computes it. The targets check still holds 2.0's placed design to
       65%.
     - check-spares on the release run: 65.9105% against 65.6725 + 100 x (27.6 + 124.6) / 63,937.8 =
       65.9105%, and sign-off's placement figure 65.9105%
   * - RS-4
     - An LVT spare AND used as a clamp is no legal isolation cell, since the UPF maps isolation to
       ``AND2x2_ASAP7_75t_R`` only.
     - medium
     - Six spare clamps of exactly ``AND2x2_ASAP7_75t_R`` stand on VDD outside the fence beside the
       clamps of the region's edge, each with its own tie. A fix enables one from the clamps' own enable
       (``clamp_enable``), never from the ``pm_iso_en`` pin.
     - check-spares (clamp masters), check-upf item c on 2.1
   * - RS-5
     - A plain D spare flop, once used, puts a flop on no chain into a full-scan design, and the scan
       check counts only scan flops. A flop that ECO 2 adds has the same fault.
     - medium
     - Spare flops are SDFHx1 with every input tied. The scan check allows a spare flop off the chains
       only while its clock is tied and its output open, and fails a clocked one. ECO 2's two flops are
       scan flops, each stitched into a different always-on chain. The dry run clocks a spare flop from
       a tree leaf and stitches it into its chain.
     - check-scan on 2.1 (chains 0 and 1 one flop longer) and on the dry run (chain 11 one flop longer);
       check-scan-spare-fault
   * - E2-1
     - EC-2: with ``iso_q`` in slot k or k+1 of a beat, the quota test reads the occupancy from before the
       clear, so a domain at quota only through lines in ways 4-7 has its beat dropped.
     - low
     - 2.1's specification settles it as the model has it, and ``eco/eco2_fix.patch`` adds
       ``u_alloc.iso_d`` and ``u_alloc.lo_at_quota_q`` and tests
       ``at_quota_q[s2_dom] & (lo_at_quota_q | ~(iso | iso_d))``. In the layout: 211 cells, no cell of
       2.0 moved, resized or removed.
     - ``make eco2-corners`` (370 of 370 on 2.1), ``make eco1-corners`` (the 16 still fail on 2.0's
       RTL), the locked bench at 833 ps, 2.1's sign-off equiv, rtl and frozen
   * - E2-2
     - A fix after 2.0 needs new base layers, since 2.0 has no spare cells.
     - medium
     - 78 clusters of spare gates, 27 of them with a scan flop and a clock gate, by a greedy cover of the
       logic cells, 15 of them in PD_SW, and six spare clamps. Sizes follow the gate mix of 2.0's netlist.
     - check-spares and its fault run: every logic cell within 27.0 um of each gate kind of its domain
       and 56.5 um of a flop and a clock gate, 0.897% of the standard-cell area
   * - E2-3
     - Spares that no fix has used prove nothing about a metal-only fix.
     - medium
     - A scripted metal-only stage (``flow/metal_eco.tcl``) makes four function-neutral edits on a scratch
       copy of 2.1 with no cell or fill changed.
     - ``make eco2-metal``: 14 nets routed again, 0 cells changed; sign-off frozen (``base_layers``),
       equivalence with 2.1's netlist, LVS and timing; the project's scan, UPF, clamp and power-down
       checks
   * - E2-4
     - Release of 2.1. Every check must pass in every mode on one run from a clean checkout, and the same
       run must show that 1.0, 1.1 and 2.0 still build unchanged.
     - release
     - ``make release-2.1`` rebuilds 1.0, 1.1 and 2.0 and compares their views with the recorded
       manifests, then runs the corner bench on 2.1's RTL, builds 2.1's views, runs the project's checks
       on its layout and signs it off.
     - the release run of 2.1 on a fresh clone of ``c7548b4``: SIGNOFF PASS, 30 checks passed, every
       hash of 1.0, 1.1 and 2.0 repeated

Release 2.2: power recovery
===========================

The plan's section on release 2.2 was read against the requirements, the locked limits of 2.2 and the
project as released in 2.1, for faults between the clock gates, the tree, scan, the switched domain, the
spares and the budgets (rows PR-1 to PR-6). The rows after them come from 2.2's own runs (run record
"Release 2.2: power recovery").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - PR-1
     - Gating the fill buffer's slots saves little, since a free entry loads from the ``fl_*`` pins in
       every cycle, and it puts 2.1's worst setup and hold endpoints and 1,170 port registers on gated
       branches.
     - high
     - The fill buffer stays ungated; its flops are free-running.
     - sign-off of 2.2: setup +40.1 ps, hold +7.8 ps, port skew within its limit; ``u_fill`` 2.44 mW in
       2.1 and 2.48 mW in 2.2, 1,187 flops all free-running (``make power-units``)
   * - PR-2
     - Gating the queue's read select in a stall changes ``rn_uop`` while its valid bits are low, and the
       write buses change in nearly every delivering cycle; the estimate also left out the D pins of the
       unwritten rows.
     - high
     - No data gating in the queue: ``rn_uop`` loads in every cycle as in 2.1. The estimate was checked
       against 2.1's measured power before the RTL changed.
     - ``make lp-seq-equiv`` (every output in every cycle, ``rn_uop`` included) and ``make lp-cosim``
       (16,000,000 cycles); ``u_queue`` 24.69 mW in 2.1 and 5.42 mW in 2.2
   * - PR-3
     - Through the old wrapper every gate is an RVT x1 cell barred from repair, and the tree balances
       gated against ungated branches only coarsely, while paths cross a gate boundary in every cycle.
     - high
     - The wrapper takes the LVT gate; the tree stage sizes each gate for its registers and puts it at
       their middle (219 gates: 10 x1, 133 x2, 29 x4, 47 x5); the region's staging gates stay in PD_SW; a
       macro's clock hangs beside the nearest leaf, where a net into a gate counts, and behind the upper
       group's gate on a gated leaf with its buffer at the leaf's driver; a late gated branch takes its
       clock one tree level up. A skew budget for each crossing class came from 2.1's margins before
       routing.
     - skew by crossing class after the first, second and released tree (``make lp-crossings``): every
       class keeps a positive margin; check-upf (the gates of ``u_wg_hi`` in PD_SW); sign-off clock skew
       45.5 ps and port skew 25.7 ps (``d84bcc9``: 70.9 and 53.2 ps), against 2.1's 27.2 and 19.6 ps
       (open, row P2-2)
   * - PR-4
     - A spare flop hung on the nearest leaf may hang on a gated leaf, which pulses only when its register
       loads; it still passes scan, ``base_layers``, equivalence, LVS and timing.
     - high
     - Spare flops and clock gates must lie within 60 um of a free-running leaf of their own domain's
       clock; the spare stage hangs a spare clock buffer on the free-running tree where none is in reach.
     - check-spares on 2.2 (51.3 um at most, 34.9 um in the region; 5 spare clock buffers) and its fault
       run with a spare flop on a gated leaf; ``make lp-metal`` with ``lp-metal-workload``: two spare
       flops on free-running leaves follow their D in every cycle of the workload
   * - PR-5
     - With the queue's enable muxes gone, 2.1's spare area is over 1% of 2.2's standard cells, and the
       floorplan check's 61% fails every placed build of 2.2.
     - medium
     - The spares' budget is 2.1's spare area (124.615 um2), with the share reported; the floorplan check
       takes a lower bound from 2.2's own synthesized area (59.7% at the floorplan, less one point) and
       keeps 65%.
     - check-spares (113.666 um2, 0.894%) and check-floorplan on 2.2's placed design (60.3%, band 58.7 to
       65.0%), with their fault runs
   * - PR-6
     - A fourth full-size flow in CI would take it well past an hour.
     - medium
     - CI builds one full-size layout, 2.2's, with every release's RTL benches and synthesis; the release
       run rebuilds the layouts of 1.0 to 2.1 to their manifests.
     - a timed dry run of ``.ci/run`` on a fresh clone (README, section "Continuous integration")
   * - P2-1
     - The register unit's quota gate opens on either byte strobe; a mutant that inverts one strobe in a
       domain's enable loses a write of the low byte alone, and the locked bench never makes one, so the
       mutant survives sign-off.
     - low
     - The register unit's own bench writes each byte strobe alone, and none, into every domain's allow
       mask and quota.
     - ``make lp-units`` and ``lp-units-fault`` (that mutant, applied to a copy, fails the bench)
   * - P2-2
     - Gated branches reached their flops later than ungated leaves, up to 52 ps in the region, whose
       staging sits behind two gates, so clock and port skew stood far above 2.1's (70.9 and 53.2 ps in
       ``d84bcc9``). The cause: moving the region's tree buffers into the fence and hanging four macros
       with their wires on the top net of the region's tree.
     - medium
     - Mended in part: the tree stage hangs the region's macros on gated leaves with a short stub and
       moves a late gated branch one level up (``CTS_GATE_REHANG``). Still open: skew above 2.1's and hold
       at FF 3.9 ps under it, since a level is a step of 34 to 41 ps in the region; a finer step, or gates
       grouped by place rather than by word, is the next step.
     - sign-off clocks and slack on 2.2: clock skew 45.5 ps, port skew 25.7 ps (10.8 ps in ``func``),
       hold +7.8 ps; ``make lp-crossings`` on the tree stage of both design commits. 2.3's working build
       (``048a529``) is worse: port skew 40.3 ps (40.1 ps in ``func``), spread 62.7 ps against 47.0 ps by
       the same measure, hold +5.5 ps, since its SRAMs' taps load the region's top nets; the finer step
       was not tried (``signoff/pending`` rows ar-hold and ar-skew)
   * - P2-3
     - Release of 2.2. Every check must pass in every mode on one run from a clean checkout, with logic
       power at most 32.0 mW, and the same run must show that 1.0, 1.1, 2.0 and 2.1 still build unchanged.
     - release
     - ``make release-2.2`` rebuilds 1.0 to 2.1 and compares their views with the recorded manifests,
       then runs 2.2's corner bench, unit benches, views, checks, leakage and sign-off.
     - the release run of 2.2 on a fresh clone of ``5ff2273``: SIGNOFF PASS, 30 checks passed, logic
       power 19.18 mW, every hash of 1.0, 1.1, 2.0 and 2.1 repeated (and so the earlier one of
       ``d84bcc9``)

Release 2.3: area recovery
==========================

The plan's section on release 2.3 was read against the requirements, the locked limits of 2.3 and the
project as released in 2.2, for faults between the area goal, the SRAM clocks, the scan chains, the
margins and the hold cells (rows AR-1 to AR-5). The run record "Release 2.3: area recovery" holds the
baseline that the fixes were weighed against.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - AR-1
     - A target of half the hold buffers saves 842.7 um2 at BUFx2 and leaves 124 um2 under the goal of
       12,000 um2, before lock-up latches and the spares' growth; if the remaining half were hold cells,
       the count target would pass and the goal fail.
     - high
     - The target is an area budget: hold buffers, hold cells and lock-up latches together at most
       900 um2, and a latch only where a hop needs more delay than three BUFx2 give.
     - ``make ar-hold-repair`` on 2.2 (23,300 buffers, 1,957.9 um2) and 2.3 (2,123, 171.4 um2, working
       build of ``048a529``); sign-off's ``cell_area_um2`` 10,941 um2 and its goal passing on that build
   * - AR-2
     - Macro clocks tapped higher with their buffers at the pins repeat ``d84bcc9``, and delaying the
       staging instead moves the late end of the skew by the whole lead and the SRAMs' hold onto the
       staging flops.
     - high
     - The staging is not delayed. Each SRAM taps the tree where its clock is predicted 50 ps (SS) ahead
       of its writers, on a net of that level that no other SRAM takes where one is free. Its buffer
       stands at the SRAM's pin: at the tap its own wire reached 90 ps at FF.
     - SRAM-input hold buffers 3,044 in 2.2, 848 in 2.3; sign-off slack passes on 2.3, but port skew
       rose to 40.3 ps because the SRAMs' stubs load the region's top tree nets (open, row ar-skew in
       ``signoff/pending``, and row P2-2)
   * - AR-3
     - The routed repair aims at +10 ps and sign-off gives +7.8 ps, so cutting the routed margin to the
       measured difference leaves too little; buffers removed at the tree stage come back in the routed
       repair.
     - medium
     - Measured on 2.2: sign-off within 5.8 ps of the router after routing, the router at routing within
       3.5 ps of the tree stage for 95% of scan inputs. The routed margin stays at 10 ps; the tree stage's
       goes from 20 to 14 ps. The baseline also showed that 2.2's tree-stage repair stopped at its
       buffer limit with 19,023 endpoints short, which is why the routed repair added 10,083.
     - ``make ar-hold-repair`` on 2.2 and 2.3 (routed repair of 2.3: 24 buffers); sign-off hold on 2.3
       +5.5 ps, under 2.2's +7.8 ps at a fill port register (open, row ar-hold in ``signoff/pending``)
   * - AR-4
     - A lock-up latch in the region fails the power-intent check or stands outside the fence; the scan
       check stops at a latch and sign-off's structure check fails an unlisted one.
     - medium
     - Not needed in 2.3: with the chains in clock-tree order no hop needs more than three BUFx2 (one hop
       takes three, one takes two), so no latch is placed. The latch handling was not written.
     - ``make ar-hold-repair`` (buffers at each scan input); check-scan on 2.3 (18 chains, 2,314 cycles)
   * - AR-5
     - Sign-off's random draw of DRC windows can't be aimed at the cells that repair placed, so it can't
       show the hold cells clean.
     - medium
     - Open: the trial of the kit's hold buffers on a full build, judged by the router's pin access and
       DRC and by the flow's DRC step over the windows densest in hold cells, was not run. 2.3 uses no
       hold cell.
     - none yet

Release 2.4: order of drains and flushes
========================================

Three faults of 2.2's RTL, which 2.3 keeps, show at the ports, and the hand-off UPF did not describe the
hand-off netlist. They were found after release 2.2, and release 2.4 mends all four in one layout. The
fifth and sixth faults are ones of 2.4's own RTL, each found after a layout of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - OR-1
     - A power-down requested in cycle r waited for any running command, also one accepted from r+1 on.
       A domain switch accepted in r+1 walked first and ``pm_sw_off_ack`` rose in r+72. With rename
       holding its credits, a beat B1 waiting before r, a beat B2 accepted in r+4 and a flush-all after
       it, the command waited for B2, B2 for the clear and the clear for the command, so the block hung
       until a core reset.
     - high
     - The drain waits only for the command and the WAY_DISABLE flush that came up to r. A command
       accepted or a change made during the drain waits for the clear.
     - ``make order-bench`` (tests drain_order, drain_deadlock), which fails on 2.2 (``make
       order-bench-on-2.2``); on 2.4 the acknowledge rises in r+3 and the hang case ends with the clear,
       B2 and ``dc_done``
   * - OR-2
     - A WAY_DISABLE change that waited for a running command did not hold the pipeline: a lookup
       accepted in the command's ``dc_done`` cycle hit a line that the flush then cleared, beats accepted
       after the write were installed and then cleared, and STATUS bit 2 never showed the change.
     - medium
     - The change holds lookups and beats and sets bit 2 from E+2 until its flush is done, and its flush
       runs only the beats held when the change took effect.
     - ``make order-bench`` (tests flush_order, flush_status), which fails on 2.2
   * - OR-3
     - A beat whose slot fell in r+2 of a power-down request entered in r+3, since the drain marks the
       held beats in r+1 and the mark showed from r+2.
     - low
     - A beat marked in the drain's first cycle counts as ahead of it in that cycle.
     - ``make order-bench`` (test beat_slot: first micro-op in r+8 on 2.4, r+9 on 2.2)
   * - OR-4
     - The hand-off netlist was one flat module, so PD_SW's element ``u_wg_hi`` named no instance of it,
       the cells that the flow added on VDD_SW stood in PD_AON, and the UPF named an AND cell that it
       did not declare as an isolation cell. The project's UPF check accepted those cells by place.
     - medium
     - From 2.4 on the hand-off netlist keeps ``u_wg_hi`` as a module holding every cell on VDD_SW, the
       flow names those cells under ``u_wg_hi``, and the hand-off UPF declares the clamp cell. The UPF
       check of 2.4 takes domains from the UPF's elements alone.
     - check-upf in its strict mode on 2.4 and ``check-upf-handoff-fault`` (the flat pair fails);
       ``make fix-handoff-equiv`` and the views' read-back of the hierarchical netlist
   * - OR-5
     - With nothing in flight, a WAY_DISABLE change taking effect in E+1, ``pm_sw_off_req`` raised in E+1
       and a command presented in E+2, the command took the engine ahead of the change's flush. It was
       behind the drain and waited for the clear, the clear waited for the flush, which could not start,
       and the block hung with ``pm_sw_off_ack``, ``fe_req_ready`` and ``dc_ready`` low, for both commands.
     - high
     - ``dc_ready`` is low in the cycle in which a flush ahead of a starting drain would start, so the
       flush goes first and the command runs after the clear.
     - ``make order-bench`` (test drain_race: both commands, the request and the command each three
       cycles either side of E+1, 98 cases), which hangs without the fix (``make
       order-bench-on-first-fix``)
   * - OR-6
     - With nothing in flight, a WAY_DISABLE change taking effect in E+1, a single-beat window accepted
       in E+1 and a command accepted in E+2, the beat lost its mark ahead of the flush, since the
       buffer's load of a new entry cleared it. The beat waited for the flush, the command was let
       ahead of the flush and waited for the beat, and the block hung with ``fe_req_ready`` and
       ``dc_ready`` low, for both commands, also with a power-down request in E-2 to E+4 but E+1. Alone,
       the beat entered in E+5 and its line outlived the flush.
     - high
     - A beat accepted in the cycle in which a change takes effect is marked ahead of its flush.
     - ``make order-bench`` (test change_beat: the beat in E to E+2 and the command in E+1 to E+3 for
       both commands, the beat alone, and the request in E-2 to E+4, 35 cases), which hangs without the
       fix (``make order-bench-on-drain-fix``)
