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

Routed top with the leaf repeaters
----------------------------------

The build at commit a801c15 was stopped in its first antenna round to
free its cores. The build at commit 60e8d51 (``top_b``) needed four
antenna rounds, each a whole reroute of the top (track assignment over all
335,821 guides). They found 191, 16, 4 and 1 nets over the rule, and each
reroute ended with 0 markers, in 2 h 20 min. Its ECO was stopped for time,
so ``flow/scripts/final.tcl`` wrote the final database from a copy of
``8_route.odb`` (build folder ``top_b_r8``) and ``signoff run
signoff/pae_top.toml`` judged it.

.. code-block:: text

   FAIL  antenna      fail pending/*: nothing fails under the pending row pae_top:antenna: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row pae_top:drc: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row pae_top:clocks: remove the row
   OPEN  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[17], scan_out[17]
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.57986 ns, ahb_haddr[6] to u_ahb_regs/ahb_hrdata[30]$_DFF_PN0_/D; 8 of 9361 endpoints miss
                      fail hold/func/slow_1p08V_125C: -0.14881 ns, u_result_tx/g_entry[4].beat_q[41]$_DFF_PN0_/Q to u_dump_gather/push_data[41]$_DFFE_PN0P_/SCD; 16 of 9140
                      fail hold/func/fast_1p32V_m40C: -0.081341 ns, u_result_tx/g_entry[5].beat_q[114]$_DFF_PN0_/Q to g_lane[0].u_atan/stage_q[224]$_DFF_PN0_/SCD; 24 of 9140
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed

The three pending rows whose checks now pass were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r16 (no ECO)
     - This run (no ECO)
   * - Clock pins over 150 ps at typical
     - 1, 184.0 ps
     - 0
   * - DRC
     - 48 (TM1.a at the port rows' via stacks)
     - 0
   * - Antenna nets
     - 2
     - 0
   * - Ports without a buffer
     - 1
     - 2 (``scan_in[17]``, ``scan_out[17]``)
   * - Setup WNS at slow (ns)
     - -0.839, 3 endpoints, all hclk
     - -0.580, 8 endpoints, all hclk
   * - Hold WNS (ns)
     - -0.181 at slow, -0.086 at fast
     - -0.149 at slow, -0.081 at fast

.. image:: img/r17_pae_top_routed.png
   :width: 100%

Project checks on this database
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-ir``
     - pass, VDD 8.64 mV (0.720%), VSS 7.27 mV (0.606%) at 1.25 x, both
       levels added (top 5.11 and 3.67 mV as run)
   * - ``make check-em``
     - fail, top VDD Metal1 2.290 at (864.41, 151.20) um, the place of
       record r16's worst, VSS Metal1 1.146; the partition's worst 0.587
   * - ``make check-trunk``
     - fail, 50.11 um in 40 segments at minimum width on 16 trunk nets, 32
       of them the router's pin access

Power over the peak span was 338.33 mW.

Not finished
------------

The top's ECO, which would repair the setup, hold and port misses above,
was not run on this database. Not run on it: ``make views``, ``make
check-flat``, ``make check-scan``, ``make check-xstate`` and ``make
check-cdc``.
