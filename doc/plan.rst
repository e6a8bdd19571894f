=================
Larkana-UOC plan
=================

Larkana-UOC is the micro-op cache of our server core. One instance sits in each of the processor's 96
cores. It holds 4,096 decoded micro-ops in 64 sets of 8 ways, each line up to eight 64-bit micro-ops, and
on hits it delivers eight micro-ops a cycle to rename through an op queue. Every line is tagged with its
virtual address, context, domain and privilege, and a lookup must match all four, so one tenant never hits
the lines of another. Per-domain allowed-way masks and line quotas divide the capacity between domains, and
per-domain hit and fill counters let software set the quotas from measured use, much as the capacity
monitoring in "StimulusCache: Boosting Performance of Chip Multiprocessors with Excess Cache", Section 3.1,
uses hit and access counts. Ways 4 to 7 sit on a supply, VDD_SW, that the chip switches off in low-load
states.

The block is one flat level, ``larkana_uoc``, in ASAP7 at 1.05 GHz (952 ps) at the slow corner (SS,
0.63 V, 100 C). What is seen at its ports and registers, and the order of events, is specified in
"Larkana-UOC interface".

Units
=====

Every unit is one module in one file, named ``uoc_*``. The cell counts come from synthesizing each unit
alone at 952 ps, so they do not add up exactly to the count of the whole block (see `Sizing`_).

.. list-table::
   :header-rows: 1
   :widths: 14 18 52 16

   * - unit
     - module
     - function
     - cells
   * - top
     - ``larkana_uoc``
     - wiring, clamps, reset and isolation-enable registers, clock gates
     - not counted alone
   * - lookup
     - ``uoc_lookup``
     - request register, valid and LRU rows, hit decision, kills, flush, response, counter increments
     - 7,389
   * - way group (2)
     - ``uoc_way_group``
     - tag macro, eight data macros, staging flops, 4-way compare, domain compare, way select, tag merge
     - 3,262 each
   * - clamp
     - ``uoc_clamp``
     - one AND cell per bit leaving the switched domain
     - 530, one per bit
   * - fill
     - ``uoc_fill_buffer``
     - two-line buffer for decoder beats, delivery and install
     - 4,202
   * - allocator
     - ``uoc_allocator``
     - victim choice, quotas, occupancy, way disable
     - 2,421
   * - invalidate
     - ``uoc_invalidate``
     - domain walk, flush-all, drains
     - 82
   * - power
     - ``uoc_power_ctrl``
     - power handshake, clock gate enable and reset of the switched domain
     - 32
   * - queue
     - ``uoc_op_queue``
     - rotation to the tail, 8 banks of QUEUE_DEPTH/8 entries, read rotation, credits
     - 34,731 at 128, 41,692 at 160
   * - registers
     - ``uoc_axi_regs``
     - AXI4-Lite slave, configuration and counters
     - 6,607

The SRAMs, clock gates and clamp cells stand behind the wrappers ``uoc_sram_64x256``,
``uoc_clock_gate`` (ICGx1) and ``uoc_clamp_cell`` (AND2x2). There is no asynchronous input, so there is
no synchronizer.

Memories
========

All 18 macros are ``fakeram7_64x256``: 64 words of 256 bits, 33.25 x 46.8 um, one port, no write mask,
with every pin on the left edge on M4. The kit gives only a typical view (218 ps clock to output, 50 ps
setup and hold), so every figure below that rests on it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - macros
     - contents
     - word
   * - 2 tag
     - ways 0-3 in ``u_wg_lo``, ways 4-7 in ``u_wg_hi``, addressed by set
     - four 64-bit entries, way w in bits 64(w mod 4)+63 down to 64(w mod 4)
   * - 16 data
     - two per way, half 0 holds slots 0-3 and half 1 slots 4-7
     - four 64-bit slots

A tag entry is ``{count[3:0], entry[4:0], priv[1:0], dom[3:0], ctx[11:0], vtag[36:0]}``, where vtag is
VA[47:11], the set index is VA[10:5] and the entry is VA[4:0]. A line holds the micro-ops of the
instructions from its entry point to the end of its 32-byte fetch window, filled from slot 0, and count
says how many there are. Valid bits (64 x 8) and pseudo-LRU state (64 x 7) are flops. The macro has no
write mask, so a fill reads the tag word and writes it back merged.

Lookup pipeline
===============

A lookup runs through eight cycles, counted from the cycle in which the request is accepted.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - cycle
     - action
   * - 0
     - request accepted into the input register at the west edge
   * - 1
     - set index to both tag macros, valid and LRU rows read from flops and registered
   * - 2
     - tag compare on all eight ways, the hit way's two data macros get their enable in the same cycle,
       hit, way and count registered
   * - 3
     - 4:1 way select inside each group, clamp on the upper group, merge into the line register together
       with the registered isolation enable
   * - 4
     - response on ``fe_rsp_*``, line register to the queue's edge register
   * - 5
     - rotation to the queue tail and bank write
   * - 6
     - bank read, read rotation, output register
   * - 7
     - micro-ops on ``rn_uop``

The first micro-op of a hit into an empty queue therefore leaves in cycle 7, one cycle inside the limit
of 8. One lookup a cycle on full lines gives eight micro-ops a cycle. Because only the hit way's two data
macros are enabled, the enable has to be derived from the registered tag output within cycle 2, and this
compare-to-enable cycle spans the whole macro field (see `Timing budgets`_).

A miss kills the lookups accepted after it up to and including the cycle of its response, so that hits
never overtake the decoded lines of an older miss. ``fe_flush`` kills lookups and deliveries in flight
and empties the queue. A hit on ways 4-7 that meets the registered isolation enable in cycle 3 is turned
into a miss. The exact windows are given in "Larkana-UOC interface", section Ordering.

Fills
=====

The decoder's beats land in a two-line fill buffer. Each accepted beat is then run through the lookup
pipeline in a slot of its own, so that its micro-ops reach the queue in acceptance order whether or not
the beat is installed. A beat takes four slots of the tag stage.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - slot
     - action
   * - k
     - tag read of the set in both groups
   * - k+1
     - duplicate compare, domain compare and victim choice, registered
   * - k+2
     - tag merge and staging of tag word and data, line register loaded from the fill buffer (delivery)
   * - k+3
     - tag macro and the victim way's two data macros written

