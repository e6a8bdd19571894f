Trial synthesis
===============

The trial synthesis set QUEUE_DEPTH, the one parameter that moves the size. We synthesized the whole
block at 952 ps with RVT and LVT cells, registers kept and the hierarchy of ``uoc_way_group`` and
``uoc_clamp`` kept, once at the default depth of 128 and once at 160, the top of the range. The two
runs reported::

    depth 128:  cells 59688   registers 15623   area 36320.120
    depth 160:  cells 66766   registers 17679   area 37418.373

Area includes the 18 macros (28,010 um2).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - QUEUE_DEPTH
     - 128
     - 160
     - planned
   * - cells
     - 59,688
     - 66,766
     - 82,000
   * - registers
     - 15,623
     - 17,679
     - 
   * - cell and macro area
     - 36,320 um2
     - 37,418 um2
     - 

The 32 extra entries cost 7,078 cells, about 220 an entry, close to the 235 we had estimated. Less the
queue synthesized alone, the rest of the block comes to about 25,000 cells against the 24,000 we had
estimated. The plan's estimate of 61,500 cells at depth 160 was therefore about 5,000 low, but even at
the top of its range the block falls about 15,000 cells short of the planned 82,000.

We set QUEUE_DEPTH to 160, the value nearest to the planned size, and corrected the planned size to
about 67,000 cells rather than add logic to reach it. The netlist stays well below the 110,000 cells
that sign-off handles in one level, and the sign-off ceiling of 164,000 still bounds it. At 62%
utilization the outline shrinks with the cell count, from the planned die of 319.14 x 212.76 um to
311.85 x 207.90 um in the first placement at depth 128. The outline at depth 160 is fixed at RTL
freeze.

Units
-----

Each unit was also synthesized alone with the same settings, which shows where the cells are. The
counts are at depth 128 and do not add up exactly to the whole block's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - cells
     - plan estimate
   * - op queue (``uoc_op_queue``)
     - 34,731 (41,692 at 160)
     - 30,000
   * - lookup (``uoc_lookup``)
     - 7,389
     - 3,000
   * - register unit (``uoc_axi_regs``)
     - 6,607
     - 4,500
   * - fill buffer (``uoc_fill_buffer``)
     - 4,202
     - 3,500
   * - way group (``uoc_way_group``), each of two
     - 3,262
     - 4,000
   * - allocator (``uoc_allocator``)
     - 2,421
     - 2,500
   * - invalidate (``uoc_invalidate``)
     - 82
     - 600
   * - power controller (``uoc_power_ctrl``)
     - 32
     - 200

The lookup and the register unit grew most against the estimates. The lookup holds the valid and LRU
rows as flops (512 and 448 bits), and the register unit holds 33 counters of 32 bits with their
incrementers.

Not checked
-----------

Timing at synthesis is by ideal clocks and fan-out wires and was not judged. The depth-128 netlist was
placed and met timing (see "First placement"). The depth-160 netlist has not yet been placed. The RTL
has changed since the trial, and the netlist of the current RTL at depth 160 has 67,354 cells.
