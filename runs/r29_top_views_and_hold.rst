The top of the current RTL: views matched to flat timing, hold at both corners
==============================================================================

Record r28 built the current RTL to GDS twice at 7 threads (``rep7`` and
``fix7``). Neither top signed off, and each missed different targets:

.. code-block:: text

   rep7  slack   hold/func/slow_1p08V_125C  -0.005357 ns, u_part1/dmp_data[2] to g_cell[1].cell_q[2]
         clocks  slew/func/typ_1p20V_25C    152.94 ps, 2 of 4,428 pins over 150 ps
         flat    14 slow-view clock-to-output arcs over 50 ps, worst -65.4 ps (u_part0/part_idle)
   fix7  flat    skew 0.835 ns at slow, hold -0.064 ns at fast (u_part0/u_smp_in/buf_data[9]),
                 40 slow-view arcs over 50 ps, worst -67.6 ps

This record reads both builds' databases for the causes, mends the flow
for each, tries the ECO on ``rep7``'s routed database, and builds the
top again.

Causes
------

**The views' clock edge.** Each partition view was written for an ideal
edge at its clock pin. The flat check found the views' clock tree paths
short of flat timing by 32.6 ps (slow), 18.5 ps (typical) and 9.3 ps
(fast) on ``rep7``, and by 39.1 ps at slow on ``fix7``. Every
clock-to-output arc carries the same offset. With it removed, the
outputs' own error spans -32 to +46 ps, so the offset alone put the
arcs over the tolerance. The slow view was written again from
``rep7``'s partition with an edge at the clock pin:

.. list-table::
   :header-rows: 1

   * - Edge at ``clk``, slow
     - Rising min clock tree path
     - Against flat timing
   * - ideal
     - 1.95504 ns
     - -32.6 ps
   * - 0.05 ns
     - 1.98390 ns
     - -3.7 ps
   * - 0.06 ns
     - 1.98850 ns
     - +0.9 ps
   * - 0.09 ns
     - 2.00230 ns
     - +14.7 ps
   * - 0.12 ns
     - 2.01611 ns
     - +28.5 ps

In flat timing the top's leaf buffer drives 0.083 ns at the slow corner,
0.047 ns at the typical one and 0.028 ns at the fast one into the
partition's clock net. The view takes an edge at its pin and not through
that net, and the edge that matches flat timing is 0.7 (slow) to 0.86
(fast) of the leaf buffer's.

**Hold at the slow corner.** ``repair_timing -hold`` repaired the fast
corner only, and the ECO judged hold there alone. ``rep7``'s first ECO
round ended at +0.019 ns at slow (free scan constraints). The second
round's hold repair found 2 endpoints under its 0.03 ns margin and began
from WNS 0.026 ns, the fast corner's figure, and the round's reroute left
``g_cell[1].cell_q[2]`` at -0.005 ns at slow. The ECO's own extraction
gives exactly sign-off's figure there.

**The clock edge at far registers.** The register trees leave some sinks
far from their buffer. On ``rep7`` the worst eight at the slow corner:

.. code-block:: text

   sink                                          buffer               distance  slow     typical
   u_dump_gather/lane_cell[22], [19], [2], [10]  clkbuf_4_12__f_...   705-753   0.188-0.190  0.148-0.149
   u_ahb_regs/g_pair[2].g_word[2].word_q[18]     clkbuf_3_4_0_...     483       0.188    0.153
   u_ahb_regs/g_pair[2].g_word[2].word_q[10]     clkbuf_3_4_0_...     413       0.187    0.152

The edge at typical is 0.79 to 0.82 times the one at slow. Both builds
have the same sinks near the limit.

