The top with its clock trunk routed first
=========================================

Record r29's top kept the trunk's west branch on a detour through the
south supply band, and its clock span across both levels was 1.058 ns.
This record routes the trunk ahead of every other net and keeps it on
those routes through the antenna rounds and the ECO. It is a clean build
of the current RTL at 7 threads on a new machine, from commit a1b11a5.

Cause
-----

The global router routed the trunk's nets together with 35,000 others.
Where the strip's west end is full, the west branch took the south band,
and every later reroute of the trunk among the routed wires changed it
again. A first try of this record routed the trunk first in the global
route, and both branches came out at 1,735 um. Its first antenna round
then routed the trunk's nets again among the other nets' wires, and the
west branch's global route grew to 3,125 um against 1,764 um for the east
one:

.. code-block:: text

   round 1: 35 diodes on 33 nets
   round 1: the clock trunk's 27 nets are routed again
   [INFO GRT-0237] Net clk_branch_west global route wire length: 3124.80um
   [INFO GRT-0237] Net clk_branch_east global route wire length: 1764.00um

That build was stopped there.

Changes
-------

- The global route routes the trunk's 27 nets alone, and then every other
  net incrementally around them (commit 0385661).
- The antenna rounds and the ECO take the wires off the trunk's nets but
  leave their pins and guides, so the incremental route leaves them out
  and the detailed router routes them again along the first global
  route's guides. A probe on the first detailed route's database kept
  every trunk guide through an incremental route of 33 other nets
  (commit a1b11a5).
- The partition's views give every data input an edge of 0.09 ns (slow),
  0.06 ns (typical) and 0.04 ns (fast), since the slow view's setup and
  hold arcs came 64 ps from flat timing at a sample input with a 0.130 ns
  edge on record r29 (commit 0385661).

Results
-------

The partition came out as in records r28 and r29 (its ECO at setup
+0.014 ns and hold +0.021 ns on its own extraction, 0 router markers).
The top's global route:

.. code-block:: text

   trunk alone          clk_branch_west 1735.20 um, clk_branch_east 1735.20 um
   the rest around it   overflow 208 (Metal2 192, Metal4 16)
   after repair         overflow 275, setup -0.022 ns, hold -0.038 ns (fast)

The first detailed pass reached 0 markers in 12 passes. Four antenna
rounds placed 35, 1, 1 and 1 diodes, and the fifth found none. The
trunk's guides stayed at their first extent in every round:

.. code-block:: text

   clk_trunk_west guides over 856.8 um
   clk_trunk_east guides over 871.2 um
   clk_branch_west guides over 1778.4 um
   clk_branch_east guides over 1778.4 um
   8_route: setup +0.434 ns, hold +0.037 ns (fast), nominal extraction

The ECO's own extraction at the slow corner, round by round:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup before
     - Setup after
     - Hold after, fast / slow
     - Clock span
   * - Record r29, round 1
     - 
     - rejected, 3 nets in pieces
     - 
     - 1.058
   * - 1
     - +0.261
     - -3.860
     - +0.009 / +0.110
     - 0.608
   * - 2
     - -3.971
     - -0.517
     - +0.007 / +0.118
     - 0.617

The clock span met its 0.75 ns in every round. In round 1 four
registers moved to a nearer leaf for their clock edge, and no round
delayed a register input or left a net in pieces. The first round's
reroute lost 4.1 ns of setup, and the second got most of it back. On the
first round's database and SPEF, timed at the slow corner alone, the
loss lies on the register file's read path, whose nets came back from
the incremental route with loads that only long wires give:

.. code-block:: text

   Startpoint: ahb_haddr[5] (input port clocked by hclk)
   Endpoint: u_ahb_regs/ahb_hrdata[3]$_DFF_PN0_
   Fanout   Cap    Slew   Delay    Time
        8  0.489  1.557   1.247  15.550 ^ fanout22909/X (sg13g2_buf_2)
        5  0.387  1.217   1.376  16.926 ^ u_ahb_regs/place17399/X (sg13g2_buf_2)
        1  0.320  0.932   0.560  18.845 v u_ahb_regs/_3246_/Y (sg13g2_nor2_2)
        2  0.243  3.272   2.833  22.850 v u_ahb_regs/_3253_/Y (sg13g2_nand3_1)
                                 -3.971   slack (VIOLATED)

This is the detour of record r27's ECO again: the incremental route takes
register file nets out of the strip's full west end. The ECO's rounds
close the strip's upper layers to it, and that did not keep these nets
short.

What is open
------------

The third ECO round was running when this record was written. The final
stage, the views, sign-off, ``make check-flat`` and the supply checks have
not run on this top, so it is not signed off, and the views' new data
input edge is not yet compared with flat timing.

.. image:: img/r30_pae_top_eco_round2.png
   :alt: The top after the second ECO round
