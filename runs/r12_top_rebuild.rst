Top rebuilt on the signed-off partition
========================================

The top was rebuilt from synthesis on the partition of record r11, whose
views now carry their extracted wires (commit 56b8069), and judged by
``signoff run signoff/pae_top.toml`` and the project's checks. All stages
ran at the default 7 threads. A first rebuild, on the partition's views of
record r10, was stopped at its ECO stage and is not recorded.

.. image:: img/r12_pae_top_routed.png
   :width: 100%

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Trunk (6_cts)
     - Partitions matched to their pins plus 2.131 ns inside (1.70 ns by
       the old views); setup +0.039 ns, hold +0.048 ns on placement
       estimates
   * - Global route
     - 0 overflow. The incremental route after hold repair stopped with
       GRT-0232 at the top, even with congestion allowed, so the top is
       not repaired at global route
   * - Detailed route
     - 22,381 violations after the first pass, 0 router markers at the
       end, 3 antenna nets after two rounds
   * - ECO (9_eco)
     - Before repair: setup -1.529 ns, hold -0.038 ns, 39 slew,
       capacitance or fanout violators. The repair added or resized 545
       cells and touched 1,109 nets. The reroute left three clock trunk
       nets in pieces (``clk_split_east``, ``clk_split_west`` and the delay
       chain into ``clk_delay_0``), and a reroute after antenna diodes
       stayed over 15 minutes at 50% of one pass. The stage therefore keeps
       the routed database as 9_eco (``eco: 3 nets are left in pieces after
       routing, so 9_eco is 8_route``)

Sign-off
--------

.. code-block:: text

   OPEN  antenna     3 nets: coef_data[21] on Metal3 at place13517/A (ratio 912.39, at most 200.00),
                     net12871 on Metal3 at place12870/A (755.12), u_ahb_regs/net11123
   OPEN  electrical  slew u_dump_gather/place11773/A 3.553 ns (at most 2.507); capacitance
                     place12914/X 692.9 fF (at most 600), 21 pins; fanout clkbuf_0_g_cell[1].cell_clk/X 16
   OPEN  slack       setup -1.5291 ns, u_dump_gather/select_q[0] to lane_cell[44]; 133 of 9361 endpoints
                     hold -0.040839 ns at fast, smp0_data[4] to u_part0/smp_data[4]; 25 endpoints
   OPEN  clocks      slew 225.33 ps (at most 150) at typical, u_result_tx/write_ptr_q[0]/CLK; 4 pins
   FAIL  gatesim     registers run with faults, seed1: MBIST_FAILS reads 00000801 at both netlists

The gate-level failure was the testbench memory model counting an MBIST
run at the first clock edge of a random start, before the reset reached
the BIST collar; with the model fixed (commit a9164f1) gatesim passes 24
of 24. A run with ``--record`` then wrote the top's figures to
``runs/signoff.csv``, and the run after it gave:

.. code-block:: text

   SIGNOFF OPEN pae_top (not signed off): 27 passed; open: antenna, slack, clocks, electrical

Passing: lock, design, size, placement, grid, structure, crossings,
bench, coverage, parasitics, equiv, corners, macros, constrained,
exceptions, sdc, routing, power (336.7 mW), ir (5.588 mV, 0.466%), rtl,
lvs, drc (the kit's extra rules left out), mutants (93.3%), levels,
gatesim and goals. The rows that had been open for
structure, crossings, routing, DRC, LVS and levels are removed.

The setup miss is a ``sg13g2_nand3_1`` in ``u_dump_gather`` that drives
264 fF with a 3.5 ns edge. The trunk stage repairs setup and hold on
placement estimates only, and the ECO, which would repair it, could not
reroute the top without breaking the trunk. The next run needs
``repair_design`` in the trunk stage and an ECO that reroutes only the
nets it touched.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Record r09
   * - ``make check-flat``
     - clk insertion 3.822 ns at slow; skew across the hierarchy 0.569 ns
       at slow and 0.318 ns at fast (both met); setup -1.529 ns and hold
       -0.093 ns (``u_part0/u_smp_in``) flat; the views miss flat timing by
       more than 50 ps on 572 of 1,000 input arcs at slow, worst 658 ps at
       ``u_part3/win_en`` whose pin sees a 2.37 ns edge, and by 105.5 ps
       on the clock tree path at ``u_part0/clk`` (fall). FAIL
     - insertion 4.520 ns, skew 1.265 ns
   * - ``make check-ir``
     - VDD 9.24 mV (0.770%), VSS 6.93 mV (0.578%) at 1.25 times the peak
       span's power, both levels added. PASS
     - 0.498%, 0.367% on the average power
   * - ``make check-em``
     - worst 1.308 of the allowance on the top's VDD Metal1 rail at
       (3561.56, 105.84) um and 1.146 on a VSS TopMetal1 strap at
       (3273.48, 1215.06) um carrying 28.87 mA; the partition's worst is
       0.586. FAIL
     - 0.958 on the average power
   * - ``make check-trunk``
     - 7,462 um of trunk at twice the minimum width and spacing, 36.75 um
       in 30 Metal2 and Metal4 segments at minimum, 26 of them pin access.
       FAIL
     - 54.9 um in 43 segments
   * - ``make check-scan``
     - every chain shifts. PASS
     - PASS
   * - ``make check-xstate``, ``check-floorplan``, ``check-floorplan-top``
     - PASS
     - PASS

The electromigration miss comes from the peak span: the top now carries
four partitions of 81.74 mW each (336.7 mW in all, against 168.6 mW on
the average power of record r09). The grid of both levels must be widened
before the next routing: wider TopMetal1 straps where they meet the
supply bars, and Metal1 rails relieved by denser straps in the strip.
This run did not change the grid.