No lookup reads the tags in k+1 to k+3, so a lookup in flight has read its data before the write, and
one accepted after the beat sees the new line. The tag word read in k is still on the macro output in
k+2, because the model of the macro holds its read data between reads. The victim choice is registered
before the merge so that the tag macro's output and the allocator are not on one path (DR-5).

Op queue, reservations and credits
==================================

The queue has eight banks of QUEUE_DEPTH/8 entries. A delivery of up to eight micro-ops is rotated to the
tail and written in one cycle, and eight micro-ops are read and rotated to the lanes in the next, lane 0
the oldest.

A lookup reserves eight entries when it is accepted, because its count is not known until cycle 2. The
entries come free when its micro-ops leave in cycle 7. ``fe_req_ready`` is registered, so entries that
leave in cycle 7 can be reserved again by a lookup accepted in cycle 8 at the earliest. The seven cycles
from acceptance to read-out hold 8 x 7 = 56 entries at full rate, and the registered ready adds the
eight of one more lookup, so 64 entries is the smallest depth at which hits flow at eight micro-ops a
cycle (DR-11). At 32 entries only 32/7, about 4.6 micro-ops a cycle, would flow.

Credits run from rename back to the queue. The queue starts with RENAME_CREDITS credits (48) and spends
one on every micro-op that it puts on ``rn_uop``. The credit loop is four cycles when rename frees an
entry in the cycle after it takes it:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - t
     - micro-op on ``rn_uop``, taken by rename
   * - t+1
     - rename returns the credit on ``rn_credit``
   * - t+2
     - credit registered at the pin
   * - t+3
     - credit counted, output register loaded
   * - t+4
     - the credit pays for another micro-op on ``rn_uop``

Four cycles at eight micro-ops need 32 credits. We give 48, which covers a loop of six cycles, because
with 32 a single extra cycle in rename would cut the rate to 32/5 = 6.4 micro-ops a cycle (DR-12).

Sizing
======

QUEUE_DEPTH is the parameter that moves the size. It is a multiple of 8 from 64 to 160, and throughput
does not depend on it above 64. Synthesized cells must stay below 110,000, the most that sign-off handles
in one level on our machine. The trial synthesis of the whole block, at 952 ps with RVT and LVT cells,
registers kept and the hierarchy of ``uoc_way_group`` and ``uoc_clamp`` kept, gave the following:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - QUEUE_DEPTH
     - cells
     - registers
     - cell and macro area
   * - 128
     - 59,688
     - 15,623
     - 36,320 um2
   * - 160
     - 66,766
     - 17,679
     - 37,418 um2

The 32 entries between the two cost about 7,100 cells, or about 220 cells an entry. Even at the top of
the range the block stays well below the 82,000 cells we had planned, so QUEUE_DEPTH is set to 160,
the value nearest to the plan. We correct the planned size to about 67,000 cells rather than add logic to
reach it. The sign-off cell limit stays at 164,000 and still bounds the netlist. The smaller
size shrinks the outline (see `Outline`_). The trial is recorded in "Trial synthesis".

Switched domain
===============

VDD_SW holds ``u_wg_hi``: the upper tag macro, the eight data macros of ways 4-7, the staging flops that
feed them (address, enables and write data), and the compare and way select of those four ways. The
header switches are outside the block and are driven by the SoC.

Every signal that leaves ``u_wg_hi`` passes through ``u_clamp`` in the always-on domain, 530 bits in
all:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - bits
     - use
   * - ``line``
     - 512
     - the hit way's eight slots
   * - ``match``
     - 4
     - hit per way
   * - ``dom_match``
     - 4
     - ways that belong to the filling domain
   * - ``victim_owner``
     - 4
     - domain of the evicted line
   * - ``hit_count``
     - 4
     - count of the hit way
   * - ``scan_out``
     - 2
     - the two chains of the domain

Each clamp is an AND2 cell, and its output is low while the clamp enable is high. The clamp enable is
``iso_q & ~test_mode``, where ``iso_q`` is ``pm_iso_en`` registered once at its pin. That register has no
reset, so a core reset while the domain is off never opens the clamps, and ``test_mode`` keeps scan data
shifted through it from clamping the domain's scan outputs. Inputs into the domain are not clamped.

``uoc_way_group`` and ``uoc_clamp`` keep their hierarchy through synthesis, so that nothing of
``u_wg_hi`` is merged with always-on logic and the UPF element names a real instance. The UPF declares
PD_AON (VDD, VSS) and PD_SW (VDD_SW, VSS, element ``u_wg_hi``), with an isolation strategy on the PD_SW
outputs whose signal is ``clamp_enable``, clamps to 0, sits in the parent and maps to the instantiated
clamps. Synthesis keeps ``clamp_enable`` by name, so the UPF names a net that exists in the RTL, the
synthesized netlist and the final netlist alike. The UPF also gives the supply port states (VDD and VSS
always on, VDD_SW on or off) and the power states of both domains. The switch itself is the chip's
header switch, so the block's UPF has no power switch.

Power-down and restore
======================

The SoC and the block step through the following sequence. The cycle counts and the rules for traffic in
flight are given in "Larkana-UOC interface", section Power handshake.

#. The SoC raises ``pm_sw_off_req``.
#. The block lets the lookups, beats and command already accepted finish, clears the valid bits of ways
   4-7 and the occupancy held there in one cycle, stops the upper clock gate, holds the domain's reset and
   raises ``pm_sw_off_ack``. From then on hits come from ways 0-3 and fills use ways 0-3 only.
#. The SoC raises ``pm_iso_en``, waits at least two core cycles and opens the header switches.
#. To restore, the SoC closes the switches, waits for the rail and drops ``pm_sw_off_req``.
#. The block runs the upper clock with the domain held in reset for four cycles and then drops
   ``pm_sw_off_ack``.
#. The SoC drops ``pm_iso_en``, and ways 4-7 are used again.

The SoC must wait two cycles after raising ``pm_iso_en`` because the clamps use the registered copy.
Isolation raised out of this order is a SoC error, but the block stays safe. It masks ways 4-7, turns a
hit in flight on them into a miss, and clears their valid bits and occupancy, so it never delivers
clamped data or hits a stale line.

