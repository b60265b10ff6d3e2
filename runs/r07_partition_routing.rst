First routing of the partition
==============================

The partition was taken from its clock tree (record r06, variant A of
``cts.tcl``, setup -0.046 ns and hold +0.035 ns) through the new stages
``7_groute`` (``flow/scripts/groute.tcl``), ``8_route``
(``flow/scripts/droute.tcl``) and ``9_eco`` (``flow/scripts/eco.tcl``) at
7 threads. Each variant below was judged at global route or in the first
iterations of the detailed router, and its cause was found in the paths,
in the routing demand picture and in the router's violation table.

.. image:: img/r07_pae_part_congestion_first.png
   :width: 45%

The picture shows the demand of the global routes in each gcell as a share
of the tracks of the layers that run that way (green under half, red at
100% and over). It is written by ``save_congestion_image`` in
``flow/scripts/load.tcl`` after every global route.

Global routing
--------------

The first global route kept all but 15% of Metal2, 10% of Metal3 and 5% of
the layers above, and ran 40 rounds against congestion. It ended with no
overflow, but the router had removed the last overflow below the north
channel, where the sample stream fans into ``u_xprod``, and above the
south channel by long detours. 114 nets ran more than 300 um beyond
their bounding box, the worst 2.1 mm for a net of 86 um:

.. code-block:: text

   u_xprod/_06226_  pins 100 um apart, guides to x = 7 um and y = 967 um
     Wire capacitance: 0.350 pF, sg13g2_xnor2_1 slew 4.58 ns
   setup WNS -4.431 ns at 7_groute (after repair, reroute and antennas)

Repairing and routing again in rounds made it worse, because each round's
new buffers were routed again through the same crowded gcells:

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow after GR
     - Setup WNS at 7_groute (ns)
     - Outcome
   * - 15/10/5% kept back, 40 rounds, repair then antennas
     - 0
     - -4.431
     - detours up to 2.1 mm
   * - 40% density along the SRAM pin edges (placement)
     - not routed
     - -2.543 after the tree
     - rejected: ``u_rotate`` path pushed apart
   * - as the first, three repair rounds with rerouting
     - 0
     - -2.334, -5.570, -5.882, then -6.895
     - detours grow each round
   * - 15% on Metal2 only, 10 rounds, congestion allowed
     - 0
     - -0.942, +0.005, then -0.415 after antennas
     - detailed routing stuck at 60,701 and 62,829 violations

The last variant kept every track above Metal2 free for the global router,
so it found routes without detours, but the detailed router could not use
those tracks: its first three passes left 60,701, 62,829 and about 62,500
violations, at 10 to 16 minutes a pass, and it was stopped.

Kept variant
------------

Two causes were fixed together. Placement now runs in routability mode,
which spreads cells at the channel mouths, and the global router holds
back 30% of Metal2, 25% of Metal3 and 10% above, leaves the remaining
overflow at the mouths after ten rounds, and does no timing repair of its
own, since with overflow left the incremental router cannot estimate
parasitics (EST-0005). Antenna repair moved to after detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement as r06
     - Routability placement (kept)
   * - Setup WNS after the tree (ns)
     - -0.046
     - +0.042
   * - Hold WNS after the tree (ns)
     - +0.035
     - +0.050
   * - Global route overflow (gcells)
     - 343
     - 435
   * - Setup WNS at global route (ns)
     - -2.709
     - -1.788
   * - Detailed router, passes 0 to 2
     - 28,596 and 24,159, then stopped
     - 29,657, 24,622, 24,046

.. image:: img/r07_pae_part_congestion.png
   :width: 45%

The violations of the kept run after its fourth pass lie where the demand
picture is red. Counted in 100 um squares from the router's report:

.. code-block:: text

   y \ x (um)   500   600   700   800   900
     600          9   677  3036  3298  1477     below the north channel
     300       1257   108     0   526  1601     above the south channel
     200        573     0     0     0     0

The north spot is where the 52 sample inputs fan into ``u_xprod``, whose
multipliers are wire-dense, and the south spot is the port wiring of the
south channel meeting the odd accumulator. The next floorplan needs cells
thinned there, for example a density limit of about 35% in a region of
200 x 100 um below each channel mouth, checked at global route before the
detailed router is started again.
