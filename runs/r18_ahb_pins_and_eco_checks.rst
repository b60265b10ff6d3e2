AHB-Lite pins beside the register file, ECO connectivity and port skew
======================================================================

The top was rebuilt from synthesis in the build folder ``top_c`` at 7
threads, on the partition of record r17, with the AHB-Lite pins moved
(commit 5d82c61). Its ECO ran with the connectivity fix of commit
fb6014a. The port register move of commits 71aabe5 and 5f881ff was
not run to its end.

AHB-Lite pins
-------------

In record r17 the placer put ``u_ahb_regs`` and ``u_cfg_cdc`` below the
first partition, whatever their pins, and the read path from
``ahb_haddr`` to ``ahb_hrdata`` crossed 2.3 mm of strip twice. A fence
beside the pins stopped timing-driven placement. The pins were moved
instead, to where the pair settles: 40 to 390 um east of the first
partition's scan pins (922.72 to 1,272.72 um), which is still west of the
die's center as the floorplan requires. The pair then stays beside them,
``u_ahb_regs`` at median x 926 um and from 16 to 1,919 um in place of 26 to
3,270 um.

.. list-table::
   :header-rows: 1

   * - Stage (slow, flow's estimate)
     - Record r17 (``top_b``)
     - This run (``top_c``)
   * - Placement, hclk group
     - +0.28 ns
     - +2.24 ns
   * - Placement, worst setup
     - -2.441 ns
     - -2.044 ns
   * - Tree, after repair
     - -0.859 / +0.039 ns
     - +0.449 / +0.045 ns
   * - Global route, final estimate
     - -0.339 / -0.045 ns
     - -0.015 / -0.015 ns
   * - Detailed route, markers per pass
     - 27,496, 10,856, 9,719, 1,353, ... 0
     - 21,538, 7,415, 6,680, 327, 27, ... 0
   * - Antenna rounds
     - 191, 16, 4, 1 nets
     - 157, 5, 0 nets

.. image:: img/r18_pae_top_congestion.png
   :width: 100%

ECO connectivity check
----------------------

The ECO on the routed top of record r17 stopped after its reroute:

.. code-block:: text

   [WARNING RCX-0114] Net 155 clk does not start from an iterm or a bterm.
   [ERROR STA-1670] build/top_b/9_eco_check.spef line 113615, syntax error

The reroute had left ``clk`` with no wire on its pins, and the extraction
wrote it with an empty connection section. Commit fb6014a drops such nets
from the check's SPEF and names them as broken. On the failed database
the check named ``clk`` and five trunk nets, and the ECO routed them again
with 0 nets in pieces left. The same ECO then ended at -1.291 ns, because
its reroute took a net of ``u_ahb_regs`` (``_0391_``) on a detour of about
1 mm behind a ``sg13g2_nand3_1``. That database (``top_b``) was not
carried on, since ``top_c`` came out ahead.

On ``top_c`` the ECO inserted 17 slew buffers and 14 hold buffers, its
reroute broke three trunk nets, which the check routed again, and the
flow's timing at 9_eco was +0.444 ns setup and +0.034 ns hold.

Sign-off of the top
-------------------

``signoff run signoff/pae_top.toml`` on ``top_c`` after that ECO:

.. code-block:: text

   FAIL  electrical   fail pending/*: nothing fails under the pending row pae_top:electrical: remove the row
   FAIL  slack        fail pending/*: nothing fails under the pending row pae_top:slack: remove the row
   FAIL  clocks       fail port_skew/func/slow_1p08V_125C/clk: 0.50003 ns (at most 0.5), discards_q[8]$_DFF_PN0_/CLK at 3.631, mean 3.131; 1 of 150 port registers over
   PASS  routing      6 of 6 items passed, 284 s
   PASS  drc          3 of 3 items passed, 1084 s
   PASS  lvs          10 of 10 items passed, 1036 s
   PASS  gatesim      24 of 24 items passed, 784 s
   FAIL  record       fail setup_slack_ns: 0.44382, recorded as -1.5291 (within 0.174)

The routing check was stopped once by an unrelated kill in the first run
and passed when run again alone. The slack and electrical rows were
removed from the pending list. The record check compares with the figures
recorded in record r12 and passes only once a run is recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r17 (no ECO)
     - This run
   * - Setup WNS at slow (ns)
     - -0.580, 8 endpoints, all hclk
     - +0.444
   * - Hold WNS (ns)
     - -0.149 at slow
     - +0.025
   * - Ports without a buffer
     - 2
     - 0
   * - Port registers over 0.5 ns from the mean
     - 0
     - 1 (0.50003 ns)
   * - Cell area (um2)
     - 654,170
     - 630,110
   * - Wire length (um)
     - 
     - 2,841,500
   * - Power over the peak span (mW)
     - 338.33
     - 338.14

.. image:: img/r18_pae_top_routed.png
   :width: 100%

The partition's ECO stage was redone by ``make`` with the changed
``flow/scripts/eco.tcl``. Its ``9_eco.odb`` came out with the same content
as in record r17, so the final stage and the views were left as they
were.

Port skew
---------

``discards_q[8]`` is the last register of scan chain 18 and drives
``scan_out[18]`` through its port buffer. It sits on a far run of the
split leaf ``clkbuf_leaf_49_clk_top``, behind ``clk_leaf_split_16_feed``
and ``clk_leaf_split_16``, which add 0.47 ns to the leaf's 2.93 ns. Commit
71aabe5 moves every register at a top port that sits on such a run onto
the repeater's net, before the ECO's repairs. On this database it finds
exactly ``discards_q[8]``. The ECO run with it stopped before its
repairs, because the pin was moved after the SPEF had been read:

.. code-block:: text

   1 port registers on split clock runs
   moved discards_q\[8\]$_DFF_PN0_/CLK to clk_leaf_split_16_feed_net
   [ERROR EST-0104] inconsistent parasitics state

Commit 5f881ff moves the pin before any parasitics are read and routes
both clock nets again. It was not run in this record, so the routed top
of record r18 is the database of the first ECO, with the port skew miss.

Supply electromigration
-----------------------

``make check-em`` now tests Kirchhoff's current law at both ends of each
Metal1 rail chain over its allowance, and judges the unbalanced ones by a
bound of its own (commit d67a806). On the sign-off files of record r17:

.. code-block:: text

   497 chains over the allowance: 491 unbalanced (the analysis' own currents do not balance), 6 balanced
   unbalanced worst 2.290 at 864.410,151.200-864.670,151.200 (line 30614), 2 resistors; end (864.975, 151.200) 0.2821 mA against 0.0007 mA elsewhere and 0.0001 mA that its cells can draw
   balanced worst 1.247 at 3372.960,234.360-3376.800,234.360 (line 120438), 3 resistors
   VDD        22   4756  67711   0.696    0.0858    0.1540     43  4602.720-4652.880,181.440
   VSS        27   1731  67711   1.098    0.1352    0.1540     38  2069.640-2144.880,170.100
   rail bound: worst ratio 1.100 (at most 1)

The six balanced chains carry 0.12 to 0.154 mA along the rail beside the
partition edge (y 234.36 um) between two via stacks, in parallel with the
grid above. The rail bound takes the whole current of the cells between
two feed vias as passing every point of the span, so it is conservative,
and it misses on VSS, whose feeds are 75 um apart against 25 um for VDD.
The bound does not cover current that the grid pushes along a rail
between feeds, which the six balanced chains show.

Project checks on this run
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-ir``
     - pass, VDD 8.49 mV (0.707%), VSS 7.68 mV (0.640%) at 1.25 x, both
       levels added (top 4.98 and 4.00 mV, partition 1.81 and 2.14 mV)
   * - ``make check-em``
     - fail. Rail bound 1.986 on top VSS at 4,853.52 to 4,928.76 um, y
       238.14, 1.245 on top VDD, 1.100 on the partition's VSS. Six
       balanced top VDD rail chains up to 1.468. 447 unbalanced chains up
       to 3.144 handed to the rail bound. Every strap and via passes.
   * - ``make check-trunk``
     - fail, 46.06 um in 38 segments at minimum width on 13 nets, 28 of
       them pin access (50.11 um in 40 segments in record r17)
   * - ``make check-flat``, ``make views``
     - not run on this database

The strip's rails beside the partitions' south edges (y 234.36 and 238.14
um) carry the largest currents at the top. The VSS feeds there stand
75 um apart. Extra VSS straps in the strip, as the VDD rails already
have, would cut the span and its bound to a third; that is a change to
both levels' grids and was not made in this run.
