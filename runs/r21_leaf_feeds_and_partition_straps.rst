Leaf feeds, memory clock pins in the views and partition straps
===============================================================

Runs were made at 7 threads unless named otherwise. Probes read the
partition of record r17 and ``top_g`` of record r20. ``make signoff``
ran from a clean clone of commit 858b47d in a build folder of its own.

The views' clock tree paths
---------------------------

The views of record r20 gave falling max clock tree paths 103.1 ps (slow)
and 61.7 ps (typical) shorter than flat timing. A session on the final
partition of record r17 with the slow view's constraints measured the
latest clock arrival at every sink:

.. code-block:: text

   rise: latest all sinks 2.4319 at u_accum_odd/u_sram_hi/u_macro/B_BIST_CLK; latest register 2.4214 at u_phase_gen/stage_p0[28]$_DFF_PN0_/CLK
   fall: latest all sinks 6.9615 at u_accum_odd/u_sram_hi/u_macro/B_BIST_CLK; latest register 6.8781 at u_ctrl/scale[1]$_DFFE_PN0P_/CLK

That session is derated by 1.05. Without the derate the latest register
gives 2.306 ns rising and 2.411 ns falling (the falling edge is at
4.348 ns), which are the view's figures to the picosecond. So
``write_timing_model`` takes its clock tree paths from the registers
alone. Flat timing counts the memories' clock pins too, and the falling
edge reaches a memory's ``B_BIST_CLK`` 0.08 ns after the latest register.
The view generator now measures every sink of the tree in the view's own
session, checks that the registers' figures equal the model's within
1 ps, and writes the figures over registers and memories together:

.. code-block:: text

   slow: rise max clock tree path: registers 2.30607 ns, with the memories 2.31610 ns
   slow: fall max clock tree path: registers 2.41066 ns, with the memories 2.48955 ns
   typ:  fall max clock tree path: registers 1.56926 ns, with the memories 1.61790 ns
   fast: fall max clock tree path: registers 1.07573 ns, with the memories 1.10456 ns

The min paths are unchanged, since a register is always the earliest
sink. Against the flat figures of record r20 (2.514 ns falling and
2.346 ns rising at slow) the slow view is now 25 and 30 ps short, from
the ideal edge at the view's clock pin. The same step runs on a view from
the placed database, as CI writes it, and passes there too.

Clock leaves on far buffers
---------------------------

On ``top_g`` the 32 top registers after 3.8 ns do not sit on long leaf
runs alone. A path report to the latest, ``discards_q[9]``, shows where
the time goes:

.. code-block:: text

     4    0.728    0.235    0.255    3.022 ^ clkbuf_4_14_0_clk_top/X (sg13g2_buf_16)
     3    0.151    0.100    0.636    3.658 ^ clkbuf_leaf_49_clk_top/X (sg13g2_buf_16)
     1    0.287    0.087    0.180    3.838 ^ clk_leaf_split_18_feed/X (sg13g2_buf_16)
     2    0.049    0.052    0.362    4.200 ^ clk_leaf_split_18/X (sg13g2_buf_16)

The leaf buffer takes 0.636 ns, most of it the wire into its input:
``clkbuf_4_14_0_clk_top`` at x 3,698 um feeds leaves at 2,707, 2,750,
5,267 and 5,494 um over 2,069 um of Metal5 at minimum width. Its
neighbour ``clkbuf_4_11_0_clk_top`` at 4,821 um feeds leaves at 2,766 to
3,882 um over 1,943 um of Metal5, and ``clkbuf_leaf_35_clk_top`` behind
it takes 0.886 ns. On a strip 6.6 mm long and 0.1 mm high the tree
builder splits its sinks across the strip's height as well as its
length, and the branches cross.

The tree stage now moves every builder leaf, and every far run's
repeater, to the nearest buffer that feeds leaves of its own tree at the
same level and has room under the fanout limit of 8; a repeater then
stands beside its run's buffer. On ``top_g``'s repaired placement
(``trunk.tcl`` of commit 71c7b0b, 3 threads):

