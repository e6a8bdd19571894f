======================
Larkana-UOC interface
======================

This is what the fetch unit, the decoder, rename, software and the SoC see of Larkana-UOC, the
security-partitioned micro-op cache described in "Larkana-UOC plan". The testbench and its reference
model are written from it, so every rule here is meant to be checked.

Conventions
===========

Every port is synchronous to ``clk``, except the ``s_axi_`` ports, which are synchronous to ``aclk``.
Cycle n is the core clock period that begins at rising edge n of ``clk``. The block samples an input at
the rising edge that ends a cycle, and we say the input is high in that cycle. Outputs change only at
rising edges. On a valid/ready port, a transfer happens in a cycle in which both are high, and ready
never depends on valid in the same cycle. On the ``fe_``, ``fl_`` and ``dc_`` ports the sender may change
or withdraw a request that has not been transferred. The ``s_axi_`` ports follow the AXI4-Lite rules. A
lookup, beat or command that is transferred is called accepted, and its cycle is its acceptance cycle.

Ports
=====

Core and power
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 952 ps, the only clock input
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous, active low, at least two cycles long
   * - ``aclk_en``
     - in
     - 1
     - high in every core cycle that ends in an ``aclk`` rising edge
   * - ``pm_sw_off_req``
     - in
     - 1
     - request to switch off ways 4-7
   * - ``pm_sw_off_ack``
     - out
     - 1
     - ways 4-7 are off, their clock stopped and their reset held
   * - ``pm_iso_en``
     - in
     - 1
     - isolation enable from the SoC power controller

Fetch (west)
------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - port
     - dir
     - width
     - function
   * - ``fe_req_valid``
     - in
     - 1
     - lookup request
   * - ``fe_req_ready``
     - out
     - 1
     - lookup can be accepted, a register output
   * - ``fe_req_vaddr``
     - in
     - 48
     - virtual address of the entry point
   * - ``fe_req_ctx``
     - in
     - 12
     - context ID
   * - ``fe_req_dom``
     - in
     - 4
     - security domain
   * - ``fe_req_priv``
     - in
     - 2
     - privilege
   * - ``fe_req_limit``
     - in
     - 4
     - most micro-ops a hit may deliver, 0 to 15 taken as is
   * - ``fe_rsp_valid``
     - out
     - 1
     - response, in cycle a+4 of every lookup that is not killed
   * - ``fe_rsp_hit``
     - out
     - 1
     - the lookup hit
   * - ``fe_rsp_count``
     - out
     - 4
     - micro-ops delivered by the hit, 0 on a miss
   * - ``fe_flush``
     - in
     - 1
     - mispredict, kills lookups and deliveries in flight and empties the queue

Decoder (west)
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - port
     - dir
     - width
     - function
   * - ``fl_valid``
     - in
     - 1
     - decoder beat
   * - ``fl_ready``
     - out
     - 1
     - beat can be accepted
   * - ``fl_vaddr``
     - in
     - 48
     - entry point of the window, the line's address when installed
   * - ``fl_ctx``, ``fl_dom``, ``fl_priv``
     - in
     - 12, 4, 2
     - context, domain and privilege of the line
   * - ``fl_count``
     - in
     - 4
     - micro-ops in the beat, 1 to 8, the line's count when installed
   * - ``fl_deliver``
     - in
     - 4
     - most micro-ops of the beat to deliver, 0 to 15 taken as is
   * - ``fl_first``
     - in
     - 1
     - first beat of its window
   * - ``fl_last``
     - in
     - 1
     - last beat of its window
   * - ``fl_uops``
     - in
     - 512
     - slot i in bits 64i+63 down to 64i

Domain commands (west)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - port
     - dir
     - width
     - function
   * - ``dc_valid``
     - in
     - 1
     - command request
   * - ``dc_ready``
     - out
     - 1
     - command can be accepted
   * - ``dc_op``
     - in
     - 1
     - 0 domain switch, 1 flush-all
   * - ``dc_dom``
     - in
     - 4
     - domain of a domain switch
   * - ``dc_done``
     - out
     - 1
     - one-cycle pulse when a command has finished

