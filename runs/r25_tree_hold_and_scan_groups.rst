Hold buffers in the strip's west end
====================================

Record r24's top reached 0 router markers, but its ECO began with 1,035
slew, capacitance or fanout violators (record r22: 142) and could not
place or route its repairs in the strip's west end. This record finds
where those violators came from, changes the top's tree stage and scan
stitching, and lays the top out again from its floorplan with the RTL of
record r23.

Where the violators came from
-----------------------------

Measured on record r24's build with the placement estimate, the repair
stage's database has 3 slew, capacitance or fanout violators and the tree
stage's has 316. The tree stage's hold repair found 1,880 endpoints and
inserted 1,380 hold buffers, and the legalization after it moved cells by
6.0 um on average and one by 1,177 um:

.. code-block:: text

   [INFO RSZ-0046] Found 1880 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1380 hold buffers.
   average displacement        6.0 u
   max displacement         1177.0 u

The crossing's four hold registers of 160 bits each capture the shadow
words on their own gated fabric clock. The tree builder balanced the
twenty shadow words' gates against them only coarsely: at the fast
corner a shadow word's register saw its clock at 0.684 ns and the hold
register it feeds at 0.857 ns, so nearly every one of the 640 inputs
needed a buffer. On the scan side, 624 of the 627 buffered chain steps
in the result buffer and the crossing joined two flops behind different
clock gates, because each chain snaked through its strip by location
across the gated groups.

Most of these buffers sit in the strip's west end, whose rows were
already 85% to 100% full after the tree (record r24). In record r24's
routed database, timed on the ECO's extraction, the worst slews, up to
4.56 ns, lie on nets of two to ten pins there that span 300 to 1,100 um,
many of them driven by a ``sg13g2_buf_1`` of the placement stage's
repair. How much of that spread the legalization caused was not
measured.

Changes
-------

- Commit c954403 delays each gated group of the fabric clock at its gate
  to the latest group's mean arrival in the tree stage, as the stage
  already did for the core clock, and regroups each of the top's four
  chains gate by gate after stitching (each gate's flops keep their order
  along the chain, and the gates follow the order of their first flop).
- Commit cec0930 makes the detailed route stage read its extraction back
  before it times the database (Design review, IR-33). On record r24's
  routed top the stage had reported setup +1.201 ns and hold -0.260 ns
  with no wires at all. The same extraction read back as SPEF gives
  -1.296 ns and -0.094 ns.

Judged at the tree stage, from the same power grid (commit c954403, in a
build folder of its own at 6 threads, then with the same figures in the
build at 12 threads, from which the table below is read):

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r24
     - This record
   * - Hold endpoints found
     - 1,880
     - 654
   * - Hold buffers inserted
     - 1,380
     - 247
   * - Legalization after hold repair, average and largest move
     - 6.0 um, 1,177 um
     - 0.7 um, 186 um
   * - Slew, capacitance and fanout violators after the stage, placement
       estimate
     - 316
     - 96
   * - Setup and hold at the stage's end
     - -0.236 ns, +0.014 ns
     - -0.199 ns, +0.050 ns

The fabric clock's first pass found the shadow words' gates at 1.464 to
1.578 ns (slow, mean of each group) and the hold registers' gates at
1.774 to 1.811 ns. Two or three sg13g2_buf_4 at each shadow word's gate
brought them to 1.79 to 1.93 ns. A first version of the change, which
took the latest group after the first pass as its second target, also
delayed the hold registers' gates in its second pass, and 144 of their
inputs kept a hold buffer; the committed version keeps the first target.
The hold buffers by load, from the tree stage's database:

.. list-table::
   :header-rows: 1

   * - Loads
     - Record r24
     - This record
   * - ``u_cfg_cdc`` data inputs (the hold registers)
     - 634
     - 0
   * - ``u_result_tx`` scan data inputs
     - 433
     - 11
   * - ``u_cfg_cdc`` scan data inputs
     - 175
     - 0
   * - all others
     - 138
     - 236

The west end stays full: in 100 um steps from x 0 to 1,300 um its rows
are 82% to 98% full after the tree stage, against 85% to 102% in record
r24.