A core reset clears the valid bits of ways 4-7 with the rest, so a power-down that was requested is
complete once the reset has been applied. During the reset the controller is therefore loaded off, with
the acknowledge high, if ``iso_q`` or ``pm_sw_off_req`` is high, and on otherwise. After the reset a
controller that is off with the request low runs the normal restore.

Clocks, resets and modes
========================

``clk`` is the only clock input. ``aclk`` (1.904 ns) is a generated clock at the output of
``u_aclk_gate``, which passes every second rising edge of ``clk`` because ``aclk_en`` from the SoC is
high in each core cycle that ends in an aclk rising edge. The AXI4-Lite port runs on ``aclk`` with every
input and output registered there, and the configuration and counters run on ``clk``. The upper group
has its own gate, ``u_hi_gate``, enabled by ``uoc_power_ctrl``. Both gates take ``test_mode`` on their
test enable.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n``
     - core reset, synchronous, active low. It is registered at the pin by a flop that loads only at
       aclk edges, so the core and the AXI port enter and leave reset on the same edge. The copy resets
       the core logic, configuration and counters, and the AXI side's open transfers. The ready flops
       also take the pin, so no transfer is accepted once the logic behind it is in reset.
       A pulse lasts at least two core cycles, so it always covers an aclk edge.
   * - ``s_axi_aresetn``
     - AXI reset, synchronous, active low, sampled on ``aclk``. Resets the AXI interface alone.
       Configuration, counters and cache contents keep their values.
   * - domain reset
     - internal, held on ``u_wg_hi`` while the domain is off and for four cycles after it is restored

What each reset does at the ports, cycle by cycle, is given in "Larkana-UOC interface", section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 14 48 24

   * - mode
     - supplies
     - case analysis
     - clocks
   * - ``func``
     - both on
     - ``test_mode`` = 0, ``scan_en`` = 0, ``pm_iso_en`` free
     - clk 0.952 ns, aclk 1.904 ns
   * - ``func_sw_off``
     - VDD_SW off
     - as ``func``, and ``pm_iso_en`` = 1, ``pm_sw_off_req`` = 1, ``iso_q`` = 1
     - clk 0.952 ns, aclk 1.904 ns
   * - ``scan_shift``
     - both on
     - ``test_mode`` = 1, ``pm_iso_en`` = 0, ``scan_en`` free
     - clk 10.0 ns

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Setup is checked at SS and hold at FF, with 5% OCV
on cells and nets and 10% on the macros, which have a typical view only.

The layout flow times all three modes at once with one set of constraints, which holds no net by case
analysis, since repair leaves a constant net unbuffered. ``test_mode`` has a false path there and
``scan_en`` a setup-only one, both proved by the table above, in which every mode holds ``test_mode`` and
no mode times ``scan_en`` at the functional period. The AXI inputs also get the hold check against
``clk`` that ``scan_shift`` makes.

Floorplan
=========

Outline
-------

The outline follows from the macros and the cells at the fixed utilization of 62%, in a rectangle 1.5
wide by 1 tall with west and east as the short edges. Cells are counted with each register at the size
of its scan twin, since the registers are swapped to scan flops after the floorplan. At depth 160 this
gives the following estimate:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - 18 macros, 18 x 33.25 x 46.8 um
     - 28,010 um2
   * - cells, 66,766 with scan twins (about 0.17 um2 each)
     - 11,400 um2
   * - tap cells
     - 330 um2
   * - sum
     - 39,740 um2
   * - core at 62%, 39,740 / 0.62
     - 64,100 um2

The die has a margin of 2.16 um on every side and is itself 1.5:1. With the core rounded to whole
rows of 0.27 um and whole sites, that makes a die of about 315 x 210 um, against the 319.14 x 212.76 um
we had planned for 82,000 cells. The first placement, at depth 128, has a die of 311.85 x 207.90 um and
a core of 307.53 x 203.58 um (754 rows) at 61.5%.

The RTL is frozen at commit ``b4529e5``. Its netlist (68,567 cells at depth 160, 17,690 registers) gives,
at 62% utilization, a die of 315.09 x 210.06 um (66,188 um2, 1.500:1) and a core of 310.77 x 205.74 um
(63,938 um2), which is 62.3% full at the floorplan. This outline is the one that joins the sign-off limits.
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and the
outline is a fixed setting of the flow (``DIE_AREA`` and ``CORE_AREA``). The floorplan script only reports
the utilization that the netlist in hand reaches in it, and warns when that is more than a point from 62%.

All coordinates below are in the core, with the origin at its south-west corner, and are those of the
first placement.

Macro field
-----------

The data flow west to east, from the fetch unit to rename, so the macros fill the middle of the block
between a west strip for the request side and an east section for the queue. The two way groups are
mirror images about the horizontal centre line. ``u_wg_lo`` fills the north half and ``u_wg_hi`` the
south half, each as two rows of macros flush with its core edge. In each group the tag macro stands at
the west end of the outer row with its pins facing west into the tag channel. The data macros stand in
four columns grouped by line half. Channel A faces the four half-0 macros (slots 0-3 of every way) and
channel B the four half-1 macros (slots 4-7). Ways 0 and 2 are in the outer row and ways 1 and 3 in the
inner row.

.. list-table::
   :header-rows: 1
   :widths: 32 22 23 23

   * - column
     - x (um)
     - south group
     - north group
   * - tag channel
     - 18.74 to 33.32
     - cells
     - cells
   * - tag macro (outer row)
     - 33.32 to 66.57
     - R0
     - MX
   * - ways 0 and 1, half 0
     - 66.58 to 99.83
     - MY
     - R180
   * - channel A
     - 99.83 to 114.43
     - cells
     - cells
   * - ways 2 and 3, half 0
     - 114.43 to 147.68
     - R0
     - MX
   * - ways 0 and 1, half 1
     - 147.69 to 180.94
     - MY
     - R180
   * - channel B
     - 180.94 to 195.53
     - cells
     - cells
   * - ways 2 and 3, half 1
     - 195.53 to 228.78
     - R0
     - MX

Ways 4 to 7 take the places of ways 0 to 3 in the south group. The south rows span y 0 to 46.8 (outer)
and 47.52 to 94.32 (inner), and the north rows 109.08 to 155.88 (inner) and 156.6 to 203.4 (outer). South
macros start on rows that are multiples of 8 and north ones 4 rows above such a multiple, which puts the
pins of both orientations on M4 tracks. R0 and MX put the pins on the west edge, MY and R180 on the east
edge. The tag channel and the slot next to the tag macro in the inner row hold the compare, the tag merge
and the tag's staging flops.

