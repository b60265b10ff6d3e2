Top clock trunk and first routing of the top
============================================

The top was taken from its repaired placement through ``trunk.tcl``,
``groute.tcl`` and ``droute.tcl`` at 7 threads. Its partition views came
from the partition's globally routed database (record r07) with placement
parasitics, because the partition's detailed routing was still running; so
the trunk was matched to an internal insertion of 1.94 to 2.44 ns. The
top's stage stamps were therefore not written, and ``make final-top``
builds the top again on the final views. The GDS of this record was
streamed with the final partition views and GDS.

.. image:: img/r08_pae_top_congestion.png
   :width: 90%

Clock
-----

The trunk runs from the clock entry at the south center through a root
buffer, a repeater on each half and a branch point between each pair of
partitions to a leaf buffer 20 um below each partition's clock pin, all
``sg13g2_buf_16`` placed by the script and routed with the rule
``clock_trunk`` (twice the minimum width and spacing on every layer). The
top's registers hang on ``clk_top`` and its 15 clock gates on
``clk_gates``, each behind its own buffer on the trunk. Each gate is moved
to the middle of its registers before the trees are built, and the trees
are buffered every 250 um. In a trial on the partition's clock-tree views,
those two changes took the arithmetic lane's gated group from 4.41 to
3.27 ns. The script then delays every gated group, the
ungated registers and both halves of the partition trunk to the latest
group's arrival, in two passes of ``sg13g2_buf_4`` chains.

.. code-block:: text

   pass 1: target 3.342 ns (partition pins plus 2.188 ns inside)
   pass 2: target 3.457 ns (partition pins plus 2.188 ns inside)
   after the chains, mean arrival of the 16 top groups: 3.404 to 3.525 ns
   partitions' registers (pin arrival plus the middle of the view): 3.482 ns
   6_cts: setup WNS +0.019 ns, TNS 0.0 ns (slow); hold WNS +0.047 ns (fast)

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route
     - no overflow, 24.6% of the resources
   * - Setup at global route, slow (ns)
     - -1.488 (global-route estimate, no repair at this stage)
   * - Detailed route, passes 0 to 4
     - 22,730, 6,767, 6,157, 181, 42 violations
   * - Antenna round (after diodes), passes 0 to 3
     - 31,286, 2,147, 1,562, 247 violations
   * - Setup and hold after extraction (func)
     - +2.386 ns slow, -0.215 ns fast

The antenna round made the routing worse at both levels: its diodes went
into the crowded rows and the router's passes started again from a
disturbed database. The next run should repair antennas at global route
where no overflow is left, as the top's global route has none, and keep
the round after detailed routing for the few that remain.