.. code-block:: text

   clk_leaf_split_18_feed moved from 2903 um to 252 um of clkbuf_4_15_0_clk_top
   clkbuf_leaf_3_clk_top moved from 2123 um to 355 um of clkbuf_4_1_0_clk_top
   clkbuf_leaf_35_clk_top moved from 2009 um to 424 um of clkbuf_4_1_0_clk_top
   57 leaves and far-run repeaters moved, 4 buffers without loads removed
   setup WNS 0.307 ns, TNS 0.0 ns (slow); hold WNS 0.042 ns (fast)

Three probes tried the same moves on ``top_g``'s routed database inside
the ECO, to read the effect on extracted wires at once. On the placement
estimate of the moved nets the top's latest register fell from 4.204 to
3.644 ns. Each probe then stopped in setup repair with GRT-0703 ("No
segment was found in the routing that connects to the pin position"):
with the moved nets' wires kept, with them removed, and with the
incremental route started before the moves. The moves are therefore
made only in the tree stage, before any routing.

Partition straps
----------------

The partition's VSS rails carried 1.100 times their allowance between
TopMetal1 straps 75 um apart (record r20). The partition's grid took two
4 um straps of each supply between its main ones, a third of a pitch
either side of each supply's own, as in the top's strip, so that every
rail span is 25 um; the top's grid drew these narrower pins from band to
band without widening them and left out the extras that a partition strap
already joins (grid connected, ``PSM-0040`` on both nets). ``make signoff
THREADS=7`` from a clean clone of commit ed0f5d2 built the partition with
them: detailed route to 0 markers, then the ECO. Sign-off at that point,
``--only ir,macros,slack``, and ``check_em.py --part``:

.. code-block:: text

   pae_part rail bound: each span between feed vias carries at most its cells' current
     net     rails  spans  cells   worst      I mA  limit mA  cells  at
     VDD       125   4760  80678   0.654    0.0806    0.1540     11  542.220-567.300,491.400
     VSS       126   4780  80678   0.870    0.1072    0.1540      6  1231.920-1257.000,245.700
   resistors: worst ratio 0.404 (at most 1)
   FAIL  slack        61 of 63 items passed, 780 s
           fail setup/func/slow_1p08V_125C: -0.13909 ns (at least 0), u_smp_in/buf_data[38]$_DFFE_PN0P_/Q to u_xprod/ui_li_sum[12]$_DFF_PN0_/D; 1 of 6296 endpoints miss, by 0.1391 ns in all

The straps cure the partition's rails, from 1.100 to 0.870, but this
build missed setup. Extraction before the ECO gave -0.436 ns (+0.082 ns
for the partition of record r17); the ECO brought it to -0.139 ns, on one
path through three ``sg13g2_buf_1`` fanout buffers from placement repair
with edges of 0.49 to 0.87 ns and an ``a21oi`` at 1.24 ns. Commit
ad75eea took the straps out again, so that the partition of record r17,
which passes sign-off, stays the partition of record. The clean rebuild
was stopped there, since its partition could not sign off.

A second round of the ECO stage on that partition's ECO database
(``ECO_FROM=9_eco ECO_TO=9_eco2``, 4 threads) repaired the path:

.. code-block:: text

   before repair: setup -0.139 ns, hold 0.023 ns, 0 slew, capacitance or fanout violators
   router markers: 0 before, 0 after
   setup WNS 0.107 ns, TNS 0.0 ns (slow); hold WNS 0.032 ns (fast)

So the straps can stay once the partition's flow repeats its ECO where
a round ends short. That needs the top to be built again on the
partition's new pins, which this record did not do.

``top_h``: the top on the new tree
----------------------------------

``top_h`` took ``top_g``'s repaired database (``5_repair.odb``, built at
commit 1e18f48 on the partition of record r17) through the tree stage of
commit 71c7b0b at 3 threads, then global route, detailed route, ECO and
final database at 6 threads with the scripts of commit ed0f5d2. The
global route buffered 276 partition inputs, put 360 diodes beside the top
gates that the partitions drive, and ended with 0 overflow and setup
-0.145 ns on the global routes after repair. The first global route of
that stage had stopped with ODB-0373, since the held sample wires are
``dont_touch`` nets; commit ed0f5d2 lifts the hold for each diode's
connection. Detailed route reached 0 markers with three antenna rounds
(67, then 0 nets).