We group the columns by half because the write staging register and the way select each span the same
half of all four ways. Each data channel holds the 256 staging flops of its half, with the address and
the enables, and the 256 bits of way select with their buffers. Nothing crosses from one channel to the
other, and only the enables and the fill data reach both, from the middle channel. The first placement
trial put one way in each column, and about 1,000 bits per group then had to cross between the channels
over the macros, where only M6 runs horizontally. That trial missed timing by 81 ps and global routing
overflowed on about a fifth of the die. With the columns by half the same netlist met timing, as
recorded in "First placement":

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - trial netlist, 62,672 cells
     - one way per column
     - columns by half
   * - worst setup slack, func, SS
     - -81.1 ps
     - +2.3 ps
   * - global route overflow
     - 31,936 tracks
     - 100 tracks

The channels are 14.58 um wide (270 sites), and the cells take a small part of each. The width is there
for pin access. Four macro edges of 256 read and 256 write pins face each channel on M4, and the
vertical layers M3 and M5 give about 400 and 300 tracks across it. Buses that run along the group, such
as the fill data and the enables, go over the macros on M5 and M6, since the macros block only M1 to M4.

The VDD_SW region is the south group's footprint and four rows above its inner macros, x 18.74 to 228.85
and y 0 to 95.58 (210.1 x 95.6 um). It is a fence with its own grid, and the rows are cut with a gap of
0.54 um around it so that its rails never touch the always-on ones. Its clamps stand just outside it,
most of them in the middle channel above it and the rest at its east end (501 and 30 in the first
placement).

Middle channel, west strip and east section
-------------------------------------------

Between the inner rows lies a middle channel from y 94.32 to 109.08, 14.76 um high in the first
placement, of which the fence takes 1.26 um. It holds the north clamps and the nets between the west
strip, the two groups and the east section. The west strip, x 0 to 18.74, holds the request pipeline,
the fill buffer, the allocator, the valid and LRU flops, the invalidate engine and the power
controller, with the AXI registers at its north end under their pins. The east section, from x 228.85
to the east edge, holds the line register, the rotation crossbars and the queue banks. The script shares
the width outside the macro field between the two by their cell area, at equal density (about 1,730 and
7,290 um2 of cells at depth 128). The east section then leaves room for the eight 64-bit lanes, which
cross each other twice, once into the banks and once out of them.

The middle channel takes what the outline gains or loses with the cell count. The first placement
showed that the clamps and the crossing nets fit in 14.76 um. At depth 160 the outline grows a little
and so does the channel.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 56 12 20

   * - edge
     - ports
     - pins
     - spacing
   * - west
     - ``fe_*``, ``fl_*``, ``dc_*``
     - 677
     - about 0.31 um
   * - east
     - ``rn_*``
     - 524
     - about 0.40 um
   * - north
     - ``s_axi_*``, ``pm_*``, ``clk``, ``rst_n``, ``aclk_en``
     - 119
     - at the AXI registers and the west strip
   * - south
     - ``scan_*``, ``test_mode``
     - 38
     - east of the VDD_SW region

The west and east pins use M4, the north and south pins M5. Port registers sit next to their pins.

Timing budgets
==============

The two cycles that cross the macro field set the floorplan. Both are worked at SS with 30 ps setup
uncertainty, 5% OCV on cells and nets and 10% on the macros. The logic and wire figures are estimates
for RVT cells, to be replaced by the placed-timing report.

Compare to enable (cycle 2) runs from the tag macro's read data through the 60-bit compare to the enable
pins of the hit way's data macros. The farthest macros, half 1 of ways 2 and 3 (6 and 7), lie about
180 um east of the compare and up to 47 um above or below it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - clock period
     - 952.0
   * - setup uncertainty
     - -30.0
   * - tag macro clock to output, 218 + 10%
     - -239.8
   * - data macro enable setup, 50 + 10%
     - -55.0
   * - clock OCV on the branches below the group's gate, 5% each way of about 100 ps (estimate)
     - -10.0
   * - left for compare and wire, derated
     - 617.2
   * - the same before the 5% derate (divided by 1.05)
     - 587.8
   * - compare, five gate levels (estimate)
     - 180
   * - enable net of about 220 um, buffered (estimate)
     - 200
   * - margin (estimate)
     - about 200

The hit path (cycle 3) runs from the data macros' read data through the selects in channels A and B,
the clamp and the merge into the line register at the west edge of the east section. The longest route
starts at the half-0 select in channel A, about 125 um west and 100 um south or north of the line
register.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - clock period
     - 952.0
   * - setup uncertainty
     - -30.0
   * - data macro clock to output, 218 + 10%
     - -239.8
   * - clock OCV (estimate)
     - -10.0
   * - line register setup, about 20 + 5%
     - -21.0
   * - left for logic and wire, derated
     - 651.2
   * - the same before the 5% derate
     - 620.2
   * - two selects, clamp and merge, four gate levels (estimate)
     - 180
   * - net of about 235 um, buffered (estimate)
     - 210
   * - margin (estimate)
     - about 230

The margins look large because the real risk is elsewhere, in the routing of 512 bits per group into the
east section and in the buffers that hold time at the macro pins need (50 ps plus 8 ps of uncertainty at
every input). The first placement, with ideal clocks, used much of the first margin. Its worst paths are
the compare-to-enable paths into the far half-1 macros, at +27.5 ps, with 320 ps in the compare and
250 ps in buffers and enable gates, while the line register meets with 101 ps. The port budgets leave the following inside the block before derates:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - ports
     - external delay
     - left inside
   * - west and north inputs (``fe_``, ``fl_``, ``dc_``, ``pm_``, resets, ``aclk_en``)
     - 430 ps
     - 492 ps
   * - west outputs, ``pm_sw_off_ack``
     - 480 ps, 430 ps
     - 442 ps, 492 ps
   * - east inputs and outputs (``rn_``)
     - 480 ps
     - 442 ps
   * - AXI4-Lite, on aclk
     - 760 ps
     - 1,114 ps
   * - scan ports in ``scan_shift``
     - 4.0 ns
     - 5.97 ns