Global route
------------

.. code-block:: text

   first route:        Total 2064318 486126 23.55%   0 / 0 / 0
   setup WNS -0.633 ns, TNS -6.8 ns (slow); hold WNS -0.044 ns (fast)
   repair: 123 slew violations, 87 buffers in 90 nets, 21 hold buffers
   legalization:       max displacement 136.7 u, then 145.7 u
   after the repair:   Total 2064318 505499 24.49%   4 / 1 / 68
   setup WNS -0.843 ns, TNS -2.0 ns (slow); hold WNS -0.056 ns (fast)

Record r24 ended the stage at overflow 20 and setup -1.127 ns, with
moves of up to 182.6 and 239.9 um. The overflow of 68 lies in gcells one
or two tracks over their capacity, along the register file and the
crossing between x 700 and 1,000 um, where the 640 shadow nets run east
and west, and under the first partition's input pins.

Detailed route
--------------

The first pass took 2 h 12 min at 12 threads (record r24: 66 minutes)
and stopped at its limit of 30 passes with 5 markers. From the tenth
pass on, the markers lay almost all in one corner of the register file,
x 710 to 745 um and y 120 to 150 um: shorts and spacing faults of signal
wires, most of them against VDD or VSS on Metal2. That corner's cells fill 97% of its
rows and have 0.33 signal pins per um2, against 0.16 at 64% in the
middle of the strip (x 2,000 um), and it is the corner where the global
route overflowed. While the router worked there, it used about 1.4 of
its 12 threads (CPU time over elapsed time), and each pass took 5 to 10
minutes.

.. code-block:: text

   passes 0, 5, 10, 15, 20, 25: 34,870, 535, 129, 43, 29, 27 markers
   [INFO DRT-0199]   Number of violations = 5.
   Total wire length = 3715228 um.
   [INFO DRT-0267] cpu time = 07:10:37, elapsed time = 02:11:57

Changes judged and rejected
---------------------------

Each ran from the same power grid in a build folder of its own, with a
copy of the placement stage.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Two sites of padding on every cell of the register file and the
       crossing for the global placement (``set_placement_padding
       -instances``)
     - The placed rows' fill by 100 um bin stayed within 0.02 of the
       stage without it (0.86, 0.77, 0.70, 0.77 ... from x 0): the
       global placer did not take the padding. Not pursued.
   * - One site of padding on the 4,681 logic cells of the register file
       and the crossing for the placement stage's legalization
     - Legalization moved cells up to 110.6 um. The global route after
       the repair overflowed by 75 (68 without), with setup -1.474 ns
       (-0.843 ns without). Rejected.

Antenna rounds
--------------

Each round ran in a session of its own, as the stage runs them:

.. code-block:: text

   round 1: 146 diodes on 143 nets, trunk rerouted; 4,355, 438, 341, 70,
            55, 51, 51, 7, 6, 6, 6, 6, 6, 5, 5, 5, 5, 5 markers
   round 2: 20 diodes on 19 nets, trunk rerouted; 903, 189, 164, 8, 7,
            7, 6, 6, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5 markers
   round 3: 10 diodes on 10 nets, trunk rerouted; 667, 58, 60, 20, 20,
            9, 8, 8, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6 markers
   round 4: 7 diodes on 6 nets, trunk rerouted; 357, 115, 103, 14, 12,
            12, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4 markers
   round 5: 3 nets (4 gate pins) over the rule; writes 8_route.odb
   8_route: setup WNS -1.017 ns, TNS -1.8 ns (slow); hold WNS -0.108 ns (fast)

Round 1's five markers lie within x 715 to 722 um and y 126 to 140 um:
four shorts of signal wires to VSS on Metal2 and Metal4, and one between
two signal nets. Round 2 ended with the same five. The stage ended with
4 markers and three nets over the antenna rule, at the scan data pin of
``u_cfg_cdc/g_hold[2].words_q[15]``, the data pin of
``u_result_tx/res_data[36]`` and a clock pin of a shadow word. Its timing
line is now read on the extraction (nominal capacitance, both corners).
The rounds took 2 h 31 min after the first pass.

