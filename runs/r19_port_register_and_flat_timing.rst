Port register on a split run, flat timing and a clean rebuild
=============================================================

The routed top of record r18 (``top_c``, scripts of commit 5d82c61, 7
threads) was taken through three ECO variants for the one register that
missed the port skew, each from the same ``8_route.odb``. The flat timing
check was run for the first time since record r12. In parallel, ``make
signoff`` was started from a clean clone of commit 6df7eb4 in a build
folder of its own.

Port register on a split run
----------------------------

``discards_q[8]`` ends scan chain 18 and drives ``scan_out[18]``. It sits
on the far run of ``clk_leaf_split_16``, whose feed repeater
``clk_leaf_split_16_feed`` stands 900 um east of the run, at x 4,806 um.

.. list-table::
   :header-rows: 1

   * - ECO (commit)
     - Clock of ``discards_q[8]``
     - Arrival at slow
     - Sign-off ``clocks``
   * - r18 (fb6014a)
     - far run of the split leaf
     - 3.631 ns, mean 3.131
     - port skew 0.50003 ns (limit 0.5)
   * - ``top_c`` (5f881ff)
     - the repeater's net, at its far end
     - 3.436 ns
     - port skew passes; clock pin edge 212.23 ps at typical (limit 150)
   * - ``top_d`` (2f76cc1)
     - ``sg13g2_buf_4`` at that net's end
     - 3.677 ns
     - port skew 0.54601 ns
   * - ``top_e`` (418f6de)
     - ``sg13g2_buf_4`` beside the register, fed in parallel with
       ``clkbuf_leaf_48_clk_top`` from ``clknet_4_14__leaf_clk_top``
     - 3.362 ns
     - pass; clock pin edge 41 ps at typical

The repeater's net carries a 263 ps edge at slow where it ends, so any
buffer fed from there adds about 0.24 ns. The last variant takes the
clock from the input net of the nearest ungated leaf buffer, which has
four loads, and the leaf's own registers see 3.32 ns. The ECO's own
figures at 9_eco were:

.. code-block:: text

   top_c: setup WNS 0.444 ns, TNS 0.0 ns (slow); hold WNS 0.034 ns (fast)
   top_d: setup WNS 0.424 ns, TNS 0.0 ns (slow); hold WNS 0.036 ns (fast)
   top_e: setup WNS 0.443 ns, TNS 0.0 ns (slow); hold WNS 0.034 ns (fast)

Each ECO inserted 17 slew buffers and 14 hold buffers and rerouted
about 140 nets to zero router markers. The antenna rounds were 3, 1 and 0
nets in ``top_d`` and ``top_e``.

.. image:: img/r19_pae_top_routed.png
   :width: 100%

Sign-off of the top
-------------------

``signoff run signoff/pae_top.toml`` on ``top_e`` first gave every
check a pass but two: ``clocks`` failed only because nothing failed under
the pending row ``pae_top:clocks``, and ``record`` compared with the
figures of record r12. The row was removed, and the run with ``--record``
(commit 418f6de, pending list of this record) gave:

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 681 s
   SIGNOFF PASS pae_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r18 (``top_c``, first ECO)
     - This run (``top_e``)
   * - Setup WNS at slow (ns)
     - +0.444
     - +0.443
   * - Hold WNS (ns)
     - +0.025
     - +0.024
   * - Worst port skew (ns)
     - 0.50003
     - under 0.5, ``discards_q[8]`` at 0.231
   * - Cell area (um2)
     - 630,110
     - 630,121
   * - Wire length (um)
     - 2,841,500
     - 2,841,580
   * - Power over the peak span (mW)
     - 338.14
     - 338.14

``runs/signoff.csv`` now holds these figures for ``pae_top``.

Flat timing
-----------

``make check-flat`` read the hand-off views of ``top_e`` (top SPEF and
SDC written from its final database) and of the partition of record r17.
The damaged SPEF, the stale view and the damaged SDC failed as they must.
The same check on ``top_d`` gave a skew of 1.013 ns.

