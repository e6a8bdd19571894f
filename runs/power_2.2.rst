Release 2.2: power recovery
===========================

Release 2.2 is release 2.1 with its logic power cut by clock gates designed into the RTL, rebuilt from
RTL through the whole flow at the 1.2 GHz grade. This record starts with where 2.1's power goes, so that
every later figure has its before.

Power of 2.1 on the workload
----------------------------

The figures below come from sign-off's own power run of the 2.1 release run (commit ``c7548b4``): the
locked workload at 833 ps on 2.1's final netlist with its extracted parasitics at TT. ``make power-units``
(``flow/report_power_units.py``) sorts sign-off's per-instance table by group and by unit, and it agrees
with sign-off's group figures to within 0.005 mW. The macros carry the configuration's 1.3 mW each on top
of their Liberty power.

.. list-table:: 2.1 by group
   :header-rows: 1

   * - group
     - cells
     - mW
   * - clock network (tree buffers and the two clock gates)
     - 659
     - 12.04
   * - registers
     - 17,719
     - 26.85
   * - combinational
     - 78,311
     - 3.83
   * - macros
     - 18
     - 83.90
   * - total
     -
     - 126.61
   * - logic (total less macros)
     -
     - 42.72

.. list-table:: 2.1 by unit (mW)
   :header-rows: 1

   * - unit
     - total
     - clock
     - registers
     - comb.
     - flops
     - free-running
   * - ``u_queue``
     - 24.69
     - 6.55
     - 17.22
     - 0.93
     - 11,360
     - 100%
   * - ``u_lookup``
     - 4.06
     - 1.04
     - 2.75
     - 0.27
     - 1,728
     - 100%
   * - ``u_regs``
     - 3.05
     - 0.88
     - 2.16
     - 0.01
     - 1,470
     - 95% (74 behind the AXI phase gate)
   * - ``u_fill``
     - 2.44
     - 0.64
     - 1.77
     - 0.03
     - 1,187
     - 100%
   * - ``u_wg_lo`` (less its macros' 41.99)
     - 2.11
     - 0.67
     - 1.19
     - 0.25
     - 786
     - 100%
   * - ``u_wg_hi`` (less its macros' 41.91)
     - 2.18
     - 0.85
     - 1.18
     - 0.15
     - 793
     - 0% (786 behind the upper group's gate)
   * - ``u_alloc``
     - 0.77
     - 0.22
     - 0.53
     - 0.02
     - 346
     - 100%
   * - clock tree above the leaves
     - 1.20
     - 1.20
     -
     -
     -
     -
   * - top (port and repair buffers)
     - 2.17
     -
     - 0.01
     - 2.16
     - 24
     -

``u_inval``, ``u_power`` and ``u_clamp`` take 0.04 mW together. The register figure is close to 1.5 uW a
flop in every unit, whether its data moves or not (``u_queue`` 1.52, ``u_lookup`` 1.59, ``u_alloc`` 1.53,
the staging of ``u_wg_lo`` 1.51), so it is almost all the clock pin's internal energy, about 1.25 fJ a
cycle. Cells that synthesis left at the top are given to a unit by their connections (1.28 mW), and the
report's own test of that rule put 83% of the cells that keep a unit's name back in their unit, so the
combinational column of a unit is the least certain figure here.

The plan's estimate against the measurement
-------------------------------------------

The plan put the queue's clocks at about 12 mW and the net gain of gating them at about 10 mW. The
measurement gives more: the 10,240 entry flops take 15.5 mW of register power (1.52 uW each) and about
5.9 mW of ``u_queue``'s 6.55 mW of leaf buffers, so the entries' clocks cost about 21 mW, some 9 mW above
the estimate. Behind gates the entries take the clock only when written, at most 8 of 160 a cycle on the
workload, which leaves the 160 gates' own clock pins, the tree up to them and the D-pin energy of the
unwritten rows (the plan's 1 to 3 mW). The staging flops of the two way groups, 1,536 in all, take
2.37 mW of register power, close to the plan's 2 mW. The difference changes the plan's margin, not its
design: the gates stay as planned, and the target of 32.0 mW is expected with several mW to spare
rather than 2. Hold repair is the cost to watch, since 2.1 already carries 18,608 repair buffers
(2.03 mW), most of them hold buffers.