**The trunk's west branch.** The global route of the tree stage takes
``clk_branch_west`` through the south supply band: its guides run down to
y 7 um at x 756 um and along the band, and the first detailed pass gave it
2,433 um on ``rep7`` and 2,436 um on ``fix7``, against 1,731 um for the
east branch. Every later reroute of the trunk changes it: 2,673 to
2,740 um on ``rep7``, and 3,584 um after ``fix7``'s third ECO round,
whose resistance put the first partition's clock 0.33 ns after the
second's at the slow corner (leaf input edge 0.638 ns). That round's
reroute moved the partitions' latest register from 4.137 ns to 4.333 ns
on the ECO's own extraction, and flat timing gave skew 0.835 ns. A
global route that allows the clock only Metal4 and above, tried on
``rep7``'s tree stage, overflowed by 1,904 (6 without).

Changes
-------

- Each corner's partition view takes the clock edge at which its clock
  tree paths came within 2 ps of flat timing on ``rep7``: 0.055 ns
  (slow), 0.035 ns (typical) and 0.025 ns (fast) (commit fe00020).
- The ECO puts a delay cell before every register input under the
  0.03 ns margin at either corner that has over 1 ns of setup slack. Its
  rounds repeat while setup, hold at either corner or the top's clock
  span across both levels (over 0.75 ns) misses (commit fe00020).
- In its first round the top's ECO measures every register's clock edge
  on the routed wires at the slow corner, in a session of its own. Each
  register over 0.165 ns moves to the nearest leaf buffer of its group at
  the same depth within three quarters of its distance, where that leaf
  has room under the fanout limit, or else to a second buffer of the
  leaf's kind beside it, fed from the leaf's input net (commits f8ea2d4,
  9ae40f6, cbf8bdb, 50cbab7 and fcc4ac3).

Trials on ``rep7``'s routed database
------------------------------------

The ECO ran on ``rep7``'s ``8_route`` at 6 threads, with ``rep7``'s
views:

.. list-table::
   :header-rows: 1

   * - Variant
     - Round
     - Setup
     - Hold, fast
     - Hold, slow
     - Clock span
   * - A buffer of its own beside each far register, fed from its
       buffer's input net
     - 1
     - -0.743
     - -0.316
     - -0.131
     - 0.666
   * - Moved to the nearest buffer at the same depth (8 registers)
     - 1
     - -0.088
     - +0.026
     - +0.053
     - 0.677
   * - The same, moving 2 more in round 2
     - 2
     - -0.011
     - -0.129
     - -0.007
     - 0.636

The first variant stretched each far register's old input net by 500 to
750 um, so the rest of its group arrived later, and hold at the fabric
registers failed. After the second variant's first round, two registers
were left over 0.165 ns at slow, 0.167 ns at most (0.137 ns expected at
typical). Moving them in round 2 left a register that stayed on their
old buffer 0.242 ns short of hold (free scan constraints), since repair
before the reroute sees neither buffer's new wire. The moves are
therefore made in the first round only. The third round was stopped.

The clean build below met other far registers. Its tree stage hung
``u_dump_gather/push_data[35]`` and ``[67]`` (x 4,297 um) and three
``u_cfg_cdc/discards_gray_q`` registers (x 6,191 to 6,361 um) on one leaf
at x 5,501 um, a net of 2,096 um with edges up to 0.370 ns at slow, and
three registers of ``g_pair[2].g_word[1]`` 300 um west of their buffer,
a detoured net of 1,323 um with edges of 0.560 ns. None of them moved
after the tree, so the builder clusters them so. The first ECO of that
build would have moved five of them onto split-run repeaters, whose
nets run on to a far buffer, so candidates are leaf buffers only. A
second buffer beside the register's own leaf kept the clk_top net 2 mm
long, so the second buffer stands beside the leaf nearest the register.
Both ECOs were stopped within four minutes, before any repair.

The clean build
---------------

A clean clone was built at 7 threads. Its partition stages up to the
detailed route ran at commit c4cb0a5, whose inputs to them equal later
commits'. The partition's ECO and views were made again after each
change to ``eco.tcl``, and came out equal each time (``final.odb`` and
the views byte for byte), and equal to record r28's partition. Every
stage's stamp matches commit fcc4ac3: ``make views`` with a stage
script that only compares the stamps found all 42 stages up to date.

