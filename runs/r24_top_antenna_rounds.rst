Top antenna rounds in sessions of their own
===========================================

The top of record r23 routed clean in its first detailed pass, but the
reroutes after its antenna diodes did not converge. This record finds
why, changes the top's antenna repair, and lays the top out with the
RTL of record r23 (commit c7b8ae7 and later). The build is that of
record r23, in a clean clone at 12 threads: ``make`` redid only the
stages whose inputs changed.

Where the strip is full
-----------------------

Measured on record r23's build, between the tree stage's database and
the global route stage's:

- The strip's rows from x 0 to 1,300 um, below the first partition, are
  85% to 100% full after the tree stage, against 45% to 60% in the
  middle of the strip. Most of it is the register file and the
  configuration crossing (132,000 um2), 1,514 scan flops, 800 hold
  buffers (634 of the design's hold buffers sit on the crossing's held
  words) and the gated word clocks' trees. The placer raised its target
  density of 0.60 to 0.71 (GPL-0302) and stopped at 10% overflow.
- The legalization after the repair on the global routes, the 279
  partition input buffers and the 360 partition load diodes moved 1,713
  cells by more than 20 um and 785 by more than 50 um, up to 301 um,
  most of them there and beside the result buffer. The AHB-Lite read
  path to ``ahb_hrdata[31]`` went from +0.989 ns before the repair to
  -1.219 ns after it, through a buffer moved 106 um to the strip's north
  edge (its net from 0.091 to 0.329 pF).

Changes judged at global route
------------------------------

Each ran the global route stage, or the stages from the floorplan, in a
build folder of its own.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Legalize only the new and resized cells after the repair, every
       other cell locked
     - The read path stayed at -0.442 ns, but resized cells of the
       register file found room only in the port rows 1,000 um north of
       the strip, and the route overflowed by 1,083. Not committed.
   * - Block four rows below each partition's input pins until the
       input buffers are placed (commit 1d14b59)
     - The legalization after the repair failed (DPL-0036) on 15
       registers of the register file and the crossing, and setup before
       the repair fell from -0.334 to -1.765 ns. Reverted (c365f77).
   * - Antenna repair on the global routes with ``-allow_congestion``,
       jumpers and diodes, margin 30, five iterations
     - 149 nets, 105 jumpers and 135 diodes in the first iteration, 17
       nets left after the fifth, and the read path at -1.725 ns on the
       jumpers' detours. With 40 congestion iterations the estimate fell
       to -21.7 ns. Rejected.
   * - The same with diodes only
     - 149, 48, 31, 42 and 34 nets over the five iterations, then
       DPL-0036 in the strip's west end. Rejected.

The placement stays that of record r23.

The antenna reroutes
--------------------

``repair_antennas`` places each diode beside its gate, clear of fixed
cells only, and then legalizes the whole block. On the build's global
routes it moved 1,605 other cells for 135 diodes when they were free,
and none when they were locked. Commit 4f6e122 locked them for the
rounds after detailed routing. The top's first round then found the
same 130 nets (133 gate pins), inserted the same 192 diodes and began
its reroute at the same 18,918 markers as record r23, so the lock was
not the cause there. The ECO's antenna rounds keep the lock (commit
ccbfa67).

Commit 274a8e2 repairs the top net by net, as the ECO does its edits:
a ``sg13g2_antennanp`` at the nearest free site for each gate pin that
the checker marks over the rule, every other cell locked, and only the
nets with new diodes rerouted between ``global_route -start_incremental``
and ``-end_incremental -allow_congestion``. The global router rerouted
those 130 nets alone (GRT-0009), but the detailed router's second run in
the same session still began from 16,813 markers, then 4,577 and 3,955.
A session that read the first pass's database and did the same round,
at 4 threads, began from 4,499 and then 488. Commit d696a33 runs each of
the top's rounds in a session of its own. Its first round, at 12
threads, went from 4,499 to 0 markers in 11 passes. Its second round
(19 nets, 20 diodes) included ``clk_trunk``, over the rule on Metal3
(299.81 against 200) after the first round's reroute. Rerouted alone, it
made the router stop with DRT-0206 after its third pass, with
``clk_trunk_east``, ``clk_trunk_west``, ``clk_part2`` and one delay net
of the trunk in pieces. Commit 6734f9e routes the whole trunk (34 nets
with a non-default rule) again whenever a round's nets include one of
them.

How the build's detailed route ran
----------------------------------