Rename (east)
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - port
     - dir
     - width
     - function
   * - ``rn_uop_valid``
     - out
     - 8
     - valid lanes, contiguous from lane 0, lane 0 the oldest
   * - ``rn_uop``
     - out
     - 512
     - lane i in bits 64i+63 down to 64i
   * - ``rn_credit``
     - in
     - 4
     - credits returned in this cycle, 0 to 8

AXI4-Lite (north)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 48 10 42

   * - ports
     - dir
     - function
   * - ``s_axi_awvalid``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - in
     - write address, ``awprot`` ignored
   * - ``s_axi_awready``
     - out
     - 
   * - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in
     - write data
   * - ``s_axi_wready``
     - out
     - 
   * - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``
     - out
     - write response, OKAY (00) or SLVERR (10)
   * - ``s_axi_bready``
     - in
     - 
   * - ``s_axi_arvalid``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     - in
     - read address, ``arprot`` ignored
   * - ``s_axi_arready``
     - out
     - 
   * - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     - read data, OKAY (00) or SLVERR (10)
   * - ``s_axi_rready``
     - in
     - 
   * - ``s_axi_aresetn``
     - in
     - AXI reset, synchronous, active low, sampled on ``aclk``

Test (south)
------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - port
     - dir
     - width
     - function
   * - ``test_mode``
     - in
     - 1
     - scan test, clock gates open and clamps released
   * - ``scan_en``
     - in
     - 1
     - scan shift
   * - ``scan_in``
     - in
     - 18
     - chain inputs, 17 and 16 for the VDD_SW chains
   * - ``scan_out``
     - out
     - 18
     - chain outputs, 17 and 16 through clamps

The top's parameters are QUEUE_DEPTH (160) and RENAME_CREDITS (48). The testbench never overrides them.

Lookups
=======

A lookup accepted in cycle a carries a key made of the full 48-bit address, the context, the domain and the
privilege. A line sits in set VA[10:5] and stores vtag VA[47:11] and entry VA[4:0] of its address, as
"Larkana-UOC plan", section Memories, has it. The lookup hits a way when the way's valid bit is set, the
way is enabled and its stored ``{vtag, entry, ctx, dom, priv}`` equals the key. A way is enabled when its
bit in WAY_DISABLE is clear and, for ways 4-7, when the upper group is on (see `Power handshake`_). Fills
never leave two valid enabled ways with one key, so a lookup hits at most one way.

Every lookup that is not killed gets exactly one response, in cycle a+4, and responses come in
acceptance order. On a hit ``fe_rsp_hit`` is 1 and ``fe_rsp_count`` is n = min(count, ``fe_req_limit``),
where count is the line's stored count. The hit delivers slots 0 to n-1 of the line to the queue, touches
the pseudo-LRU state of its way and adds one to HITS of the request's domain. A hit with n = 0 still does
all of that except deliver. On a miss ``fe_rsp_hit`` and ``fe_rsp_count`` are 0 and nothing is delivered,
touched or counted.

Into an empty queue with credits in hand, the first micro-op of a hit is on ``rn_uop`` in cycle a+7,
one cycle inside the specification's limit of a+8. With no fills, commands or power changes, a depth of
at least 64 and rename returning each credit in the cycle after it takes the micro-op, a stream of hits
on full lines with ``fe_req_limit`` of 8 or more keeps ``fe_req_ready`` high and delivers eight
micro-ops a cycle.

After a miss the fetch unit must not have another lookup accepted until the decoder's beats for the missed
window have been accepted, and it sends the killed lookups again from the cycle after the last of those
beats at the earliest. A ``fe_flush`` ends that wait. A lookup accepted in the same cycle as a beat is the
older of the two, so it would miss again and the window would reach rename twice.

Fill beats
==========

The decoder sends the micro-ops of one fetch window in beats of up to eight. A window of at most eight
micro-ops is one beat with ``fl_first`` and ``fl_last`` both high. A longer window is sent as a first
beat (``fl_first`` high, ``fl_last`` low), middle beats (both low) and a last beat (``fl_first`` low,
``fl_last`` high).

Every accepted beat is delivered, whether or not it is installed. It delivers slots 0 to m-1 of
``fl_uops``, with m = min(``fl_count``, ``fl_deliver``), so that the decoder can stop a delivery at a
predicted-taken branch while the line keeps the whole window. A beat is installed only if all of the
following hold:

* ``fl_first`` and ``fl_last`` are both high,
* it is not a beat of a domain under a domain switch (see `Domain commands`_),
* no valid, enabled way of the set holds its key,
* its usable mask (see `Replacement`_) is not empty,
* the quota rule finds a victim.

The conditions are tested in this order, and the first that fails decides. A beat whose key is
already held is a duplicate and is dropped silently, touching and counting nothing, even when its mask
is empty. Only a beat that fails the mask or the quota test adds one to DROPS. An installed line takes
``fl_vaddr``, ``fl_ctx``, ``fl_dom``, ``fl_priv``, ``fl_count`` and all eight slots of ``fl_uops``, adds
one to FILLS of its domain and touches its way in the pseudo-LRU state.

For example, a fill of the window at 0x1000 installs a line whose entry is 0x00, and a lookup of 0x1010
misses, because its entry is 0x10. A window of 11 micro-ops at 0x1000 comes as a beat of 8 and a beat of
3. Both are delivered and neither is installed, so the next lookup of 0x1000 misses again.

``fl_count`` is always 1 to 8.

When ``fe_flush`` is high in cycle t, the decoder must withdraw every beat that it has not yet had
accepted, because a beat accepted from t+1 on is delivered.

Flow control
============

Lookups, beats and the steps of a domain switch enter the lookup pipeline one per cycle, lookups and
beats in acceptance order. A lookup accepted in cycle a enters in a+1. A beat waits in the fill buffer and
enters in a later cycle k, its slot, and its four slots k to k+3 are described in "Larkana-UOC plan",
section Fills. A beat accepted in cycle b enters in the first cycle k of b+2 or later in which:

* every older beat has entered, no lookup was accepted in cycles k-4 to k-2, and no other beat entered
  in k-3 to k-1,
* at least eight queue entries were free at the start of cycle k-1,
* no domain command, WAY_DISABLE flush or power-down drain holds the pipeline, unless the beat was
  already held in the buffer when it started.

A beat held by a domain command enters in e+1 at the earliest, and one held by a power-down drain in d+2.
So slots are at least four cycles apart, and a beat that meets an idle pipeline enters in b+2, or in
b+5 if a lookup was accepted in b as well.

The block keeps a count of free queue entries, which is QUEUE_DEPTH after a reset. It changes as follows:

* A lookup takes eight entries in its acceptance cycle, and a beat takes eight in its slot k.
* A hit that delivers n micro-ops gives back 8-n in cycle a+4, and a miss or a killed lookup gives back
  all eight in a+4. A beat gives back 8-m in its slot k+3.
* Every micro-op gives its entry back in the cycle in which it is on ``rn_uop``.
* After ``fe_flush`` in cycle t the count is QUEUE_DEPTH again at the end of t+1, less eight if a lookup
  is accepted in t+1.

The ready outputs are registers. ``fe_req_ready`` is high in cycle x+1 exactly when all of the following
hold in cycle x:

* ``rst_n`` is high and the core is not in reset (see `Resets`_),
* no domain command or WAY_DISABLE flush is running or starting, so it is low from c+1 to e-1 for a
  command accepted in c that finishes in e (see `Domain commands`_),
* no power-down drain is running or starting, so it is low from r+1 to d (see `Power handshake`_),
* no beat is held in the fill buffer at the end of x, and no beat has its slot k in cycle x-1, x or x+1,
  so it is low from the cycle after a beat's acceptance to its slot k+2,
* at least eight queue entries are free at the end of x, after the lookup accepted in x has taken its own.

For example, a beat accepted in cycle 15 with nothing else in flight enters in 17, and ``fe_req_ready``
is low in cycles 16 to 19 and high again in 20. A lookup accepted in 20 reads the tags in 21, after the
beat's write in 20. Credits are not part of the rule. A credit stall stops the queue, and the lookups
stop when its entries run out.

``fl_ready`` is high in cycle x+1 when the core is not in reset and fewer than two beats are held at
the end of x. A beat is held from its acceptance to the end of its slot k+2. Beats are accepted during
domain commands and power-downs and wait in the buffer. ``dc_ready`` is low from the cycle after a
command's handshake through its ``dc_done`` cycle and while a WAY_DISABLE flush runs, and otherwise
high when the core is not in reset.

Domain commands
===============