Every output is launched from a register at its edge, so the 442 ps of an output covers the clock
insertion, the register and the wire to the pin. ``pm_iso_en`` feeds one register only, because driving
the 530 clamps and the fill's masks straight from the pin would miss by about 290 ps (DR-5). Every
``s_axi_`` input and output is registered on aclk, because a path launched on ``clk`` between two aclk
edges would have only 952 - 760 - 30 = 162 ps (DR-8).

Power grid and IR drop
======================

The requirement is a static drop of at most 3% on VDD, VDD_SW and VSS at 1.25 times the power of the
peak workload (back-to-back hits with fills into ways 4-7). Static drop is linear in current, so this is
2.4% at the workload's own power, which is what sign-off measures. The block is one level fed straight
from the bumps above it, so the whole budget is its own. At a 0.70 V typical supply 2.4% is 16.8 mV.

Sign-off takes each macro's power from Liberty, about 2.95 mW at 1.05 GHz, and adds ``power.macro_mw``.
Data and tag macros share one master, so we set ``power.macro_mw`` to 1.1 mW, which makes each macro's
total at least 4 mW, the tag figure. This overstates each data macro (2.5 mW) by about 1.5 mW,
which we accept as margin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - rail
     - macros
     - cells (estimate)
     - total (estimate)
   * - VDD_SW
     - 9 x 4 mW
     - 4 mW
     - 40 mW
   * - VDD
     - 9 x 4 mW
     - 36 mW
     - 72 mW
   * - VSS
     - 
     - 
     - 112 mW

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 meshes under the bumps.
Signals stay on M1 to M7. The bumps sit at 50 um pitch on a grid that the grid script places so that
the VDD_SW region holds four by two whole 16 um pads, which gives six columns and four rows of sites on
the die at x = 49.28 + 50i and y = 24.95 + 50j (die coordinates). The eight sites over the region are
i = 0 to 3, j = 0 and 1. Four VDD_SW bumps would meet the requirement without margin, so six of the eight
carry VDD_SW and the two middle ones VSS. Elsewhere VDD and VSS alternate.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - rail
     - sites
     - where
   * - VDD_SW
     - 6
     - (i, j) = (0, 0), (0, 1), (1, 0), (2, 1), (3, 0), (3, 1)
   * - VDD
     - 8
     - the sites outside the region with i + j even
   * - VSS
     - 10
     - (1, 1), (2, 0), and the sites outside the region with i + j odd

The south half of the west strip is fed from the VDD bumps at (0, 2) and (1, 3) through the M8 and M9
meshes, which pass over the fence without connecting into it. The two grounds are joined in metal. M9 is thin, so a
bump feeds its rail at every point where one of that rail's M9 straps passes under its pad (16 um), not
at one point, and the M9 straps are spaced so that at least two of each rail pass under every pad. With
the estimates above, each VDD_SW bump carries about 9.5 mA, each VDD bump about 11 mA and each VSS bump
about 18 mA. The figures are checked by the power and IR sign-off groups on the first routed database
with these sites, and the drop of each net is recorded.

Scan
====

The design has full scan. Synchronous-reset flops are swapped to SDFH after the floorplan, and the
chains are stitched by location. Sixteen chains lie in the always-on domain (``scan_in[15:0]`` to
``scan_out[15:0]``) and two in VDD_SW (``scan_in[17:16]`` to ``scan_out[17:16]``). The two VDD_SW chains
hold only flops of ``u_wg_hi`` and leave through clamp bits, whose enable ``test_mode`` holds off during
shift. The chains of each domain are balanced in length. Shift runs at 100 MHz, and the clock gates
pass the clock in test mode.

Protocol models
===============

Keeping hits and decoded lines in program order across misses, kills and flushes is one of the block's
main jobs, so we model-checked those rules. Two small Murphi models stand in
``model/protocol``. ``make model`` runs them outside CI, and the script's ``selftest`` mode plants a
fault in each and expects it to be caught.

.. list-table::
   :header-rows: 1
   :widths: 13 45 22 20

   * - model
     - checks
     - size
     - result
   * - messages
     - Fetch, decoder and rename traffic one message at a time. Rename must see the program in order,
       each micro-op once, and a message that a state does not expect is an error. Progress is checked
       as well.
     - a program of three lines (2, 3 and 1 micro-ops, a taken branch in the second), two credits, one
       flush
     - 14,942 states, no error, progress proved
   * - pipeline
     - The lookup pipeline and the fill slots cycle by cycle, with their tables and only the stalls and
       bypasses of this plan, against a reference copy of the set that runs the accepted operations
       one at a time in acceptance order. Hits, victims, kill windows, the order on ``rn_uop`` and the
       queue's bound are compared.
     - one set of two ways, three keys, one micro-op a line, depth 5, two credits
     - 285,374 states in 39 s, no error, both progress properties proved

The planted faults are a miss kill window one cycle short, caught by both models, and a beat's victim
choice that misses the pseudo-LRU touch of a hit in flight, caught by the pipeline model.

Both models leave out domains, quotas, ALLOW and WAY_DISABLE, isolation and power-down, domain commands,
resets and windows of more than one beat. The pipeline model also leaves out ``fe_req_limit``,
``fl_deliver`` and rename stalls, since its rename returns every credit in the next cycle. The messages
model has no timing (a kill covers the lookups accepted before the miss response), at most one
``fe_flush``, and lets any beat be dropped and any line be evicted.

The models found no fault in the rules of "Larkana-UOC interface", once the following had been decided:

* A hit touches the pseudo-LRU state no earlier than cycle 3, because a hit on ways 4-7 that meets the
  isolation enable there becomes a miss and must not touch. A beat's victim choice in slot k+1 then
  meets the touch of a lookup accepted in k-2, which must be forwarded to it, or the beat evicts the
  line that has just hit. We avoid the forward in the RTL by a stall: a beat enters the pipeline only
  when its first three cycles are empty, so every older hit has touched before the victim choice.
* A beat needs the tag stage free in its slot k, and ``fe_req_ready`` stays low while a beat waits in
  the fill buffer, which keeps tag reads in acceptance order and slots k+1 to k+3 free of lookups.
* Every lookup reserves a line of queue space at acceptance, and the space comes back when the miss is
  known or the micro-ops leave. ``fe_req_ready`` does not look at credits, and the queue never
  overflows.
