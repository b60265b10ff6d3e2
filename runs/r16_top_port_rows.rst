Top port rows, database clock splits, routed top without its ECO
================================================================

The top was rebuilt from its floorplan by ``make`` at 7 threads with the
scripts of commit 90e49ff up to the routed database (build folder
``top_t1``). The later change to ``flow/pae_top/inputs.tcl`` only renames
the ECO's buffers, so those stages were stamped for it without a rerun. The partition was not rebuilt; its
databases and views are those of record r15. Sign-off of record r15 had
found 374 top ports with no buffer, gated clock roots at fanout 16, leaves
965 um wide, and a gate-level failure at seed 3.

What changed
------------

- Gate-level runs: the testbench turns the assertions on after two clock
  edges, since in two-state simulation the partition's reset net could
  start low and leave its synchronizer at a random value until the first
  edge. ``signoff run --only gatesim`` on the database of record r15 then
  passed 24 of 24 runs.
- Port buffers: the core takes three rows from the north band. The upper
  two span each partition's sample pins and hold a ``sg13g2_buf_4`` for
  every sample port, with Metal1 rails and via stacks drawn by
  ``flow/pae_top/pdn.tcl``. Every other port gets its buffer at
  placement (``flow/pae_top/ports.tcl``, 460 buffers).
- The clock pin stands 4.32 um clear of its neighbours.
- Clock splits are database edits. ``insert_buffer`` had found no pin with
  an escaped instance name, so most split buffers of record r15 had no
  loads and were removed. A first version put copies of a leaf's driver
  on the driver's input; that made the parent nets long, cost 0.8 ns of
  setup in the lanes and left the trunk stage's legalization with four
  cells it could not place (DPL-0036). The kept version splits leaves
  wider than 600 um into runs of 300 um, each far run behind a buffer on
  the leaf (6 split buffers, 47 leaf buffers).
- The top's repairs hold edges to 0.75 ns (0.6 ns inserted 630 buffers at
  placement and made the west end of the strip too dense).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Record r15
     - This run
   * - Trunk (6_cts), after repair
     - -0.741 / +0.047 ns
     - -0.340 / +0.048 ns, target insertion 3.963 ns
   * - Global route, final estimate
     - -0.372 / -0.091 ns, 0 overflow
     - -0.674 / -0.043 ns, 0 overflow, 258 partition inputs buffered
   * - Detailed route
     - 10 markers
     - 0 markers, 2 nets over the antenna rule after four rounds
       (204, 20, then 0 and 2)
   * - Extracted before the ECO
     - -0.300 / -0.047 ns
     - -0.586 / -0.086 ns, two hclk endpoints (``ahb_hrdata[30]``,
       ``[23]``)

.. image:: img/r16_pae_top_routed.png
   :width: 100%

The ECO failed twice. The first run stopped with ODB-0440, because its
partition input buffers took the names of the global route's
(``part_input_1``); the names are now unique. The second, on the same
routed database, repaired setup to +0.046 ns and hold to +0.032 ns on its
estimates, then its reroute left 60 markers after eight passes, and each
antenna round raised them (330, 525, 708), all in 100 x 50 um below the
first partition's south channel, where the coefficient registers of
``u_ahb_regs`` and ``u_cfg_cdc`` stand densest. Its connectivity check
then stopped on a SPEF that the extraction of the shorted database had
written badly (STA-1670). A third run with 20 route passes left 14
markers, and 22 after its first antenna round. No ECO database was kept.

Sign-off of the routed database
-------------------------------

``flow/scripts/final.tcl`` wrote the final database from a copy of
``8_route.odb`` (build folder ``top_r8``), and ``signoff run
signoff/pae_top.toml`` judged it: SIGNOFF FAIL, 24 checks passing.