The partition's views now carry the clock edge. Its slow view's rising
min clock tree path is 1.98620 ns (record r28: 1.95504 ns). Its sign-off
at commit f8ea2d4, whose sign-off files equal fcc4ac3's:

.. code-block:: text

   SIGNOFF PASS pae_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   setup_slack_ns=0.054047 hold_slack_ns=0.028128 power_mw=81.993 cell_area_um2=5.3743e+05

The clone lies outside the project's folder, so sign-off had no lock to
compare there; ``signoff lock`` passes in the project.

The top's detailed route reached 0 markers in 22 passes and needed
three antenna rounds, each routing the trunk's 33 nets again:

.. code-block:: text

   round 1: 43 diodes on 40 nets    1131 96 64 16 16 0
   round 2: 4 diodes on 4 nets      380 65 48 8 8 0
   round 3: 1 diodes on 1 nets      386 25 7 5 5 0
   8_route: setup -0.153 ns, hold -0.144 ns (nominal extraction)

``clk_branch_west`` came out at 2,609 um (east 1,804 um), and the first
partition's clock pin at 2.189 ns against 1.792 to 1.854 ns for the
others at the slow corner, with a 0.569 ns edge at its leaf's input. The
ECO's own extraction gave:

.. code-block:: text

   clk at the partitions 3.878 to 4.671 ns, at the top 3.613 to 4.361 ns
   8 registers over 0.165 ns, to 3 new buffers beside leaves of their groups
   0 register inputs delayed
   3 nets in pieces: clk_delay_136_net22520 net20879 u_dump_gather/u_feed_gate/gate
   eco: 3 nets are left in pieces after routing, so 9_eco is 8_route
   eco_rounds: round 1 was rejected, and its input stands

So the routed database, with its far registers and its late first
partition, went on to the final stage, and the top was not signed off.

Sign-off and flat timing of that top
------------------------------------

Sign-off ran only ``slack`` and ``clocks`` on the top:

.. code-block:: text

   slack   setup  -0.86417 ns  ahb_haddr[5] to u_ahb_regs/ahb_hrdata[3]
           hold, fast  -0.20071 ns  scan_in[2] to u_part0/scan_in[2], 40 endpoints
           hold, typical  -0.12696 ns
           hold, slow  met
   clocks  slew/func/typ_1p20V_25C  478.03 ps at 8 pins,
           worst u_ahb_regs/g_pair[2].g_word[1].word_q[29]

``make check-flat`` failed after 411 s:

.. list-table::
   :header-rows: 1

   * - Item
     - Record r28 (``rep7``)
     - Record r29
   * - Skew, slow
     - within 0.8 ns
     - 1.065 ns
   * - Setup
     - met
     - -0.864 ns
   * - Hold, slow / fast
     - +0.015 / met
     - -0.080 / -0.249 ns
   * - Views' clock tree path against flat timing (slow, typical, fast)
     - -32.6, -18.5, -9.3 ps
     - -6.6, -4.3, +1.6 ps
   * - Clock-to-output arcs over 50 ps
     - 14 (slow), 8 (typical)
     - none; worst +43.4 (slow), -35.7 (typical), -32.6 ps (fast)
   * - Setup and hold arcs of the slow view over 50 ps
     - none
     - 96 of 1,000, worst 64.1 ps at ``u_part3/smp_data[46]``

The clock edge brought every clock-to-output arc within the tolerance.
The setup and hold arcs of the slow view now miss instead. They are
written for an ideal edge at the data inputs, and ``u_part3/smp_data[46]``
sees 0.130 ns at the slow corner in flat timing.

What is open
------------

- The trunk's west branch detour, which made the first partition's clock
  late and the span 1.058 ns.
- The far registers that the tree builder makes, and the ECO's moves of
  them, which left three nets in pieces, so no ECO round was kept.
- The slow view's setup and hold arcs at inputs with a slow edge.

The machine that held this build was replaced before its layout picture
was committed, so this record has none.