* The fetch unit sends no lookup after a miss until the decoder's beats are accepted, the decoder
  withdraws beats that are not accepted when ``fe_flush`` rises, and the fetch unit restarts after the
  micro-ops that rename took in the cycle after the flush. These obligations are stated in
  "Larkana-UOC interface".

The model writes a fill's valid bit and pseudo-LRU touch with the macros in slot k+3, and the RTL one
cycle earlier. Both are invisible at the ports, because no tag read falls in k+1 to k+3. The
counterexamples are replayed in the testbench (see "Larkana-UOC design review").

The 1.2 GHz grade
=================

The core that the block serves also comes in a faster grade. For it we close the block of release 1.1 at
a core clock of 1.2 GHz (833 ps at SS, 0.63 V, 100 C) and release it as 2.0. The function is that of 1.1
cycle for cycle, from the same RTL. The outline (315.09 x 210.06 um), the pins and their order, the
macros, the layers, the power intent, the scan chains, the uncertainty (30 ps setup, 8 ps hold), the 5%
OCV, the IR limit and the SLVT ceiling of 35% are those of 1.1, so the block drops into the same place
in the core. Releases 1.0 and 1.1 stay buildable and unchanged.

Clocks and budgets
------------------

``aclk`` stays ``clk`` divided by two (1.666 ns, 600 MHz), and scan shift stays at 100 MHz. The
neighbours close at the same clock, so each port budget keeps its share of the period:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports
     - 1.05 GHz
     - share
     - 1.2 GHz
     - left inside
   * - west inputs (``fe_``, ``fl_``, ``dc_``), ``pm_`` both ways, resets, ``aclk_en``
     - 430 ps
     - 45.2% of clk
     - 377 ps
     - 426 ps
   * - west outputs, ``rn_`` both ways, ``scan_out`` in the functional modes
     - 480 ps
     - 50.4% of clk
     - 420 ps
     - 383 ps
   * - ``s_axi_``, each way, on aclk
     - 760 ps
     - 39.9% of aclk
     - 665 ps
     - 971 ps
   * - scan ports in ``scan_shift``
     - 4.0 ns
     -
     - 4.0 ns
     - 5.97 ns

``constraints/grade.sdc`` holds the period and budgets of both grades. The mode files of 1.0 read the
1.05 GHz figures, and the grade's own files (``func_1g2.sdc``, ``func_sw_off_1g2.sdc``,
``scan_shift_1g2.sdc`` and ``flow_1g2.sdc``) name the grade and source the same modes. No exception is
added, so the proofs of the existing two (``test_mode`` and the setup of ``scan_en``) carry over.

Where 1.1 stands at 833 ps
--------------------------

Timed at the grade's constraints, the routed layout of 1.1 misses by 49 ps at SS in the functional modes
(sign-off, 129 endpoints) or 59 ps by the router's timer (259 endpoints), and meets hold as before. The
misses are spread over every class of path rather than set by one, which the run record "The 1.2 GHz
grade" gives by class. The longest are the 32-bit counters in the register unit, the upper tag macro
into the allocator's occupancy move, the queue's credit count and the west inputs into the fill buffer.
The compare-to-enable cycle misses by about 5 ps in the router's timer.

Cells
-----

With the outline fixed, cell area can grow about 8% before placed utilization reaches the 65% that the
floorplan check allows, so threshold voltage is the first lever and upsizing the second. The grade is
synthesized at 833 ps and mapped to LVT alone. RVT is read only for the clamp AND and the clock gate that
the RTL instantiates. The flops, the clock tree, the taps and the fill are LVT as well, and repair may
take SLVT where a path needs it. The project's own check holds the SLVT share of the final netlist to 35%
of cells, and ``flow/report_leakage.py`` counts the cells and leakage of each flavour and what SLVT adds
over LVT, at synthesis and on the final netlist.

An LVT cell leaks about ten times as much as its RVT twin (the leakage report of the synthesized
netlists of 1.1 and the grade at TT), but the block's leakage is small beside the power of the macros and
the clock, so we take the cost.

No RTL change was needed, since no report showed logic that synthesis and placement could not bring in.
In the release run of 2.0 the grade meets with +40.9 ps of setup at SS and +10.7 ps of hold at FF, and the
compare-to-enable cycle keeps +53.6 ps (run record "The 1.2 GHz grade (release 2.0)"). Repair took SLVT
for 0.4% of the cells.

Floorplan and pins
------------------

The floorplan script, macro places, switched region, grid and bump sites are those of 1.0, so
``signoff/power_sources.toml`` is unchanged and the VDD_SW region stays under its six bump sites. The
script shares the width beside the macro field between the west strip and the east section by their
cell area, and the grade's LVT cells would make the strip two sites narrower and move the field, the
region and the bump grid 0.11 um west. The grade therefore names 1.1's strip of 311 sites
(``WEST_STRIP_SITES``), and its grid step writes the committed feed points byte for byte, which its
sign-off checks. The pins are not placed anew either. ``flow/pins_1g2.tcl`` places each of the 1,358 pins where the final layout of
1.1 has it, and it is written from that DEF by ``flow/pins_from_def.py``. The pins stay fixed, or the
flow's later pin placement would move them.

Macro power and IR drop
-----------------------

The macros' energy per access is the same in both grades, so their power scales with the clock: 2.5 mW a
data macro and 4 mW a tag macro at 1.05 GHz are 2.86 and 4.57 mW at 1.2 GHz. The macro's own Liberty
gives about 3.36 mW at 1.2 GHz (2.83 mW of internal power, scaled by 952/833, and 0.13 mW of leakage), so
the grade's sign-off adds 1.3 mW to each macro. In the release run that made every macro 4.66 mW, over
the 4.57 mW asked, and all 18 together 83.9 mW. The shared setting of 1.0 and 1.1 (1.1 mW) stays as it
is. The grid and the bumps are unchanged, and the drop is measured again at the grade's workload power:
1.37% on VDD, 0.91% on VDD_SW and 1.58% on VSS at 126.6 mW, against 2.4%.

Release 2.1: ECO 2 and spare cells
==================================

Release 2.1 is 2.0 with one respin of its base layers, made as an ECO on 2.0's routed database. No cell
of 2.0 is moved or removed, and the outline, pins, pin order, macros, VDD_SW region, bump sites and feed
points stay as they are, so 2.1 drops into the place of 1.1 and 2.0. The grade, clocks, budgets, limits
and locked bench are those of 2.0. The respin carries a functional fix and spare cells, since the base
layers change anyway.