The ECO's balance step on the extracted wires:

.. code-block:: text

   clk at the partitions 3.309 to 3.718 ns, at the top 2.896 to 3.779 ns
   window 3.129 to 3.779 ns, 387 top sinks before it
   1 chains, 2 buffers added
   pass 1: clk at the top 3.175 to 3.779 ns

The latest top register came in at 3.779 ns, against 4.204 ns on
``top_g``. The ECO then repaired 119 slew, capacitance and fanout
violators, 7 hold buffers and 2 partition inputs, rerouted 92 nets to 0
markers with 22 diodes in two antenna rounds, and ended with setup
-0.063 ns and hold +0.023 ns on its own extraction.

The views of ``top_h`` (SPEF and SDC of the top, with the partition's
Liberty written again by the view generator of commit 71c7b0b from the
final database of record r17) and ``make check-flat``:

.. code-block:: text

   slow.insertion_ns 3.813
   slow.skew_ns 0.632
   fast.skew_ns 0.323
   slow.view.max_clock_tree_path.worst_ps -30.2
   slow.view.setup.worst_ps -31.7
   slow.view.clock_to_output.worst_ps -43.5
   typ.view.max_clock_tree_path.worst_ps -15.4
   miss setup slack -0.057 ns in func at slow, at u_ahb_regs/ahb_hrdata[5]$_DFF_PN0_/D
   result FAIL

Every arc of every view now lies within 50 ps of flat timing, the skew
across the hierarchy is 0.632 ns at slow and 0.323 ns at fast, and the
insertion 3.813 ns. The check fails only on flat setup, the path that
sign-off also finds: ``signoff run signoff/pae_top.toml`` on ``top_h``
failed ``slack`` (setup -0.057 ns, ``ahb_haddr[6]`` to
``u_ahb_regs/ahb_hrdata[5]``) and ``electrical`` (4 pins over the slew
limit, all on one net: ``u_ahb_regs/_3153_/Y``, a ``sg13g2_nand4_1``
driving 0.203 pF at 3.589 ns). ``make check-trunk`` on ``top_h``:
32.61 um in 27 segments at minimum width, 26 of them pin access.

.. image:: img/r21_top_h_eco.png
   :width: 100%

Global route congestion of ``top_h`` (0 overflow):

.. image:: img/r21_top_h_congestion.png
   :width: 100%

Sign-off of ``top_h`` at commit ad75eea:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail slew/shift/slow_1p08V_125C: 4 pins over; worst u_ahb_regs/_3155_/A1 3.592 ns (at most 2.507), u_ahb_regs/_3153_/Y 3.589 ns (at most 2.507)
   FAIL  slack        61 of 63 items passed
           fail setup/func/slow_1p08V_125C: -0.057078 ns (at least 0), ahb_haddr[6] to u_ahb_regs/ahb_hrdata[5]$_DFF_PN0_/D; 1 of 9361 endpoints miss, by 0.05708 ns in all
   SIGNOFF FAIL pae_top (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, faults

Hold +0.023 ns, power 337.55 mW, cell area 631,100 um2, wire
2,888,100 um. DRC, LVS, antennas, routing, clocks and crossings pass.
``record`` fails because the setup slack differs from the recorded one.

``top_h2``: a second ECO round
------------------------------

``top_h2`` ran the ECO stage once more on ``top_h``'s ECO database (6
threads, scripts of commit ad75eea), then its final database:

.. code-block:: text

   before repair: setup -0.201 ns, hold 0.023 ns, 127 slew, capacitance or fanout violators
   18 cells added, resized or moved, 0 removed, 34 nets touched
   router markers: 0 before, 0 after
   setup WNS 0.342 ns, TNS 0.0 ns (slow); hold WNS 0.031 ns (fast)
   clk at the partitions 3.309 to 3.776 ns, at the top 3.181 to 3.797 ns

Its views, written as for ``top_h``, and ``make check-flat``:

.. code-block:: text

   slow.insertion_ns 3.808
   slow.skew_ns 0.627
   fast.skew_ns 0.322
   slow.func.setup_slack_ns 0.082
   fast.func.hold_slack_ns 0.030
   slow.view.clock_to_output.worst_ps -44.2
   slow.view.max_clock_tree_path.worst_ps -30.2
   flat: FLAT TIMING PASS after 705 s, build/flat_h2/flat_timing.txt

The damaged SPEF, the stale view and the damaged SDC failed first, as
they must. This is the first top on which the whole flat timing check
passes: insertion 3.808 ns against 5.1 ns, skew across the hierarchy
0.627 ns at slow and 0.322 ns at fast against 0.8 ns, flat setup
+0.082 ns and hold +0.030 ns, every arc of every view within 50 ps of
flat timing, and every hand-off SDC as the flow's.

.. image:: img/r21_top_h2_eco.png
   :width: 100%

``signoff run signoff/pae_top.toml`` on ``top_h2``, at commit 43f0c1c:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 546 s
   PASS  slack        63 of 63 items passed, 551 s
   PASS  lvs          10 of 10 items passed, 1293 s
   PASS  drc          3 of 3 items passed, 1644 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS pae_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.342 ns, hold +0.031 ns, power 337.55 mW, cell area 631,300 um2,
wire 2,887,000 um. ``check_ir.py``: VDD 8.44 mV (0.703%), VSS 6.16 mV
(0.513%). ``check_em.py`` gives the figures of ``top_h`` (rail bound
1.113, balanced chains 1.188). ``make check-trunk``: 22.58 um in 18
segments at minimum width, 14 of them pin access.

The second round is now part of the flow: the ECO stage repeats where a
round ends short (commit 1ff21b2).

Antennas behind the partitions' outputs
---------------------------------------

The kit's antenna deck, changed as in record r20 so that only real
diodes count, on ``top_h``'s GDS (41 minutes on one core): one top gate,
at 1,387.6 um, y 212 to 215, over the ratio of 200, at 200.17 on Metal4
(the same net reported for each layer above it), against 24 gates up to
382.8 on ``top_f``. The 360 diodes that the global route stage now puts
beside the gates that the partitions drive take the rest.

Supply on ``top_h``
-------------------

``check_ir.py``: VDD 8.44 mV (0.703%) and VSS 6.16 mV (0.513%), both
levels added, passing. ``check_em.py``:

.. code-block:: text

     net     rails  spans  cells   worst      I mA  limit mA  cells  at
     VDD        22   4778  69752   1.113    0.1371    0.1540      7  2383.140-2408.220,105.840
     VSS        27   5085  69752   1.113    0.1371    0.1540      5  2370.600-2395.680,102.060
   resistors: worst ratio 1.188 (at most 1), without 529 unbalanced rail chains, which the rail bound judges instead

Both worst spans hold ``clkbuf_4_3_0_clk_top`` and
``clkbuf_4_2_0_clk_top``, two ``sg13g2_buf_16`` of the ungated tree's
leaf level, side by side at 2,383 and 2,395 um. With the leaves fed from
the nearest such buffer, each of them now drives more leaves than in
``top_g`` (rail bound 1.010 there). The partition's rails are those of
record r17 (1.100).

Clean rebuilds
--------------

``make signoff THREADS=7`` was started from clean clones three times in
this record and stopped each time: at commit 71c7b0b, to take out the
removal of the split-run nets' wires that the GRT-0703 probes had not
supported (commit 858b47d); at commit 858b47d, when ``top_h``'s global
route stopped with ODB-0373 on the diodes (commit ed0f5d2); and at
commit ed0f5d2 once its partition had missed setup with the extra straps
(above). No clean rebuild at the scripts of this record has run to the
end.

Where this leaves the design
----------------------------

- The views' clock tree paths and the leaf feeds work: on ``top_h2``
  flat timing passes whole, and the top signs off.
- The partition's extra straps cure its rails once its ECO runs a
  second round. Commit 1ff21b2 puts both into the flow; the top must now
  be built on the partition's new pins, in a clean rebuild.
- The top's rails need the leaf-level clock buffers kept apart.
- ``duplicates --change`` finds the view generator's clock arrival
  search alike in shape to the flat timing check's; they are kept apart,
  since the check must not share code with what it judges.