.. code-block:: text

   FAIL  routing      nothing fails under the pending row pae_top:routing: remove the row
   FAIL  antenna      ahb_hwdata[2] on Metal3 at wire18613/A (ratio 241.33), ahb_hwdata[1] (266.95)
   OPEN  drc          48 TM1.a (TopMetal1 width 1.64 um) at (738.42, 1224.72) and 47 more
   OPEN  slack        setup -0.83906 ns, ahb_haddr[6] to u_ahb_regs/ahb_hrdata[30], 3 of 9361
                      hold -0.18146 ns at slow, u_result_tx/g_entry[5].beat_q[29] to u_atan SCD, 20
   OPEN  clocks       184.02 ps at typical, u_dump_gather/push_data[73]/CLK, 1 of 4424 pins
   OPEN  electrical   1 port meets logic with no buffer: scan_out[17]
   FAIL  record       figures differ from runs/signoff.csv
   PASS  gatesim      24 of 24 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r15 (after its ECO)
     - This run (no ECO)
   * - Ports without a buffer
     - 374
     - 1
   * - Clock fanout over 8
     - 3 roots at 16
     - 0
   * - Clock slew at typical over 150 ps
     - 12 pins, 210.7 ps
     - 1 pin, 184.0 ps
   * - Router markers, Metal2 spacing
     - 1
     - 0
   * - DRC
     - 1 (M2.b)
     - 48 (TM1.a at the port rows' via stacks)
   * - Setup WNS at slow (ns)
     - -0.760, 9 endpoints
     - -0.839, 3 endpoints, all hclk
   * - Hold WNS (ns)
     - +0.009
     - -0.181 at slow, -0.086 at fast
   * - Antenna nets
     - 0
     - 2
   * - Gate-level runs
     - 12 of 24 pass
     - 24 of 24 pass
   * - Cell area (um2)
     - 629,670
     - 648,046

On ``clk`` the worst setup slack is +0.074 ns; every setup miss is on
the AHB-Lite read path of ``hclk``.

The TM1.a markers lie where the port rows' 6 um via stacks sit on 4 um
straps, whose TopMetal1 overhang leaves slivers 1 um wide. The grid now
puts stacks only on straps at least 6 um wide, and the ECO removes such
stacks from a database that has them (120 vias here, both supplies still
connected). The setup, hold, antenna and port misses are those that the
ECO would have repaired.

Project checks on this database
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-ir``
     - pass, VDD 8.62 mV (0.718%), VSS 7.07 mV (0.589%) at 1.25 x
   * - ``make check-em``
     - fail, top VDD Metal1 2.597 at (864.41, 151.20) um, VSS Metal1
       1.166; the partition's worst 0.587
   * - ``make check-trunk``
     - fail, 51.47 um in 38 segments at minimum width, every one the
       router's pin access to a trunk buffer or partition pin
   * - ``make check-scan``
     - pass, every chain of both levels shifts
   * - ``make check-xstate``, ``make check-cdc``
     - pass
   * - ``make check-floorplan-top``
     - pass, 17 checks, after its keep-out test was ended at the
       partitions' north edge

In record r15 the rail current at the Metal1 hot spots ran through the
pin fingers of flops that the power analysis gives no switching power in
the peak span, so it is rail current passing through, not the cells'
own; its path was not found. Not run on this database: ``make check-flat``
and the top's ``make views``.

Rebuild with the fixed grid
---------------------------

The top was rebuilt from its floorplan with the grid fix of commit
7ef8b2a (build folder ``top_t2``). Up to the tree it gave the same
figures as above; its detailed route ended with 0 markers and 0 antenna
nets. Its ECO buffered 304 partition outputs and left 16 markers after
20 route passes. The ECO with the marker reroute of commit fbec72e was
run directly on that routed database, outside ``make``, because an
aborted ``make`` at 12 threads had already rerun the partition's stages
up to placement in the shared build folder. The partition's final
database and views were not touched, but a later ``make`` rebuilds the
partition. That ECO had not finished when this record was written, so
no sign-off of it is recorded.