ECO 2 mends review row EC-2. After a one-cycle isolation pulse with the upper group on, the quota test in
a beat's slot k+1 read the domain's occupancy from before the clear, because ``at_quota_q`` is
registered a cycle ahead. The specification of 2.1 settles the test on the occupancy after the clear,
as the reference model has it. The fix adds two registers to the allocator, ``iso`` of the cycle before
and the beat's domain at quota by ways 0-3 alone, and ANDs the quota test with
``lo_at_quota_q | ~(iso | iso_d)``. Its cells (``eco2_*``) go into fill beside the allocator's quota
flops, and its two flops are scan flops stitched into two always-on chains.

The spares let the next small fix be made in metal and vias alone. They are chosen from the gate mix of
2.0's netlist: an inverter and buffers (one of them x4), NAND2, NOR2, AND2, OR2, XOR2, AOI21, OAI21, AO21,
OA21 and AO22, with a scan flop and a clock gate, all LVT, and two ties in each cluster that every spare
input is tied to. They are spread so that every logic cell has a spare of each gate kind of its own
domain within 30 um and a spare flop and clock gate within 60 um, at most 1% of the standard-cell area.
The region's spares belong to ``u_wg_hi`` and PD_SW and are powered from VDD_SW, and spare clamps of the
clamps' own cell (``AND2x2_ASAP7_75t_R``) stand on VDD outside the fence. A spare flop stays off the
chains, with its clock tied, until a fix stitches it in. A scripted metal-only stage on a scratch copy of
2.1 proves them before release (run record "ECO 2 and spare cells (release 2.1)").

Release 2.2: power recovery
===========================

Release 2.2 is 2.1 with its logic power cut by clock gates designed into the RTL, rebuilt from RTL
through the whole flow at the same grade. The function is 2.1's cycle for cycle at every port, ECO 2
included, and the outline, pins, pin order, macro places, VDD_SW region, bump sites and feed points are
2.1's. Its sources are 2.1's with one more patch (``eco/lp_gates.patch``), applied to a copy in the
build folder like the patches of ECO 1 and ECO 2.

In 2.1 every flop takes the clock in every cycle, and the register power is close to 1.5 uW a flop
whatever its data do. The op queue's 10,240 entry flops and their leaf buffers take about 21 mW of the
42.7 mW of logic power, though the workload writes at most 8 of the 160 entries a cycle
(run record "Release 2.2: power recovery"). The gates go where the plan of the release puts them:

* one per queue entry (bank and row), enabled by the write mask and row select in exactly the cycle that
  writes the entry, so the entries' enable muxes go;
* one per 64-bit word of each way group's write staging (4 tag words and 8 data words a group), enabled
  by ``fill_write``, since the staging is only read in the cycle after it;
* one per register that only AXI4-Lite writes (the way disables and each domain's allow mask and quota),
  enabled by its write or by the core reset.

Every gate's test enable is ``scan_en``, so scan shift clocks every flop. The fill buffer, the hit path,
the counters and the macros' clocks stay ungated, and the queue gets no data gating: ``rn_uop`` still
loads in every cycle. The gate wrapper takes the kit's LVT gate, and the clock-tree stage sizes each gate
for the registers it drives and places it at their middle; the staging gates of ``u_wg_hi`` stay inside
the fence behind the upper group's gate. A macro takes its clock beside the nearest leaf of its tree,
where the net into a clock gate counts as a leaf, since most of the region's registers are behind the
staging gates; behind the upper group's gate a macro takes a gated leaf itself, with its buffer at the
leaf's driver, so that its wire loads no net that clocks registers. Once the region's tree buffers stand
in the fence, a gate whose registers are clocked later than its clock's free-running registers by more
than half a tree level takes its clock one level higher in the tree.

Utilization falls with the logic, because the outline stays: the synthesized netlist of 2.2 fills 59.7%
of the core at the floorplan (2.0: 62.4%). No cell is added to raise it. The floorplan check holds 2.2 to
a band from its own figure less one point for the snapping of rows, up to the same 65%, because the
check's lower bound of 61% was set for the netlist of 1.0 in this outline. The spares keep 2.1's kinds
and reach, and their budget is 2.1's spare area (124.615 um2), not a share of 2.2's smaller logic. A
spare flop or clock gate must lie within 60 um of a free-running leaf of its own domain's clock, and the
spare stage hangs a spare clock buffer on the free-running tree where none is within reach.

Power sizing after the routed repair gives the setup slack that paths have beyond 40 ps to smaller
cells, which keeps the worst setup of the block where 2.1 has it.

Release 2.3: area recovery
==========================

Release 2.3 is 2.2 rebuilt from the same sources and patches with its hold repair brought down to what
the design needs. The function, outline, pins, pin order, macro places, VDD_SW region, bump sites, feed
points, grade, modes and uncertainty are 2.2's. 2.2 had 23,300 hold buffers (1,957.9 um2, 15% of its
standard cells), four in five of them on scan hops between clock branches and an eighth at the SRAMs'
write data (run record "Release 2.3: area recovery").

Scan chains. The chains are stitched by place before the tree exists, which is what lets scan share the
placer's ordering, and then ordered again once the tree stands. Each domain's flops are sorted by their
place in the tree, the drivers from the root down to their clock net, and cut into the same 16
always-on and 2 switched chains of equal length. A chain then finishes one clock net before it takes
the next, and the next mostly hangs from the same parent, so a hop sees no skew, or the skew and OCV of
one tree level. The chains keep their ports and clamps. For example, a hop between two leaves under one
BUFx12 of the region sees about 2 ps of OCV at FF (5% of the last level twice), where a hop between the
region's staging and a leaf of the west tree saw the OCV of some 130 ps of unshared tree on each side
(about 13 ps). A lock-up latch
would go only where a hop needs more delay than three BUFx2 give; in 2.3 none does.

SRAM clocks. Each SRAM's 264 inputs need 50 ps of hold at every corner. Its clock is tapped high enough in
its tree to arrive about 50 ps (SS) ahead of the mean clock of the flops that write it, from the timer's
arrival at the tap plus one level. The setup that this costs comes from paths with room: on 2.2 the write
data had +246.9 ps at SS, the data and tag addresses +265.7 and +224.9 ps, and compare to enable
(+50.2 ps) changes only by the difference between the tag's and the data macro's leads. The SRAM's
buffer stands at its pin, and two SRAMs share a tap only when no other net of that level gives the lead.

