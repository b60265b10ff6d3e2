First full sign-off of both levels
==================================

``signoff run`` ran in full on the partition of record r07 and on the top
of record r08, each with ``-j 7`` into ``build/signoff/NAME``. The
partition's GDS, LEF and Liberty came from ``make final-part
abstract-part``. Every miss stands in ``signoff/pending`` with its figure.

Partition
---------

.. code-block:: text

   SIGNOFF FAIL pae_part (not signed off): 6 passed; failed: gatesim, equiv,
   rtl, structure, crossings, placement, macros, grid, power, ir, corners,
   parasitics, clocks, sdc, constrained, exceptions; open: routing, antenna,
   drc, lvs, slack, electrical, record

Every check in the failed list failed only on its pending row: its items
all passed, and the rows were removed. So gate-level simulation of the
final netlist, equivalence with the synthesized one and with the RTL,
structure, crossings, placement, macros, the grid, power, IR drop,
corners, parasitics, clocks and every constraint check pass on this
database. What stays open is the routing and what follows from it:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - routing
     - 23,084 router markers (9,694 minimum area), 8,047 shorts
   * - drc
     - M2.d 29,685, M3.d 4,659, M4.d 1,913, M2.b 2,161 and six smaller rules
   * - lvs
     - 93 shorts
   * - antenna
     - 34 nets, worst ratio 581.57 against 200
   * - slack
     - setup -6.937 ns (slow), -0.180 ns (typical); hold -0.073 ns (fast)
   * - electrical
     - BIST data pin slew 1.47 ns against 0.595 ns; 133 ports without a buffer
   * - ir
     - 1.40 mV (0.116%) on VSS, 1.18 mV on VDD, against 0.4%
   * - power
     - 35.99 mW, 9.89 mW of it in the clock and 9.03 mW in the SRAMs
   * - clocks
     - mean arrival 2.470 ns at slow, skew 0.662 ns, clock slew 132 ps

The minimum-area markers come from ``droute.tcl`` itself, which extracted
parasitics before it wrote the database and so dropped the router's
patches. The script now writes first. The setup miss is on
``u_phase_gen/st_lo[12]``, whose net runs through the shorted rows with
393 fF, and will not be judged until the routing is clean. The SRAMs'
BIST data pins are driven by the collar's flops from across the odd bank.
Port buffers were never inserted in the partition's flow.