.. image:: img/r25_pae_top_route.png
   :width: 100%

Of round 1's 146 diodes, 34 lie more than 50 um from the nearest other
cell on their net (median 13.4 um, farthest 129 um), about the share of
record r24 (36 of 158). The rounds still place each diode at the nearest
free site.

The markers in the ECO
----------------------

Commit 46a8358 lets the ECO free the cells under the router's markers:
each gets a site of padding on each side for the ECO's legalization, the
cells within 12 um of a marker along its rows stay free, and the nets of
the cells that move are routed again. A routed top with markers no
longer passes through the ECO unchanged. Tried by hand on a copy of the
first round's database, at 4 threads, before the commit: the five
markers lay under 10 cells, 67 cells were left free, the legalization
moved 18 of them, and the reroute of their 37 nets ended at no marker:

.. code-block:: text

   markers: 5
   moved 18 cells, rerouting 37 nets
   1059, 264, 242, 101, 55, 25, 25, 7, 5, 5, 5, 0 markers

The ECO stage then ran on this build at commit 46a8358. On its own
extraction (capacitance scaled to each corner) it began at setup
-1.867 ns, hold -0.081 ns and 603 slew, capacitance or fanout violators
(record r24: 1,035). It resized 124 cells, inserted 77 buffers and 142
hold buffers, and its legalization placed every cell, with the 10 cells
under the 4 markers padded and 67 beside them free. Its incremental
global route of the 859 touched nets again overflowed:

.. code-block:: text

   413 cells added, resized or moved, 0 removed, 966 nets touched
   [INFO GRT-0009] rerouting 859 nets.
   Total          1527408        101010            6.61%            18 / 20 / 13201
   [INFO DRT-0199]   Number of violations = 50708.

Its detailed route went from 50,708 to 24,064 and 18,333 markers, and
after its third pass, with 15,567 left, the router found the clock
trunk's nets in pieces and the session ended with a segmentation fault:

.. code-block:: text

   Error: clk 1 pin not visited #guides = 10
   Error: clk_trunk_east 2 pin not visited #guides = 29
   Error: clk_trunk 4 pin not visited #guides = 195
   Error: checkConnectivity break, net clk
   eco_rounds.sh: line 13: Segmentation fault

Record r24's trunk came apart in the same way when one of its nets was
rerouted alone (DRT-0206). Whether this ECO's 966 touched nets included
trunk nets was not checked, and why its reroute begins from so many
markers was not examined. The top of this record therefore has no ECO'd database and
was not signed off.

Stamps
------

Commits cec0930 and 46a8358 change ``flow/scripts/droute.tcl`` and
``flow/scripts/eco.tcl``, which are inputs of the partition's detailed
route and ECO stages as well. Neither change alters what those stages
write for the partition: the detailed route stage writes its database
before the changed lines, and the partition's routed database has no
marker, so the new ECO step frees and pads nothing. Their stamps were
therefore written for the new inputs without running the stages again
(``flow/scripts/stage.sh`` with the command left out), and the
partition's databases and views stay those signed off in record r24.
The top's detailed route stage began at commit c954403, and its antenna
rounds, each a session of its own that reads the script again, run with
commit cec0930's final step.

``.ci/run`` with an empty ``HOME`` in a clean clone of commit cec0930,
beside the top's runs: 11 passed, 0 failed, in 13 minutes.

.. image:: img/r25_pae_top_groute.png
   :width: 100%

.. image:: img/r25_pae_top_congestion.png
   :width: 100%

What remains
------------

- The top's ECO: its reroute began from 50,708 markers and broke the
  clock trunk's nets. Then the final database, the views, ``signoff run --record`` and ``--release`` on the top, the
  project's own checks and the pending rows with new figures.
- The strip's west end stays full (84% to 98% of its rows after the
  tree), and the register file's corner at x 710 to 745 um holds up the
  detailed router for most of its run.
- The antenna rounds still put diodes far from their gates, and three
  nets stay over the antenna rule after them.
- The ECO's incremental global route overflows by about 13,000 where it
  reroutes several hundred nets (record r24: 17,613 for 1,351 nets), which
  was not examined.