Margins. Repair aims 10 ps past the uncertainty after routing, as in 1.0, since sign-off came within
5.8 ps of the router's timer on 2.2's near-critical endpoints and sign-off's own bound is 0 ps. The tree
stage aims 14 ps past it: the routed margin plus the 3.5 ps by which 95% of scan inputs on 2.2 lost slack
from the tree stage to routing.

Release 2.4: order of drains and flushes
========================================

Release 2.4 is 2.2's RTL with one change to the order in which the invalidate engine, the power
controller and the fill buffer let work through (``eco/order_fix.patch``, ``eco/order_drain_fix.patch``
and ``eco/order_beat_fix.patch``), laid out by 2.3's flow and settings. The outline, pins, pin order,
macro places, region, bump sites, grade, modes and uncertainty are 2.3's, and the interface text of the
change is ``eco/order_spec.patch``.

The invalidate engine holds at most one running operation and one pending WAY_DISABLE flush. When a
power-down drain starts, each of them is ahead of it if its command was accepted, or its write took
effect, up to the request's cycle r, and behind it otherwise. The drain waits for the pipeline, for the
beats marked in its first cycle and for the operations ahead of it, and an operation behind it waits in its
own drain state until the clear. In 2.2 the drain waited for any running command, and a command accepted
after r waited for a beat accepted after r, which waited for the clear, so the three waited on each other.

A WAY_DISABLE change holds the pipeline like a running command from E+2, the cycle after its write,
until its flush is done: ``fe_req_ready`` is low, STATUS bit 2 is set and beats accepted after the change
wait. The beats held in the fill buffer at the end of the cycle in which the change takes effect, one
accepted in that cycle included, are marked ahead of its flush, and the flush takes those marks when it
starts, which is later when a command runs. For example, with the block idle, a beat accepted in E+1
enters in E+3, ahead of the flush, and the flush then removes its line. A command accepted in E+2 waits
only for beats accepted up to E+1, and each of them is ahead of the flush as well, so with such a beat
the order is the beat, the command and then the flush. In 2.2 the flush marked the beats held at its
start, which were the beats accepted after the write during a walk, and the lookups accepted in the
walk's last cycle ran ahead of it.

The engine runs one operation at a time, so an operation ahead of the drain must never wait behind one
that is behind it. A command that arrives during a running command or flush is not accepted until that
finishes, and a pending flush starts in the first cycle in which the engine is idle, so the only cycle in
which a command can take the engine from a pending flush is E+2, the flush's first cycle. A command
accepted there normally goes first. If the drain also starts in E+2, the request having come in E+1, the
flush is ahead of the drain and the command behind it, so the command would hold the engine until the
clear while the clear waits for the flush. In that one cycle ``dc_ready`` is low, the flush runs, and the
command is accepted after it and runs after the clear. With the request in E or earlier both are behind
the drain, and with the request in E+2 or later both are ahead of it, so neither order needs the rule.

A beat that the drain marks in its first cycle counts as ahead of it in that cycle too, so it keeps its
slot. For example, with the block idle, a beat and a power-down request both in cycle r give the beat its
slot in r+2 and its first micro-op on ``rn_uop`` in r+8, as without the request.

The hand-off netlist of 2.4 keeps ``u_wg_hi`` as an instance of ``larkana_uoc_wg_hi``, which holds every
cell on VDD_SW, the tree's and repair's buffers included, and the flow names those cells and the nets
inside the domain under ``u_wg_hi`` before the views are written, so that the netlist, DEF and SPEF agree.
The hand-off UPF (``upf/larkana_uoc_handoff.upf``) is the power intent of ``upf/larkana_uoc.upf`` with the
clamp cell declared as an ordinary gate used for isolation, and the UPF check of 2.4 takes each cell's
domain from that UPF over the netlist's hierarchy alone. Four layout settings differ from 2.3's
(``flow/config_fix.mk``). The buffers in ``u_clamp`` are free to be sized, since in the first layout the
dont-touch port buffer of ``scan_out[16]`` kept the routed repair 3.7 ps short there. The flow names the
cells above. The spares take their gate sizes from cells that drive no clock net, because with little
hold repair the tree's BUFx12 is the most used buffer. A spare clock buffer more than 20 um from its tap
on the tree is fed by a BUFx4 at the tap (``spare_cNN_clkfeed``), so that the tree's net carries a short
stub, since an 85 um stub on one leaf took a register's clock slew to 62 ps at TT, over the limit of
60 ps.

Checks of our own
=================

Besides sign-off, the project's own scripts check the following:

* a scan shift simulation that loads random data into all 18 chains at once and checks every bit at
  ``scan_out``, so that a clamp closed by scan data in the isolation register is caught,
* a short four-state simulation in which no control output is unknown after reset,
* the power-down simulation on the final netlist, with every output of every cell and macro of
  ``u_wg_hi`` forced unknown and its state filled with unknowns, which must keep serving hits from ways
  0-3 with no unknown on any always-on output and return to eight ways with correct data after restore,
* a check on the netlist and the placed design that every net leaving the region passes through a clamp,
* a check that holds the UPF to the final netlist and DEF: the members of PD_SW and the fence, the
  isolation signal at every clamp enable, the clamp cells and their polarity, and the supplies; from 2.4
  on it reads the hand-off netlist and UPF and takes each cell's domain from the UPF's elements alone,
* the directed tests of the order of drains, WAY_DISABLE flushes and beat slots (``make order-bench``),
  each of which fails on 2.2's RTL, and the test of a command, a WAY_DISABLE change and a power-down
  request within three cycles of each other, which also fails without ``eco/order_drain_fix.patch``, and
  the test of a beat accepted around a change's cycle with a command after it, which also fails without
  ``eco/order_beat_fix.patch``,
* utilization, keep-outs, pin sides, macro orientation, chains and routing layers against this plan,
* the SLVT share (at most 35% of cells), port-register skew and insertion delay, and the outline,
* in 2.1, the reach and cost of the spare cells on the final DEF and the final utilization against 2.0's
  figure plus the area of ECO 2's cells and the spares.