.. code-block:: text

   flat: target missed: clk skew across the hierarchy 0.995 ns at slow (func) exceeds 0.8 ns
   flat: target missed: view slow max_clock_tree_path: 4 of 8 differ from flat timing by more than 50 ps, worst -106.4 ps at u_part1/clk (fall)
   flat: target missed: view typ max_clock_tree_path: 4 of 8 differ from flat timing by more than 50 ps, worst -63.9 ps at u_part1/clk (fall)

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r12
     - This run
   * - Setup, flat, slow
     - -1.529 ns
     - +0.082 ns (``u_part0/u_rotate``)
   * - Hold, flat, slow and fast
     - -0.093 ns
     - +0.024 and +0.022 ns
   * - clk insertion, slow
     - 3.822 ns
     - 3.888 ns (an SRAM clock pin in ``u_part1``)
   * - Skew across the hierarchy, slow and fast
     - 0.569 and 0.318 ns
     - 0.995 and 0.463 ns
   * - View arcs over 50 ps (inputs, outputs)
     - 572 of 1,000 inputs at slow
     - 0 of 1,000 and 0 of 1,884 at every corner
   * - View clock tree paths over 50 ps
     - 105.5 ps at ``u_part0/clk``
     - 4 of 8 at slow and typical, all falling max paths

The top's sinks reach the clock at 2.894 to 3.782 ns at slow, the
partitions' at 3.33 to 3.89 ns. The trunk stage had matched every top
group to the partitions at 3.73 to 3.83 ns on placement estimates. After
extraction the group means lie between 2.77 ns (``u_result_tx``
entry 4) and 3.45 ns (``u_mbist_ctrl``), and the ungated group alone
spreads from 2.91 to 3.65 ns. The match must be made again on the
extracted wires, leaf by leaf, in the ECO; this was not done here.

The falling max clock tree path of the views is 103 to 107 ps shorter
than flat timing at slow on all four partitions, while the rising one is
within 44 ps. The views are written with an ideal edge at ``clk``.

The first run named the top's four hand-off SDCs unreadable alone,
because they hold ``set_max_transition 0.75 [current_design]``. That
query is standard SDC, and commit 9fe6976 accepts it.

Clean rebuild
-------------

``make signoff THREADS=7`` ran from a clean clone of commit 6df7eb4,
with its own build folder, in 319 minutes. It ended with status 2,
because the top's sign-off failed.

.. code-block:: text

   SIGNOFF PASS pae_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  clocks       fail slew/func/typ_1p20V_25C: 170 ps (at most 150), discards_q[8]$_DFF_PN0_/CLK; 1 of 4424 pins over
   FAIL  record       fail setup_slack_ns: 0.48586, recorded as -1.5291 (within 0.174)
   SIGNOFF FAIL pae_top (not signed off): 28 passed; failed: record; open: clocks
   project checks: 6 passed, 3 open, 0 failed

The partition came out with the same placed, routed, ECO and final
databases and the same views as in record r17, byte for byte, and the
same sign-off figures (setup +0.082 ns, hold +0.030 ns, 81.79 mW). The
top's floorplan, grid and placement were also identical to ``top_c``.
From the repair stage on its database differs: detailed routing counted
69,587 components against 69,580, with the same timing at the tree stage.
The cause was not found. Its ECO was that of commit 5f881ff, so the clock
edge of ``discards_q[8]`` failed as in ``top_c`` (170 ps here, 212 ps
there). Setup +0.486 ns, hold +0.030 ns, power 338.14 mW.

.. list-table::
   :header-rows: 1

   * - Project check
     - Clean rebuild (6df7eb4)
   * - ``check-scan``, ``check-xstate``, ``check-cdc``
     - pass
   * - ``check-floorplan``, ``check-floorplan-top``
     - pass
   * - ``check-ir``
     - pass, VDD 8.52 mV (0.710%), VSS 7.69 mV (0.641%)
   * - ``check-flat``
     - open: skew 0.954 ns at slow, falling clock tree path 103 ps short,
       and the top's SDCs named for ``current_design`` (fixed in 9fe6976)
   * - ``check-em``
     - open: rail bound 1.939, balanced rail chains up to 1.468
   * - ``check-trunk``
     - open: 12 of 14 trunk nets with segments at minimum width

Project checks on ``top_e``
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-ir``
     - pass, VDD 8.49 mV (0.707%), VSS 7.68 mV (0.640%)
   * - ``make check-em``
     - fail. Rail bound 1.948 on top VSS at 4,853.52 to 4,928.76 um, y
       238.14, 1.251 on top VDD, 1.100 on the partition's VSS; balanced
       top VDD rail chains up to 1.468; 447 unbalanced chains handed to
       the rail bound. Every strap and via passes.
   * - ``make check-trunk``
     - fail, 42.81 um in 41 segments at minimum width on 13 nets, 30 of
       them pin access
   * - ``make check-flat``
     - fail, see above

Not run in this record: the project's checks on ``top_c`` and ``top_d``
other than ``make check-flat``, and a release. The supply grid and the
trunk were not changed.
