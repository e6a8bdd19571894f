Second whole sign-off run
=========================

The second whole run was made on commit ``cfd4c29`` (RTL of ``b4529e5``, the frozen netlist of 68,567
cells), with ``-j 8 --record``, after the fixes that the first run called for: the bench judges AXI
responses only once its checks start, the structure allowances for the register map, the clamps set
dont-touch after port buffering, and M8 and M9 meshes of 2 um straps at a 6 um pitch. It wrote
``runs/signoff.csv``.

The run ended in SIGNOFF FAIL with 28 checks passed: every check of the function, logic, layout and decks
groups, and slack in every mode and corner. Two failed. ``electrical`` found one pin over its slew limit
(below), and ``record`` failed only on the pending row for the record itself, which the run made stale::

    FAIL  electrical   16 of 19 items passed, 1393 s
    PASS  slack        54 of 54 items passed, 1401 s
    PASS  ir           3 of 3 items passed, 2789 s
    PASS  drc          3 of 3 items passed, 3421 s
    PASS  mutants      2 of 2 items passed, 3498 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row larkana_uoc:record: remove the row
    SIGNOFF FAIL larkana_uoc (not signed off): 28 passed; failed: electrical, record

The worst setup slack is +30.9 ps at SS and the worst hold slack +9.3 ps at FF; ``scan_shift`` has 5.51 ns
of setup slack. Clock latency is 343 ps with 43.7 ps of skew and 35.9 ps between port registers.
Coverage is 100% of lines and branches, and the mutants 29 of 30 and 20 of 20. Power at the workload's
peak is 107.9 mW, of which the macros take 73.1 mW. The DRC deck ran on 141 of the die's 704 windows and
found nothing outside the 12 rules that stock blocks also break (151,881 markers, not judged).


The static drop fell from 2.72% to 1.28% on VDD and from 2.68% to 1.37% on VSS with the denser meshes::

    VDD     Total power : 6.96e-02 W   Percentage drop : 1.28 %
    VDD_SW  Total power : 3.83e-02 W   Percentage drop : 0.86 %
    VSS     Total power : 1.08e-01 W   Percentage drop : 1.37 %

.. list-table::
   :header-rows: 1

   * - figure
     - first run (``f768756``)
     - second run (``cfd4c29``)
   * - static drop, VDD / VDD_SW / VSS
     - 2.72% / 1.21% / 2.68%
     - 1.28% / 0.86% / 1.37%
   * - port buffers
     - ``scan_out[16]``, ``scan_out[17]`` missing
     - all ports buffered
   * - gate-level runs
     - 0 of 24
     - 24 of 24
   * - structure
     - 4 of 6
     - 7 of 7
   * - worst setup / hold slack
     - +44.2 ps / +9.2 ps
     - +30.9 ps / +9.3 ps
   * - power
     - 109.6 mW
     - 107.9 mW

Open after this run
-------------------

``electrical`` found one pin over its slew limit in every mode at SS::

    fail slew/func/SS: 1 pins over; worst u_aclk_gate.u_icg/SE 0.3318 ns (at most 0.32)

The flow's constraints now hold ``test_mode`` at 0, so repair treats the net as a constant and no longer
buffers it, and the net runs from the south edge to the AXI clock gate in the north-west. The fix is a
buffer on that net that repair is made to keep, for instance by letting placement repair see
``test_mode`` free and holding it at 0 only from the clock tree on. It is listed in ``signoff/pending``.
