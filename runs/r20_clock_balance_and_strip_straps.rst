Clock balance on extracted wires, strip straps and a clean rebuild
==================================================================

Runs were made at 7 threads, all with the partition of record r17.
``top_f`` took the routed top of record r19 (``top_e``, its
``8_route.odb``) through the ECO of commit f82bcf2, which balances the
top's clock sinks against the partitions. ``top_g`` rebuilt the top from
its floorplan with the strip straps of commit 1e18f48. ``make signoff``
ran from a clean clone of commit 967aa43 in a build folder of its own.

Clock balance on extracted wires
--------------------------------

Record r19 found the top's registers at 2.89 to 3.78 ns at slow and the
partitions' at 3.33 to 3.89 ns, 0.995 ns apart. The trunk stage matches
the top's clock groups to the partitions on placement estimates. On the
routed top of record r19 those estimates put every top register 0.19 to
1.02 ns later than extraction (median 0.49 ns), with no pattern along the
strip. With the clock wires estimated at Metal5's resistance, the
earliest register still came out 0.10 ns late and the partition pins
0.20 ns late, so no single wire setting can make the match at the tree
stage.

The ECO now times the top on the extracted wires before any repair. It
takes the partitions' span from each clock pin's arrival plus the view's
clock tree paths, derated by 1.05, and holds every top register to a
window from 0.65 ns before the latest partition register to the latest
register of either level. Each subtree whose earliest register lies
before the window gets a chain of ``sg13g2_buf_4`` in front of its driver,
at the highest buffer or gate where its latest register stays inside the
window.

.. code-block:: text

   clk at the partitions 3.300 to 3.697 ns, at the top 2.887 to 3.814 ns, window 3.047 to 3.814 ns, 373 sinks early
   1 chains, 2 buffers added
   pass 1: clk at the top 3.058 to 3.814 ns

Both buffers stand before ``clk_leaf_split_22_feed``, the repeater of a
split gated leaf, and lift its 373 registers by 0.171 ns. The ECO then
repaired as before: 17 slew buffers, 13 hold buffers, 4 partition inputs
buffered, 143 nets rerouted to zero router markers, and one antenna round
with 10 diodes.

The ECO of ``top_f`` ran a copy of the script in which the window was
measured inline. Commit 9bfe988 moved that measurement into a procedure
that the ECO also calls after its last extraction; in ``top_f`` that last
call stopped the stage with "invalid command name", after ``9_eco.odb``
and its SPEF were written. The check of partly annotated nets that
follows was run by hand on that SPEF: 0 partly annotated drivers. The
balance step of commit 9bfe988, run alone on the same routed database,
adds the same two buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r19 (``top_e``)
     - ``top_f``
   * - Top registers, slow (ns)
     - 2.894 to 3.782
     - 3.055 to 3.772
   * - Partition registers, slow, flat (ns)
     - 3.341 to 3.888
     - 3.349 to 3.765
   * - Skew across the hierarchy, slow and fast (ns)
     - 0.995 and 0.463
     - 0.717 and 0.363
   * - Insertion, slow (ns)
     - 3.888
     - 3.772
   * - Top setup WNS at slow, sign-off (ns)
     - +0.443
     - +0.577
   * - Top hold WNS, sign-off (ns)
     - +0.024
     - +0.025

The partitions' clock pins moved by up to 0.15 ns between the routed
top and its ECO in record r19, and by 0.02 ns here. In record r19 the
ECO's reroute had taken ``clk_branch_west`` off Metal3 onto Metal4 and
Metal5 with 97 vias in place of 8, and its resistance rose from 928 to
2,789 ohm. The reroute still rips up trunk nets that the ECO did not
touch; in both runs it left ``clk_branch_east``, ``clk_part2`` and
``clk_trunk_east`` in pieces, which the ECO routed again.

Sign-off and project checks of ``top_f``
----------------------------------------

``signoff run signoff/pae_top.toml`` on ``top_f``, at commit f82bcf2 with
the pending list of record r19:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 267 s
   PASS  clocks       24 of 24 items passed, 537 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS pae_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.577 ns and hold +0.025 ns in every mode, power 338.15 mW over
the peak span, cell area 630,130 um2, wire 2,841,300 um.

``make check-flat`` read views written from ``top_f`` by the view
generator's SPEF and SDC steps, with the partition's views of record r17.
The damaged SPEF, the stale view and the damaged SDC failed as they must.

