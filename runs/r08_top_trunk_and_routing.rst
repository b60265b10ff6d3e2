Top clock trunk and first routing of the top
============================================

The top was built from the partition's final views (record r07) through
``trunk.tcl``, ``groute.tcl``, ``droute.tcl`` and ``final.tcl`` at 7
threads. The partition's slow view gives an internal insertion of 1.503 to
1.905 ns at its clock pin.

Two earlier top runs were discarded. The first used views written from the
partition's globally routed database with placement parasitics, which put
the internal insertion at 1.94 to 2.44 ns, 0.43 ns above the routed one,
so its trunk was matched to the wrong target. The second, on the final
views, named four trunk buffers like the nets that they drive
(``clk_trunk_west`` and others), and Yosys and Icarus rejected its netlist.
``trunk.tcl`` now names the buffers ``clk_repeat_*`` and ``clk_split_*``.
The kept run was made from the second run's placed database with the
renamed buffers, so its stages 6 to 8 have no stamps, and ``make
final-top`` builds them again.

.. image:: img/r08_pae_top_congestion.png
   :width: 90%

.. image:: img/r08_pae_top_routed.png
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

   pass 1: target 3.311 ns (partition pins plus 1.704 ns inside)
   pass 2: target 3.463 ns (partition pins plus 1.704 ns inside)
   after the chains, mean arrival of the 16 top groups: 3.418 to 3.542 ns
   partitions' registers (pin arrival plus the middle of the view): 3.488 ns
   6_cts: setup WNS +0.037 ns, TNS 0.0 ns (slow); hold WNS +0.048 ns (fast)

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route
     - no overflow, 25.3% of the resources
   * - Setup at global route, slow (ns)
     - -1.002 (global-route estimate, no repair at this stage)
   * - Detailed route, passes 0 to 4
     - 22,021, 6,794, 6,278, 249, 35 violations
   * - Antenna round (431 nets), passes 0 to 3
     - 25,764, 2,495, 1,993, 267 violations
   * - Setup and hold after the flow's extraction (func)
     - +2.287 ns slow, -0.107 ns fast

The antenna round made the routing worse at both levels: its diodes went
into the crowded rows and the router's passes started again from a
disturbed database. The next run should repair antennas at global route
where no overflow is left, as the top's global route has none, and keep
the round after detailed routing for the few that remain.
