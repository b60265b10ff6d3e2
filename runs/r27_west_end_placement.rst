The strip's west end at placement
=================================

Records r24 to r26 could not route the top's ECO in the strip's west end,
where the register file and the crossing sit. This record finds why the
placer left that end fuller than the rest of the strip, changes the top's
placement settings and the global and detailed route stages' antenna
repair, and lays the top out again with the RTL of record r23. The
partition was built again from a clean build folder with the same
scripts, at 12 threads, and came out as in record r24.

Where the west end's fill came from
-----------------------------------

The placement stage's log of the top shows that the global placer did
not place at the density that the stage asks for. Every cell carried a
site of padding on each side, which raised the cells' area to 70% of the
free area, and the timing-driven pass then buffered the long nets and
raised the target again:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.7000.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 140561.859 um^2 (+22.36%)
   [INFO GPL-0110] Timing-driven: new target density: 0.8559685

A target of 0.86 with padding lets a bin fill about three quarters of its
rows, and the register file and the crossing, 154,000 um2 of cells, did
so from x 0 to 1,400 um, while the middle of the strip, x 2,500 to
3,300 um, held 37% to 50%. The placer pushes cells only out of bins over
the target, so nothing moved them into the emptier middle.

Placement trials
----------------

Each trial ran the floorplan, power grid and placement stages, and most
the repair stage, in a build folder of its own at 3 or 4 threads, from
one synthesis of the top against views written from the partition's
placed database. Fill is the cells' share of the rows in 100 um steps
of the strip.

.. list-table::
   :header-rows: 1

   * - Trial
     - x 0 to 1,400 um after placement
     - Result
   * - Stage as it was
     - 0.71 to 0.78
     - Middle 0.37 to 0.50, mean 0.60
   * - Placer stops at 5% overflow (``-overflow 0.05``)
     - 0.71 to 0.77
     - No change
   * - AHB-Lite pins under the channel between partitions 0 and 1
     - 0.75 to 0.82
     - The register file stays in the west end and packs tighter
   * - Placer's buffers not kept (``-keep_resize_below_overflow 0``)
     - 0.62 to 0.67
     - The repair stage then inserted 7,441 buffers, most of them in the
       west end: 0.65 to 0.83 after it, mean 0.64
   * - No padding, density 0.62
     - 0.67 to 0.72
     - Target raised only to 0.71; kept
   * - No padding, density 0.62, 5% overflow
     - 0.66 to 0.72
     - No further change

Commit 1426b00 places the top without padding at a density of 0.62
(``flow/pae_top/place_settings.tcl``). With the partition's final views,
at 12 threads, the west end's rows were 60% to 71% full after placement
and 79% to 93% after the tree stage (record r25: 82% to 98%).

The tree stage
--------------

The tree stage adds about 12,000 um2 to each 500 um of the west end
(x 500 to 1,500 um), where the tree stage of the rest of the strip adds
6,000 or less. Most of it is ``sg13g2_buf_16``: the builder uses the
one buffer of its characterization for every level of every register
tree, and the 32 flops of each shadow word lie spread over up to 750 um,
so each word's tree has about eight of them. Of the 610 cells that the
stage added in x 500 to 1,500 um, 169 are ``sg13g2_buf_16`` in the
shadow words' trees, 124 in the hold registers' and 28 in the capture
register's.

A trial from this record's repaired database (3 threads) gave the
builder ``sg13g2_buf_4`` for the leaves, with ``sg13g2_buf_8`` and
``sg13g2_buf_16`` above them. The west end's fill after the stage was
unchanged, since the shadow words' and hold registers' trees keep
``sg13g2_buf_16`` above their leaves, but the global route after repair
overflowed by 55 where this record's overflowed by 216, with setup
-0.118 ns and hold +0.013 ns. That trial was routed in detail beside
this record's detailed route, at 6 threads, and stopped when the ECO
began (below). It is not in the flow.

