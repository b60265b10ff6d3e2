Rebuild from an empty build folder, clock leaf repeaters
========================================================

The build machine was replaced, so both levels were rebuilt by ``make``
from an empty build folder at the default 7 threads. The partition was
built with the scripts of commit a801c15, whose ECO change leaves the
partition's path as it was. The top was built twice from synthesis on the new
partition views, side by side: with the scripts of commit a801c15 (build
folder ``pae_top``) and with those of commit 60e8d51 (build folder
``top_b``).

Partition
---------

The rebuild gave the databases and figures of record r15 again, and
sign-off passed with its figures equal to ``runs/signoff.csv``.

.. code-block:: text

   8_route: 0 router markers, 0 nets over the antenna rule
   7 macro outputs buffered
   4 ports buffered
   51 sample inputs delayed
   router markers: 0 before, 0 after
   setup WNS 0.082 ns, TNS 0.0 ns (slow); hold WNS 0.030 ns (fast)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pae_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r15
     - This run
   * - Setup WNS at slow (ns)
     - +0.082
     - +0.082
   * - Hold WNS at fast (ns)
     - +0.030
     - +0.030
   * - Cell area (um2)
     - 535,097
     - 535,097
   * - Power over the peak span (mW)
     - 81.79
     - 81.789

Top: ECO search of partition outputs
------------------------------------

The ECO of record r16 buffered 304 partition outputs whose load exceeded
0.064 pF, the SRAM outputs' limit, although the partition's timing views
give their outputs no capacitance limit and sign-off had found none over a
limit. These buffers crowded the strip below the first partition's
channel, where its reroute kept its markers. Commit a801c15 searches the
top's partition outputs against their own limits, so the ECO now buffers
none of them. The partition's search of its SRAM outputs is unchanged,
and its ECO gave the figures above with it.

Top: clock leaf repeaters
-------------------------

The pin over the clock slew limit in sign-off of record r16,
``u_dump_gather/push_data[73]/CLK`` at 184 ps at typical, sat on the leaf
``clknet_leaf_58_clk_top``. The tree stage's leaf split had put the
buffers of its two far runs amid those runs and fed them from the leaf, so
the leaf ran from x = 2,668 to 4,164 um with 0.353 pF of wire. Two changes
were judged on the tree stage's placement estimate at slow.

.. list-table::
   :header-rows: 1

   * - Far run fed from
     - Worst register clock pin (ns)
     - Pins over 0.2 ns
   * - The leaf, buffer amid the run (commit a801c15)
     - 0.270, ``push_data[73]``
     - 5
   * - A buffer beside the driver, driving the run's sinks
     - 0.532, ``u_dump_gather/tag_slot_q[5]``
     - 7
   * - A repeater beside the driver, then a buffer amid the run (commit 60e8d51)
     - 0.191, ``u_result_tx/g_entry[2].beat_q[28]``
     - 4

The four pins over 0.2 ns left are the hclk clock gates of ``u_cfg_cdc``
(0.334 ns), which record r16's sign-off did not find over the limit at
typical. Commit 60e8d51 keeps the third form, with 86 leaf buffers in
place of 47.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit a801c15 (``pae_top``)
     - Commit 60e8d51 (``top_b``)
   * - Tree (6_cts), after repair
     - -0.340 / +0.048 ns
     - -0.859 / +0.039 ns, all of the miss on the hclk read path
   * - Global route, final estimate
     - -0.675 / -0.045 ns, 0 overflow
     - -0.339 / -0.045 ns, 0 overflow
   * - Detailed route, before the antenna rounds
     - 0 markers
     - 0 markers
   * - First antenna round
     - 207 nets over the rule; the reroute had 321 markers after 12 passes
     - 191 nets over the rule; the reroute had 416 markers after 5 passes

.. image:: img/r17_pae_top_congestion.png
   :width: 100%

In both builds the worst setup path is the AHB-Lite read, from
``ahb_haddr`` to ``u_ahb_regs/ahb_hrdata``, and the miss moves between
-0.34 and -0.86 ns with the repairs. The placer puts the register file
and its crossing (``u_ahb_regs``, 3,124 cells, and ``u_cfg_cdc``, 4,667
cells) below the first partition, median x 898 and 935 um, 2.3 mm west of
the AHB-Lite pins at x 2,905 to 3,255 um. The register file's pins lead
to ``u_cfg_cdc`` (2,067 of them) far more than to the ports (about 100),
so nothing draws the pair toward its pins. The read path then crosses
about 4.6 mm of strip and takes 8.2 ns of the 9.4 ns that it has.

A fence for ``u_ahb_regs`` from 2,600.64 to 3,290.64 um beside the pins
was tried in a separate checkout. The exclusive form would have kept the
port buffers and the repair buffers of its nets out of the fence. The
inclusive form stopped timing-driven placement in its first repair:

.. code-block:: text

   AHB-Lite slave: 2349 cells fenced from 2600.64 to 3290.64 um
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [CRITICAL RSZ-2008] buffering pin u_ahb_regs/_3464_/Y: wire step options empty

The fence was not kept.

Not finished
------------

The antenna rounds of both top builds were still rerouting when this
record was written, so neither reached its ECO, and no sign-off of the top
is recorded here. The top's figures in the README remain those of record
r16. The effect of commits a801c15 and 60e8d51 on the routed top, its
ECO and sign-off's clock check is therefore not measured. Not run on these
builds: ``make views``, ``make check-flat``, ``make check-em``,
``make check-ir`` and ``make check-trunk``.