The stage's first pass ran at commit 274a8e2, whose first pass the later
commits leave as it was: 0 markers after 17 passes, with the same counts
as record r23, written as ``8_route_first.odb``. The rounds then ran by
hand at commit 6734f9e as its loop runs them (``env ANTENNA_ROUND=N
openroad -no_init -threads 12 -exit flow/scripts/droute.tcl``, output
appended to the stage's log). The stage's stamp was then written for
commit 6734f9e's inputs without running the stage again
(``flow/scripts/stage.sh`` with the command left out).

.. code-block:: text

   round 1: 130 nets, 133 gate pins over the rule; 133 diodes, trunk's 34 nets
            rerouted with them; 4,449, 411, 269, 51, 27, 21, 10, 10, 1, 1,
            1, 0 markers
   round 2: 19 nets, 20 pins; 20 diodes, trunk rerouted; 1,239, 277, 287,
            153, 99, 25, 25, 4, 3, 3, 3, 2, 2, 1, 1, 1, 0 markers
   round 3: 3 nets (scan_in[17], ahb_hwdata[28], clk_trunk_west); trunk
            rerouted; 529, 42, 13, 5, 5, 0 markers
   round 4: 2 nets (scan_in[17], ahb_hwdata[28]); 197, 119, 116, 11, 10,
            10, 0 markers
   round 5: 2 nets over the rule; writes 8_route.odb
   8_route: setup WNS 1.201 ns, TNS 0.0 ns (slow); hold WNS -0.260 ns (fast)

The stage's timing line above has no wires: the timer does not see
OpenRCX's parasitics in the session that extracts them. The same
extraction written as SPEF and read back for both corners gives setup
-1.296 ns and hold -0.094 ns (a probe on this database, record r25).

The rounds took 100 minutes beside other runs. Two nets stay over the
rule, each on its third diode: ``scan_in[17]`` at the scan data pin of
``u_result_tx/g_entry[5].beat_q[68]`` (Metal3 cumulative ratio 936.67,
Metal4 985.29, against 200) and ``ahb_hwdata[28]`` at its port buffer
``input751`` (Metal3 714.97). Both are input ports whose gates lie far
from the pin. Why their diodes did not bring them under the rule was not
examined; a diode that the router joins to the net above the long wire
would not count, which is one possible reason. They are left to the
ECO's antenna rounds.

.. image:: img/r24_pae_top_route.png
   :width: 100%

ECO
---

The ECO's first attempt, by hand at commit 6734f9e on the stage's
inputs, found setup -2.220 ns and hold -0.090 ns after its clock balance,
with 1,035 slew, capacitance or fanout violators. It repaired them (172
cells resized, 126 buffers), setup to +0.080 ns and hold with 178
buffers, and then stopped with DPL-0036: with every unchanged cell
locked, 21 of its 487 new and resized cells, most of them buffers of
``u_cfg_cdc``, found no site in the strip's west end. Commit 88299db
frees the locked cells near the new ones when that legalization fails,
and legalizes again; the cells that move count as touched and their
nets are rerouted.

The second attempt, by hand at commit 88299db, made the same repairs.
Its second legalization, with 13,116 locked cells freed, placed every
cell, but the reroute that followed did not start:

.. code-block:: text

   789 cells added, resized or moved, 0 removed, 1536 nets touched
   1221 wires removed
   [INFO GRT-0009] rerouting 1351 nets.
   Total          1531306        160626           10.49%            20 / 18 / 17613
   [ERROR DRT-0222] Pin clk_leaf_split_32/X is not visited by any guide

The incremental global route of the 1,351 touched nets overflowed by
17,613, and the detailed router stopped on a pin of the top's clock
leaf feeds that no guide reaches. The ECO of record r22 touched 137
nets. Why this build starts its ECO with 1,035 slew, capacitance or
fanout violators (record r22: 142) was not examined. The top of this
record therefore has no ECO'd database, and was not signed off.

Partition
---------

The partition's detailed route was redone at each change of
``flow/scripts/droute.tcl`` and of ``flow/scripts/eco.tcl``. Its rounds
took the same course as in record r23 (29 nets, then 1, from 1,131
markers to none), and its LEF and Liberty came out unchanged, so the
top's stages before detailed routing stayed up to date.
``signoff run signoff/pae_part.toml --release -j 3`` on the rebuilt
partition, at commit 6734f9e:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 742 s
   PASS  drc          3 of 3 items passed, 787 s
   PASS  slack        63 of 63 items passed, 860 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pae_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.014 ns, hold +0.021 ns, 82.003 mW, cell area 537,570 um2,
wire 1,729,600 um, the figures of record r23. The partition's ECO, redone
at commit 88299db, wrote the same database, so its final database and
views are those signed off.

``.ci/run`` with an empty ``HOME`` in a clean clone of commit d6f557b:
11 passed, 0 failed, in 12 minutes on an otherwise idle machine.

What remains
------------

- The top's ECO: keep its reroute to what the incremental global route
  can carry, then views, ``signoff run --record`` and ``--release`` on
  the top, the project's own checks, and the pending rows with the new
  figures. A look at the routed database after this record's ECO
  attempts points at the antenna rounds themselves: of their 158
  diodes, 36 lie more than 50 um from the nearest other cell on their
  net (median 11 um, the farthest 245 um), since the nearest free site
  in a full row can be far away. The worst slews of the extracted
  database, up to 4.56 ns against 0.75 ns on ``u_ahb_regs`` pins,
  include the pins of three first-round diodes at 4.40 to 4.51 ns
  (``report_check_types``: 1,054 lines of slew, capacitance and fanout
  misses); whether those three are among the far ones was not checked.
  A round should place a diode only within reach of its gate.
- The strip's west end stays full: the register file, the configuration
  crossing, their hold buffers and the gated word clocks' trees fill its
  rows, so every edit there displaces cells.
- The two input port nets that four antenna rounds left over the rule
  (``scan_in[17]``, ``ahb_hwdata[28]``).