Global route
------------

Commit 1426b00 also repairs antennas on the top's global routes, as the
partition's stage does, so that fewer nets are left to the detailed
route stage's rounds. The first run of the stage stopped after 20
minutes, in the incremental route of the repaired nets:

.. code-block:: text

   [INFO GRT-0015] Inserted 122 diodes.
   [INFO GRT-0009] rerouting 1402 nets.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Commit 1332e61 lets that reroute keep its congestion for the detailed
router, as the ECO's repair does. The stage then ended as below, against
record r25's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r25
     - This record
   * - Overflow, first route
     - 0
     - 0
   * - Overflow after repair
     - 68
     - 216
   * - Setup and hold after repair
     - -0.843 ns, -0.056 ns
     - -0.134 ns, -0.130 ns
   * - Antenna repair
     - none
     - 89 jumpers on 74 nets, 122 diodes
   * - Nets over the antenna rule at the stage's end
     - not checked
     - 10
   * - Setup and hold at the stage's end
     -
     - -0.134 ns, -0.064 ns

The overflow lies in 189 gcells, all between x 750 and 1,250 um, around
the AHB-Lite pins.

Detailed route
--------------

The first pass of the detailed route stage ran its 30 passes in 1 h 43 min
at 12 threads (record r25: 2 h 12 min) and ended at 1 marker (record
r25: 5):

.. code-block:: text

   passes 0 to 9     33,066  11,570  11,325  1,225  434  329  297  269  215  212
   passes 10 to 19   71  49  49  21  20  20  14  14  11  11
   passes 20 to 29   11  3  2  2  2  2  2  1  1  1

From pass 5 on, the markers lay in one corner at x 850 to 950 um and
y 100 to 140 um, where the register file meets the first AHB-Lite pins:
shorts and spacing faults against VDD and VSS on Metal2. That corner's
cells fill 96% of its rows with 0.15 signal pins per um2.

The antenna check then found 33 nets over the rule (record r25: 143).
One round placed 34 diodes, freed the 33 nets and the trunk's 24 nets
before the incremental global route started (Design review, IR-34), and
routed them again to no marker, in 1,207, 220, 173, 19, 1, 1, 1, 1 and 0
markers. The second round found no net over the rule and wrote the
routed database. On its own extraction, at nominal capacitance, it has
setup +0.181 ns and hold -0.035 ns.

.. image:: img/r27_pae_top_route.png
   :alt: The routed top, four partitions above the strip

The ECO
-------

On its own extraction, scaled to each corner as at sign-off, the routed
top began the ECO at setup +0.007 ns, hold -0.153 ns with scan free, and
247 slew, capacitance or fanout violators (record r25: -1.867 ns,
-0.081 ns and 603). The repairs resized 36 cells and inserted 70 buffers
on 99 nets and 3 hold buffers, 124 cells in all, and 273 nets with the
trunk were routed again (record r26: 904).

The first run of the stage routed them to no marker, repaired 16 nets
over the antenna rule with 29 diodes and routed again to no marker, and
found no net in pieces:

.. code-block:: text

   [INFO GRT-0009] rerouting 273 nets.
   Total          1555816         28883            1.86%             6 /  3 / 114
   [INFO GRT-0018] Total wirelength: 228672 um
   passes: 4702 569 458 32 5 5 0
   antenna repair, 29 diodes: 4338 885 764 233 89 19 15 15 1 1 1 1 1 0
   setup WNS -13.899 ns, TNS -96.4 ns (slow); hold WNS -0.051 ns (fast)

The setup miss lay on the AHB-Lite read path, through nets of 1.1 to
1.3 pF. Comparing the wire lengths of every net with the routed
database found 28 nets of the register file and the crossing that had
grown to between 1.0 and 5.7 mm, 16 of them to over 4.9 mm, all
rerouted by the ECO. Their wires spanned x 12 to 1,634 um and y 5 to
1,230 um: the incremental global router had taken them round the first
partition, up the core's west margin, across the north band and down the
channel east of it, since the strip's west end had no room.