Only one command runs at a time. A command accepted in cycle c finishes with a one-cycle pulse on
``dc_done`` in some cycle e > c, and no command is accepted in cycles c+1 to e.

A domain switch (``dc_op`` 0) removes every line of domain ``dc_dom``. The block waits for the lookups and
beats ahead of the command, reads both tag words of each of the 64 sets in 64 cycles, clears the valid
bits whose domain matches and sets OCC of the domain to 0, so e is at least c+65. A beat of that domain
accepted in any cycle from c to e is delivered but never installed. Beats of other domains accepted
meanwhile, and every lookup accepted after c, are executed after the walk.

A flush-all (``dc_op`` 1) waits for the lookups and beats ahead of it in the same way, then clears every
valid bit and every OCC in one cycle. It has no window of its own for beats.

A write that changes WAY_DISABLE, whose later transfer is at aclk edge E (see `Register timing`_), starts a
flush-all of its own. It starts in E+2, or in the ``dc_done`` cycle of a command that runs then, and runs
as a flush-all accepted in that cycle, without ``dc_done``. A command whose handshake falls in that cycle
goes first.

Neither command touches the pseudo-LRU state or the counters.

Rename link
===========

The queue keeps a credit count that starts at RENAME_CREDITS (48) after a core reset. It puts a micro-op
on ``rn_uop`` only when it holds a credit, spends one for each micro-op, and gains ``rn_credit`` credits
in each cycle. So at every cycle the micro-ops sent since reset, less the credits returned, never exceed
48. A credit returned on ``rn_credit`` in cycle t+1 pays for a micro-op on ``rn_uop`` in cycle t+4 at the
latest, when the queue holds one to send. Rename takes every valid lane in the cycle it is shown and
returns one credit for every micro-op it took, flushed or not. ``fe_flush`` does not change the credit
count.

Replacement
===========

Each domain d has an allowed-way mask ALLOW[d] and a quota QUOTA[d] in lines, and WAY_DISABLE removes
ways for every domain. The usable mask of a beat of domain d is ALLOW[d] & ~WAY_DISABLE, further
restricted to ways 0-3 (& 0x0F) while the upper group is not on. OCC[d] counts the valid lines owned by
d. The domain is below quota while OCC[d] < min(QUOTA[d], 512).

The victim of a beat is chosen as follows:

* Below quota, the victim is the lowest-numbered usable way that is not valid. If every usable way is
  valid, the victim comes from the pseudo-LRU walk restricted to the usable ways.
* At quota, the victim comes from the pseudo-LRU walk restricted to usable ways that are valid and owned
  by d. With no such way, the beat is dropped.

Filling a way that was not valid adds one to OCC[d]. Evicting a line of another domain moves one line of
occupancy from that domain to d. Replacing a line of d changes nothing.

Pseudo-LRU encoding
-------------------

Each set has seven bits, all 0 after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - bit
     - chooses between
     - value 0 points to
   * - b0
     - ways 0-3 and ways 4-7
     - ways 0-3
   * - b1
     - ways 0-1 and ways 2-3
     - ways 0-1
   * - b2
     - ways 4-5 and ways 6-7
     - ways 4-5
   * - b3, b4, b5, b6
     - way 0 or 1, 2 or 3, 4 or 5, 6 or 7
     - the lower way of the pair

Touching way w (a hit or an install, w in binary w[2:0]) sets every bit on its path to point away from
w: b0 = ~w[2], then b1 (w below 4) or b2 (w of 4 or more) = ~w[1], then the leaf bit b(3 + w[2:1]) =
~w[0]. The other bits keep their values. The restricted walk starts at b0 and follows each bit, unless
the side it points to holds no candidate, in which case it takes the other side.

In the example below the bits are written b0 to b6 from left to right. Eight beats of one domain fill an
empty set below quota and a hit follows. The last three rows are alternatives for the next beat, each
starting from the bits 1101000.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - event
     - way
     - bits after it
   * - reset
     - 
     - 0000000
   * - beat into the empty set (first way not valid)
     - 0
     - 1101000
   * - seven more beats (ways 1 to 7 in turn)
     - 1 to 7
     - 0000000
   * - hit on way 0
     - 0
     - 1101000
   * - beat, all eight usable and valid, walk b0=1, b2=0, b5=0
     - 4
     - 0111010
   * - the same beat with ways 4-7 off and cleared, b0 points to no candidate, then b1=1, b4=0
     - 2
     - 1001100
   * - the same beat if the domain were at quota and owned only ways 1 and 6, b0=1, b2=0 points to no
       candidate, b6=0
     - 6
     - 0101001

