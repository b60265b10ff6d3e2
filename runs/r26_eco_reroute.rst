The ECO's reroute
=================

Record r25's top ECO placed all its repairs, but its incremental global
route of 859 nets overflowed by 13,201, the detailed router began from
50,708 markers, and after three passes it found the clock trunk's nets
in pieces and crashed. This record finds both causes on record r25's
routed database and takes the top through its ECO again.

The global route of the touched nets
------------------------------------

The ECO starts the incremental global router, makes its repairs, removes
the wires of every touched net and then ends the incremental route. A
probe on a copy of record r25's routed database printed the touched nets
with their bounding boxes. The 966 touched nets span 311,650 um, but the
global router took 884,275 um for the 859 that it routed, 2.8 times as
much. Most of the long nets were the partitions' dump outputs, whose
gather registers the repairs had resized or given hold buffers.

The router's capacity shows why. Started on the routed database with no
net changed, it reports 1,527,408 units of resource where the global
route stage had 2,064,318. Destroying the wires of the 256 dump nets
before the start raises that to 1,533,978, and destroying them after the
start changes nothing. The router therefore counts every wire present at
its start as used, and a net whose wire is removed later is routed round
its own old wire.

.. code-block:: text

   40 dump wires removed after the start     Total 1527408      0  0.00%  0 / 0 / 0
   256 dump wires removed before the start   Total 1533978      0  0.00%  0 / 0 / 0
   the same, pins off across the start       Total 1533400  10234  0.67%  1 / 1 / 3
                                             [INFO GRT-0018] Total wirelength: 89071 um

Commit 4d17eb0 removes the touched nets' wires first on the top, and
takes their pins off across the start, so that the router sees each of
them as changed. On the same repairs the global route of 966 nets then
overflowed by 2,297 (13,201) and took 582,969 um (884,275), and the
detailed router began from 18,518 markers (50,708) and stood at 3,435
after three passes (18,333).

The clock trunk
---------------

With the wires freed first (commit 4d17eb0, run at 12 threads on record
r25's build), the reroute passed its first three passes as above, and in
the fourth the router again reported the trunk's nets in pieces and the
session ended with a segmentation fault, as in record r25:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18518.
   [INFO DRT-0199]   Number of violations = 3939.
   [INFO DRT-0199]   Number of violations = 3435.
   Error: clk_branch_west 5 pin not visited #guides = 173
   Error: clk_trunk 4 pin not visited #guides = 164
   Error: checkConnectivity break, net clk
   make: *** [Makefile:89: eco-top] Error 139

None of the 966 touched nets carries the trunk's non-default rule, so the
router tore up trunk nets that the ECO had left alone and could not join
them again on their old guides. The detailed route stage's antenna
rounds, which route all 34 trunk nets afresh whenever a round touches
one, ran their 20 passes each with the trunk whole. Commit 1874b34 does
the same in the ECO on every top run (Design review, IR-35). The global
route of the 1,000 nets then takes 25 minutes, since it drops the soft
non-default rule of seven trunk nets one at a time (GRT-0273), and
overflows by 2,787. The trunk stayed whole through passes 0 to 13, but the
markers fell slowly, and the run was stopped after 1 h 25 min:

.. code-block:: text

   passes 0 to 3    20020  4707  4086  2845
   passes 4 to 8     2221  2031  1881  1770  1722
   passes 9 to 13    1693  1644  1471  1300  1252

   pass 8:  Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..l1
            Metal Spacing        7      0      0      3    443
            Short               26      4     11    605    619

Nets across the partitions
--------------------------

Most of the markers that stayed lay on Metal5 and TopMetal1. A trial
that closed TopMetal1 to the reroute (commit 1a58fda, reverted by
6a9d430) made it worse: overflow 6,701, and 31,077, 10,440 and 10,280
markers after the first three passes. A probe of that trial's second
pass (2 passes, 14 threads, on a copy) sorted its 10,440 markers by
place:

.. code-block:: text

   TopMetal1 over the partitions, shorts to VDD and VSS      4,384
   TopMetal1 over the partitions, signal to signal           1,226
   Metal5 over the partitions, shorts to u_part0            2,307
   Metal2 to Metal5 in the strip                            1,741

The global route had given 60 nets, mostly AHB-Lite shadow words and the
register file's select buffers, guides across the first partition on
Metal2 and Metal3, where the partition's own wiring leaves no track.
With the strip's west end overflowing, the incremental router routes
them through gcells that have no capacity, and the detailed router
cannot clear them. The picture shows that trial's wires over the first
partition's lower half.

.. image:: img/r26_pae_top_reroute_over_partition.png
   :alt: The ECO's rerouted nets over the first partition's lower half

Closing the partitions to the global route by a region adjustment of 1.0
on Metal2 to TopMetal1 left its resources unchanged on a probe, since
those gcells already have none, and was not run further.

Registers kept at their size
----------------------------

Of the 413 cells that the ECO added, resized or moved, 35 were registers
upsized from ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, and each
resize reroutes every net on the register's pins, clock nets and the
partitions' 1 to 1.5 mm dump outputs among them. Commit 5c8de8f keeps
the top's registers at their size in the ECO. On the same database the
electrical repair then inserted 117 buffers on 166 nets (77 on 142), and:

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r25's ECO
     - Wires freed first and trunk rerouted
     - Registers kept at their size
   * - Cells added, resized or moved
     - 413
     - 413
     - 421
   * - Nets touched, with the trunk
     - 966
     - 1,000
     - 904
   * - Global route overflow
     - 13,201
     - 2,787
     - 2,628
   * - Global route wire length
     - 884,275 um
     - 634,903 um
     - 568,252 um
   * - Markers after pass 0
     - 50,708
     - 20,020
     - 18,174
   * - Markers after passes 1 to 3
     - 24,064, 18,333, 15,567 (then the crash)
     - 4,707, 4,086, 2,845
     - 4,149, 3,936, 2,772
   * - Markers after passes 4 to 9
     - 
     - 2,221, 2,031, 1,881, 1,770, 1,722, 1,693
     - 2,097, 1,858, 1,667, 1,541, 1,480, 1,479

The markers fell faster with the registers kept, but stood still from
pass 8 on, and the run was stopped after pass 9, 55 minutes into the
route. The markers that stayed are of the same kind as before:

.. code-block:: text

   pass 9:  Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..l1
            Metal Spacing       13      0      3      2    273
            Short               44     18     46    502    578

The change is kept, since it shortens the reroute without costing a
repair: setup and hold were repaired as before (4 resizes for setup, 142
hold buffers).

Still open
----------

No top built from the current RTL has a converged ECO, so the top is
not signed off, and no final database, views or sign-off run of the top
were made in this record. The detailed route stage's antenna rounds
still free their nets' wires after the global route starts (IR-34);
they were left so, since the routed top of record r25 was made with
them. Neither the strip's west end nor the ECO's size in it was
changed, and closing the partitions to the reroute was not tried in a
run.

The partition's ECO keeps its earlier order, and none of this record's
commits changes what that stage writes for the partition, so its stamp
was written again without a run, as in record r25.

Local CI with an empty HOME in a clean clone of commit 5c8de8f: 11
passed, 0 failed, 8 min 56 s.