.. code-block:: text

   net                    routed    ECO
   u_cfg_cdc/net19209     384 um    5,737 um
   net21733               286 um    5,498 um
   u_ahb_regs/_0004_      421 um    5,435 um
   u_ahb_regs/net16980    423 um    5,427 um

Commit 44f459b closes every layer above the partitions' south pins to the
top's reroute by a region adjustment of 1.0. The same repairs then
routed globally in 155,527 um (228,672) with an overflow of 150 (114).

With the area above the strip closed, the first round routed the
touched nets to no marker, and three antenna repairs (9 nets with 18
diodes, 1 with 2, 1 with 1) each routed again to no marker. No net was
left in pieces and none over the antenna rule:

.. code-block:: text

   passes: 4873 586 556 103 19 18 10 9 4 4 2 2 0
   antenna repairs: 3052 ... 0, 721 115 119 22 0, 107 6 6 0
   router markers: 0 before, 0 after
   nets over the antenna rule: 0 before, 0 after
   setup WNS -1.377 ns, TNS -1.6 ns (slow); hold WNS -0.139 ns (fast)

The setup miss again lies on the AHB-Lite read path, now through a net
of 0.36 pF. The same comparison of wire lengths found 26 nets of 300 to
700 um that came out 1.4 to 2.2 mm long. Their wires reach down to
y 3 um: the reroute, closed out of the area above the strip, now took
them through the south supply band below the core.

The stage's second round started from this database, at setup -1.162 ns
and hold -0.129 ns on its scaled extraction, with 181 violators. It
repaired 50 cells and routed 125 nets again (overflow 38), to no marker
after 7 passes and, after 8 diodes on 5 nets, to no marker again. Hold
was then met (+0.048 ns), but setup fell to -3.602 ns: the nets that
this round rerouted took new detours, such as a ``sg13g2_nand3_1`` of
the read path now driving 0.213 pF at 2.9 ns of transition. The third
round was stopped, since each round replaces the detours that it
repairs with new ones.

A trial in a build folder of its own (10 threads, first round only, from
the same routed database) also closed the south band, from the die's
edge to 2 um below the core. Its global route took 131,018 um with an
overflow of 1,240, all of it in the strip, and the detailed router
cleared it slowly: 6,831, 1,385, 1,228, 772, 664, 564, 481, 447 and 411
markers after 9 passes, the last pass taking 10 minutes. It was stopped
there. Closing the way out of the strip alone therefore does not route
the ECO: the west end itself needs room for the rerouted nets.

.. image:: img/r27_pae_top_groute_congestion.png
   :alt: Global route congestion of the top, hottest around the AHB-Lite pins

Still open
----------

- The ECO's reroute still leaves the strip's west end for the south
  band, and its rounds end at setup -1.377 ns and then -3.602 ns.
  Closing the band too left an overflow of 1,240 in the strip that the
  detailed router did not clear. The west end needs room for the
  rerouted nets: the tree stage's ``sg13g2_buf_16`` in the shadow
  words' and hold registers' trees (321 in x 500 to 1,500 um) are the
  largest share of what it adds there, and smaller leaves already cut
  the global route's overflow from 216 to 55.
- The top has no final database, views or sign-off run from the current
  RTL. The partition was signed off again with ``--release`` on this
  record's clean build (SIGNOFF PASS, setup +0.014 ns, hold +0.021 ns).
- The trial of the tree stage's buffers was stopped after 9 passes of
  its detailed route, at 98 markers (this record's route: 215 after
  9 passes).
- ``.ci/run`` with an empty ``HOME`` in clean clones of commit 1426b00,
  beside the top's global route, and of commit 971f8a5, beside the
  ECO's second round: 11 passed, 0 failed, in 13 min 24 s and 13 min
  22 s.