Ordering
========

Outcomes, meaning hits and misses, victims, occupancy and counters, are those of executing every
accepted lookup, beat and command one at a time in acceptance order, except for the kills below. Within
one cycle the lookup comes first, then a command, then a beat. Hits and beat deliveries reach rename in
the same order, with the micro-ops of each in slot order.

Kills
-----

* A miss of a lookup accepted in cycle a kills every lookup accepted in cycles a+1 to a+4. Cycle a+4 is
  the cycle in which the miss response is on ``fe_rsp_*``. A lookup turned into a miss by isolation kills
  the same way.
* A killed lookup gets no response, delivers nothing, touches no LRU state, counts nothing and kills
  nothing.
* Beats are never killed by a miss.
* ``fe_flush`` high in cycle t kills every lookup and every beat delivery accepted in cycles up to t. A
  lookup accepted in t-4 or earlier keeps its response, which is on the port in t or before, and
  lookups accepted in t-3 to t get none. Killed beats are still installed by the rules above.
* After ``fe_flush`` in cycle t, the micro-ops on ``rn_uop`` in t+1 stand and rename takes them. The
  queue is empty at the end of t+1, and ``rn_uop_valid`` is 0 from t+2 until the first micro-op of a
  delivery accepted after t. The fetch unit must choose its restart point after the last micro-op that
  rename took, those of t+1 included.

For example, on a cold cache a lookup of X accepted in cycle 0 misses and responds in cycle 4. The same
lookup sent again and accepted in cycle 4 is killed and gets no response. The window ends there, and the
fetch unit sends nothing more until the decoder's beats for X have been accepted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - lookup and beat on one set or line
     - acceptance order. A lookup accepted before the beat, or in the same cycle, sees the set without the
       new line. A lookup accepted after it sees the new line.
   * - two beats of one line
     - the first is installed, the second is a duplicate while the first is still valid
   * - miss and younger lookups
     - the kill window above
   * - miss and beats
     - beats are executed and delivered, never killed
   * - ``fe_flush`` and a response in the same cycle t
     - the response stands and counts
   * - ``fe_flush`` and beats
     - the deliveries of beats accepted up to t are killed, their installs stand
   * - beat and domain switch
     - a beat accepted before cycle c is executed first, by the rules above, and the walk then clears its
       line if it was installed. A beat of the domain accepted from c to e is not installed.
   * - beat and flush-all
     - a beat accepted before c is executed first and then cleared. A beat accepted from c on is executed
       after the flush.
   * - domain switch and flush-all
     - one command at a time, in acceptance order
   * - ``fe_flush`` and a command
     - the command is not affected
   * - power-down and traffic
     - see `Power handshake`_
   * - write to WAY_DISABLE, ALLOW or QUOTA, and traffic
     - lookups and beats accepted after the write's B transfer use the new values, and for a change of
       WAY_DISABLE they come after its flush. A lookup or beat in flight during the write, or accepted
       before its B transfer, may use either value, so the testbench makes these writes only while no
       lookup is in flight and STATUS bit 3 is low, and sends no lookup or beat until the B transfer.
   * - AXI read and write of one register
     - see `Register timing`_
   * - counter read and increment
     - see `Register timing`_

Power handshake
===============

The upper group is on, draining, off or restoring. Cycle counts are in core cycles.

#. The SoC raises ``pm_sw_off_req`` in cycle r and holds it high. The lookups, beats and command accepted
   in cycles up to r are executed with the upper group on.
#. When they have finished, the block clears the valid bits of ways 4-7 and the occupancy of every
   domain in those ways in one cycle d, stops the upper clock, holds the domain's reset and raises
   ``pm_sw_off_ack`` in d+1. Cycle d is at least r+1. It comes later while a command runs or beats wait,
   and with no command running and the fill buffer empty in cycle r it is at most r+16.
#. Every lookup, beat and command accepted from r+1 on is executed after the clear and sees ways 4-7 off.
   They never hit, and fills use ways 0-3 only. The pseudo-LRU state keeps its bits.
