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

Top
---

The top was judged with the kit's extra DRC rules left out
(``[decks] extra_rules = false``), because a first run with them had not
finished them after 10 minutes on one core each. A first top run on the
database whose netlist named trunk buffers like their nets stopped in
every netlist check (Yosys: "Cannot add cell ... a signal with the same
name"), and was discarded.

.. code-block:: text

   SIGNOFF FAIL pae_top (not signed off): 6 passed; failed: gatesim, size,
   equiv, rtl, placement, macros, grid, power, ir, corners, parasitics, sdc,
   constrained, exceptions; open: structure, crossings, routing, antenna,
   drc, lvs, slack, clocks, electrical, levels, record
   power 168.60 mW, IR drop 3.60 mV (0.300%, limit 1.2%), clock arrival
   3.307 ns, skew 0.589 ns at the top's own registers

As at the partition, every check in the failed list failed only on its
pending row, so size, placement, the grid, parasitics, corners,
equivalence, macros, every constraint check, gate-level simulation, power
and IR drop pass. Open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - routing
     - 217 router markers, 89 shorts in the trace
   * - lvs
     - 48 shorts; the partition has no clean sign-off run
   * - drc
     - M2.b 8,677, M4.b 2,037, M3.b 816, M5.b 349, M2.a 76, M5.e 32,
       V4.a 4, most of them inside the partitions
   * - antenna
     - 22 nets, worst ratio 259.75 against 200
   * - slack
     - setup -1.547 ns at slow on ``smp1_data[15]`` into ``u_part1``;
       hold -0.021 ns at slow, -0.012 ns at fast
   * - electrical
     - hold buffers on the partitions' dump outputs reach 4.69 ns of slew
   * - clocks
     - clock slew 186 ps at typical at 4 pins in ``g_unwrap[1]``
   * - structure
     - 9 unread AHB inputs not yet listed with a reason
   * - crossings
     - 1,109 clk to hclk crossings not yet listed with their scheme

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-scan``
     - pass: 4 chains of 714 in the partition, 20 at the top (16 of 714
       through the partitions, 958, 958, 957 and 1,551 on hclk); the
       damaged netlist fails as it must
   * - ``make check-flat``
     - clk insertion 4.520 ns at slow (limit 5.1), skew across the
       hierarchy 1.265 ns at slow and 0.678 ns at fast (limit 0.8); the
       damaged SPEF fails as it must
   * - ``make check-trunk``
     - 7,847.6 um of 20 nets at twice the minimum width and spacing, 54.9
       um in 43 Metal2 segments at minimum, 35 of them pin access
   * - ``make check-em``
     - pass: worst 0.958 of the allowance (pae_top VDD Metal1 rail), 0.781 at pae_part (VSS Metal1); every strap and via within; the damaged input fails as it must
   * - ``make check-ir``
     - pass: VDD 5.98 mV (0.498%), VSS 4.40 mV (0.367%): pae_part 1.18 and 1.40 mV plus pae_top 3.60 and 2.12 mV at 1x, times 1.25; the damaged input fails as it must
   * - ``make check-floorplan``, ``check-floorplan-top``
     - starting utilization 0.524 (target 0.52) and 0.507 (0.50)
   * - ``make check-xstate``
     - pass

The flat skew comes from the partition's timing view. It gives 1.503 to
1.905 ns from the clock pin to the registers, and the trunk matched the
top's registers to that, but flat timing with the partition's own netlist
and SPEF finds 2.03 to 2.74 ns inside, as the partition's own sign-off
does (mean 2.470 ns). The top's registers therefore sit 0.5 ns early. The
next trunk run should take its target from the partition's sign-off clock
arrival, or from flat timing, rather than from the view.