.. code-block:: text

   flat func/slow: clk insertion 3.772 ns at flags_q[11]$_DFF_PN0_/CLK
   flat func/slow: clk skew across the hierarchy 0.717 ns (earliest 3.055 ns at u_cfg_cdc/cfg_scale[3]$_DFFE_PN0P_/CLK)
   flat func/fast: clk skew across the hierarchy 0.363 ns (earliest 1.324 ns at u_cfg_cdc/cfg_scale[3]$_DFFE_PN0P_/CLK)
   flat: target missed: view slow max_clock_tree_path: 4 of 8 differ from flat timing by more than 50 ps, worst -103.1 ps at u_part1/clk (fall)
   flat: target missed: view slow setup: 1 of 1000 differ from flat timing by more than 50 ps, worst -50.4 ps at u_part1/coef_data[10] (rise, slew at the pin 0.153 ns)
   flat: target missed: view typ max_clock_tree_path: 4 of 8 differ from flat timing by more than 50 ps, worst -61.7 ps at u_part1/clk (fall)

Flat setup is +0.082 ns and flat hold +0.025 ns, and every hand-off SDC
matches the flow's. The skew and insertion targets are met. The check
still fails on the views: the falling clock tree paths, as in record r19,
and one input arc. ``u_part1/coef_data[10]`` left the ECO's search for
slow partition inputs at or under its limit of 0.15 ns and reached
0.153 ns after the reroute. The limit is 0.12 ns from this record on;
at 0.12 ns the routed top of ``top_f`` had 20 partition inputs above it.

``make check-trunk`` on ``top_f``: 39.38 um in 32 segments at minimum
width, 27 of them pin access. ``check_em.py --top`` on its sign-off
files gave the figures of record r19 (the grid is unchanged), and
``check_ir.py`` VDD 8.50 mV (0.708%) and VSS 7.69 mV (0.641%), both
passing.

Antennas behind the partitions' outputs
---------------------------------------

The kit's antenna deck, changed so that only diffusion of more than
0.16 um2 counts as a diode, was run on ``top_f``'s GDS (45 minutes on one
core). It found 24 top gates whose cumulative metal ratio exceeds 200,
38 of the 48 reported polygons above 220 and the worst at 382.8. All 24
are on nets that a partition output drives: 22 registers of the dump
gather (``g_cell[N].cell_q``, from ``dmp_data``), a hold buffer on
``part_seqerr[1]`` and ``flags_q[3]``. The partition's abstract has no
antenna data, so neither the flow's check nor sign-off sees them. A
diode beside each top gate that a partition output drives (360 gates)
placed and legalized cleanly on the tree-stage database of ``top_g``; it
is not in the flow yet, and the finding stays open.

Strip straps
------------

The top VSS rail of record r19 at 4,853.52 to 4,928.76 um, y 238.14,
carried 0.240 mA, 1.948 times its allowance, under four ``sg13g2_buf_16``
of the ungated clock tree in the row below it. That span runs between two
main VSS straps, 75.24 um apart. The strip's extra straps, meant to cut
the VDD rail spans to a third, had been placed a third and two thirds of a
pitch from the VSS straps, which pdngen draws first: they left VDD with
spans of 12.5 and 50 um (the VDD rail at 4,828.44 to 4,878.60 um, 1.251)
and VSS with none. Two extra straps of each supply now lie a third of a
pitch either side of its own main straps, so every rail span in the strip
is 25.08 um. The extra VSS straps stop 12 um below the core and reach the
south band's outer bar on Metal5 jumpers of 10 um with TopVia1 arrays,
clear of the main straps' 20 um jumpers.

``top_g`` was built from ``top_e``'s floorplan with these straps: grid,
placement, repair, tree, global route with 277 partition
inputs buffered (0 overflow, setup -0.032 ns on the global routes after
repair) and detailed route with three antenna rounds (161, 7 and 0 nets)
to 0 markers. ``signoff run --only ir,macros`` on its routed database,
before the ECO, gave the currents for ``check_em.py`` and
``check_ir.py``:

.. list-table::
   :header-rows: 1

   * - Figure at 1.25 x peak
     - ``top_f``, final (grid of record r19)
     - ``top_g``, routed, before its ECO
   * - Top VSS rail bound
     - 1.948 (75.24 um span)
     - 1.010 (3,699.84 to 3,724.92 um, y 215.46, 6 cells)
   * - Top VDD rail bound
     - 1.251
     - 0.865
   * - Top VDD rail chains whose currents balance
     - 1.468
     - 1.011 (1,202.11 um, y 143.64)
   * - Partition VSS rail bound
     - 1.100
     - 1.100 (the partition is unchanged)
   * - Top IR drop, VDD and VSS
     - 4.99 and 4.01 mV
     - 4.97 and 2.77 mV
   * - Both levels added, VDD and VSS
     - 8.50 and 7.69 mV
     - 8.48 and 6.14 mV

Every strap and via passes. The partition's rails, whose TopMetal1
straps are its supply pins, still have 75 um spans.

.. image:: img/r20_top_g_routed.png
   :width: 100%

The ECO of ``top_g`` first stopped at once, because two gated AHB-Lite
port registers sat on split runs, a case that the ECO of record r19 named
an error. Commit 1e18f48 moves such a register to the nearest leaf of its
own clock group with room, and leaves it in place where there is none, as
for both registers here. The ECO was started again on the same routed
database.

On ``top_g`` the balance step found a different spread:

.. code-block:: text

   clk at the partitions 3.311 to 3.711 ns, at the top 3.023 to 4.204 ns
   window 3.061 to 4.204 ns, 295 top sinks before it
   1 chains, 1 buffers added
   pass 1: clk at the top 3.138 to 4.204 ns

Here 32 top registers arrive after 3.8 ns, the latest at 4.20 ns
(``discards_q[9]`` and ``u_dump_gather/dmp_req[2]``), all on the far runs
of split leaves, 0.3 to 0.5 ns behind their leaf. The step only delays
early subtrees, and its window ends at the latest register of either
level, so the skew across the hierarchy on this top stays near 1.07 ns by
these figures. Registers on far runs later than the partitions must be
moved onto nearer leaves, as the port registers are. ``top_g``'s ECO
ended with 0 router markers, 0 antenna nets, every extracted net in one
piece, setup +0.251 ns and hold +0.026 ns on its own extraction, and the
top's registers at 3.143 to 4.211 ns against the partitions' 3.310 to
3.714 ns. Its final database and GDS were written; its views, flat
timing, sign-off and the EM check on its final database were not run.

Clean rebuild at commit 967aa43
-------------------------------

``make signoff THREADS=7`` ran from a clean clone of commit 967aa43 (the
scripts of record r19, before the clock balance) in a build folder of its
own. The partition was done after 100 minutes and both levels' sign-off
after 297 minutes, with ``make`` and other runs sharing the machine.

.. code-block:: text

   SIGNOFF PASS pae_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pae_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The partition's ECO and final databases are byte for byte those of record
r17. The top's floorplan, grid and placement equal those of ``top_c`` and
``top_e``, and its repair stage again differs: the logs are the same, and
the database differs in 105 bytes, where a few values stand in another
order. The top's sign-off figures: setup +0.487 ns, hold +0.002 ns, power
338.15 mW, cell area 629,970 um2, wire 2,840,400 um. The port register
that failed the clean rebuild of record r19 passes (``clocks`` 24 of 24).
Hold is 2 ps from its limit, against +0.024 ns on ``top_e``: that margin
is not reproduced between builds of the top.

The project's checks of the clean rebuild: 6 passed, 3 open, 0 failed,
and ``make signoff`` ended with status 0 after 337 minutes.

.. list-table::
   :header-rows: 1

   * - Project check
     - Clean rebuild (967aa43)
   * - ``check-scan``, ``check-xstate``, ``check-cdc``
     - pass
   * - ``check-floorplan``, ``check-floorplan-top``
     - pass
   * - ``check-ir``
     - pass, VDD 8.52 mV (0.710%), VSS 7.69 mV (0.641%)
   * - ``check-flat``
     - open: skew 0.966 ns at slow (this commit has no clock balance),
       insertion 3.856 ns, flat setup +0.082 ns and hold +0.075 ns; the
       views' falling clock tree paths 103.0 ps short
   * - ``check-em``
     - open: top rail bound 1.941, balanced top rail chains 1.468,
       partition rail bound 1.100 (the old strip straps)
   * - ``check-trunk``
     - open: 32.38 um in 26 segments at minimum width, 19 of them pin
       access