#. The SoC raises ``pm_iso_en``, waits at least two cycles and opens the switches.
#. To restore, the SoC closes the switches, waits for the rail and drops ``pm_sw_off_req`` in cycle u.
   The block runs the upper clock in cycles u+1 to u+4 with the domain's reset held, so its flops see
   four reset edges, and drops ``pm_sw_off_ack`` in cycle u+5.
#. The SoC drops ``pm_iso_en`` in cycle v, at least u+5. Lookups and beats accepted from v+2 on see ways
   4-7 on again. For a beat accepted before v+2 and executed after v+1 the choice is free, and the
   testbench sends no beat from u until v+2. No line of ways 4-7 is valid at that point, so lookups are
   not affected.

``pm_iso_en`` is registered once at its pin (``iso_q``), and the clamps close in the cycle after it is
high. The clamp enable is ``iso_q & ~test_mode``.

Isolation raised out of this order, with the upper group on, is a SoC error, and the block stays safe.
If ``pm_iso_en`` rises in cycle i and stays high, lookups accepted in cycles i-2 and later do not hit
ways 4-7. A lookup accepted in i-3 or earlier keeps its hit, because its line was registered before the
clamps closed. In every cycle in which ``iso_q`` is high, the valid bits of ways 4-7 and the occupancy in
them are cleared and fills use ways 0-3. Whether a beat in flight when isolation rose installs in ways
4-7 first is free, and either way no such line is valid afterwards and OCC counts only lines in ways
0-3. A beat whose victim was chosen in ways 4-7 before isolation rose still counts in FILLS. No micro-op read from an isolated way is ever delivered.

A request dropped before ``pm_sw_off_ack`` rose is a SoC error too. The block finishes the power-down,
raises the acknowledge and then restores at once. A request raised again during a restore is served
after the restore has finished.

Resets
======

Both resets are sampled only at aclk edges, so the core and the register port enter and leave reset on
the same edge. ``rst_n`` is registered at its pin by a flop that loads only at aclk edges, and this copy
resets the core logic. Let ``rst_n`` be low in cycles s to e, at least two cycles, so that at least one
aclk edge samples it low. Let A be the first aclk edge that samples it low (s+1 or s+2) and B the first
aclk edge after A that samples it high (e+2 or e+3). The core is in reset in cycles A to B-1, and its
state is cleared at edges A+1 to B.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - what it does
   * - ``rst_n`` alone
     - Drops every lookup, beat, delivery and command in flight, with no response and no ``dc_done``.
       Clears every valid bit, the pseudo-LRU state, the queue, the fill buffer, OCC, HITS, FILLS and
       DROPS, and sets ALLOW to 0xFF, QUOTA to 512, WAY_DISABLE to 0x00 and the credit count to 48. A
       write acknowledged before the reset is cleared with the rest of the configuration. Drops open AXI
       transfers, which get no response. The outputs up to cycle A still carry what was computed before
       the reset, and rename takes those micro-ops. Rename is reset with the block and returns no credit
       for them. From A+1, ``fe_rsp_valid``, ``rn_uop_valid`` and ``dc_done`` are 0 until new work
       produces them. ``iso_q`` has no reset, and the power controller is loaded as described below.
   * - ``s_axi_aresetn`` alone
     - Drops open AXI transfers, which get no response, and keeps the AXI ready outputs low. The cache,
       configuration, counters and all core traffic carry on. A write whose later transfer was at an aclk edge
       before the one that samples the reset low has landed and keeps its value.

No port accepts a transfer while the logic behind it is in reset:

* ``fe_req_ready``, ``fl_ready`` and ``dc_ready`` also take the ``rst_n`` pin. They are low from cycle
  s+1 to cycle B and may be high again from B+1.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low in every aclk cycle that begins at an
  aclk edge at which either reset pin was sampled low. They may be high again from the first aclk edge
  at which both are sampled high, so the first AXI transfer after ``rst_n`` can be made at B+2.
* A transfer made at edge A or earlier that has not finished is dropped with the rest of the work in
  flight. An AW, W or AR transfer at the aclk edge that first samples either reset pin low gets no
  response and has no effect.

While the core is in reset the power controller is loaded at every edge from ``iso_q`` and
``pm_sw_off_req``. If either is high it is off, with ``pm_sw_off_ack`` high, the upper clock stopped and
the domain's reset held. Otherwise it is on with the acknowledge low. The reset clears the valid bits of
ways 4-7 anyway, so a power-down requested before or during the reset is complete at once, and a domain
that is off stays off and isolated. In cycles A+1 to B the acknowledge is ``iso_q`` | ``pm_sw_off_req``
of the cycle before. From B on the controller runs normally. If it is off and ``pm_sw_off_req`` is low
in B, the restore of step 5 above runs with u = B, and the acknowledge falls in cycle B+5.

Clocks and the aclk phase
=========================

``aclk`` is ``clk`` divided by two inside the block. It has a rising edge at every ``clk`` rising edge
that ends a cycle in which ``aclk_en`` was high. The SoC drives ``aclk_en`` high in every second cycle,
in the phase of its own copy of ``aclk``, so that both sides see the same edges. It must do so while
``rst_n`` is low as well, because the core reset is sampled only at aclk edges. The ``s_axi_`` inputs are sampled at those edges and the ``s_axi_`` outputs change only
there.

Registers
=========

The registers are reached through AXI4-Lite with a 12-bit byte address and 32-bit data, word aligned.
Reset values are those after ``rst_n``. ``s_axi_aresetn`` does not change any register.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 14 50

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x554F4301
     - block identifier
   * - 0x004
     - STATUS
     - RO
     - 
     - bit 0 upper group off (``pm_sw_off_ack``), bit 1 isolation (``iso_q``), bit 2 command busy, set
       in cycles c+1 to e-1 of a command accepted in c, bit 3 fill buffer holds a beat
   * - 0x008
     - WAY_DISABLE
     - RW
     - 0x00
     - bits 7:0, one per way. A write that changes the value flushes all lines.
   * - 0x00C
     - DROPS
     - RO
     - 0
     - fills dropped for an empty usable mask or at quota with no own line, 32 bits, wrapping
   * - 0x100 + 4d
     - ALLOW[d]
     - RW
     - 0xFF
     - allowed-way mask of domain d, bits 7:0
   * - 0x140 + 4d
     - QUOTA[d]
     - RW
     - 512
     - line quota of domain d, bits 9:0. Values above 512 read back as written and act as 512.
   * - 0x180 + 4d
     - OCC[d]
     - RO
     - 0
     - lines held by domain d, bits 9:0
   * - 0x200 + 4d
     - HITS[d]
     - RO
     - 0
     - hit responses of domain d, 32 bits, wrapping
   * - 0x240 + 4d
     - FILLS[d]
     - RO
     - 0
     - lines installed for domain d, 32 bits, wrapping

Here d is 0 to 15. Address bits 1:0 are ignored. Unused bits read as 0 and ignore writes. A read of an unmapped address returns SLVERR
with data 0. A write to an unmapped address or to a read-only register returns SLVERR and changes
nothing. Bytes whose ``wstrb`` bit is low keep their value, and a write whose strobes leave WAY_DISABLE
unchanged does not flush.

Register timing
---------------

The block takes one write and one read at a time. Address and data of a write may come at different aclk
edges. Let E be an aclk edge, which is also the rising edge that starts core cycle E.

* A write takes effect at core edge E+1, where E is the edge of the later of its AW and W transfers. Its
  B response is valid from the next aclk edge, E+2.
* A read whose AR transfer is at E returns the state of cycle E, and its R response is valid from E+2.
* So a read and a write of one register at the same edge E return the value before the write, and a
  read at E+2 returns the new value.
* A read at E returns HITS, FILLS and DROPS with every event whose increment falls in cycle E-2 or
  earlier. The increments are registered once in the register unit, to give the 32-bit adders a whole
  cycle. The event of a hit is its response cycle a+4, and that of an install or a drop is the beat's
  slot k+2. For example, a hit whose response is in cycle E-1 is not yet counted in a read at E, and is
  counted in a read at E+2.
* OCC, FILLS and DROPS change when a beat is executed, which the ports do not show. They are exact in a
  read made after a STATUS read that showed bit 3 low, when no beat was accepted in between.
* A read counts an install or eviction in OCC from the beat's slot k+4 on, and the clear of a domain
  switch or flush-all from its ``dc_done`` cycle.
* A write that changes WAY_DISABLE sets bit 2 of STATUS until its flush is done.
