Clean build of both levels, and the ECO's lost extraction
=========================================================

``make signoff THREADS=12 "SIGNOFF_ARGS=--release --record"`` ran from a
clean clone in a build folder of its own. It was started at commit
637c597, and the clone was moved on to commits 1b226f3 and 5807b9a
while the partition was being placed and routed. Those commits changed
only the ``signoff`` recipe of the Makefile, the project's own checks
and CI, so every stage stamp still held when make was started again,
and the stage that was running (placement, then detailed route) was
redone from its input. Every stage ran at 12 threads.

Partition
---------

This is the first partition that the flow builds with the two extra
straps of each supply and the repeated ECO round (commit 1ff21b2).

.. code-block:: text

   8_route: 0 router markers, 0 nets over the antenna rule
   before repair: setup -0.436 ns, hold -0.063 ns, 6 slew, capacitance or fanout violators
   router markers: 0 before, 0 after
   setup WNS -0.139 ns, TNS -0.1 ns (slow); hold WNS 0.023 ns (fast)
   before repair: setup -0.139 ns, hold 0.023 ns, 0 slew, capacitance or fanout violators
   router markers: 0 before, 0 after
   setup WNS 0.107 ns, TNS 0.0 ns (slow); hold WNS 0.032 ns (fast)

The ECO stage ran two rounds, since the first ended short on its own
extraction. Both rounds gave the figures of the hand-run rounds of
record r21 (7 and 4 threads there) to the picosecond.

``signoff run signoff/pae_part.toml --release`` on the final database,
in a folder of its own beside the top's flow:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1756 s
   PASS  slack        63 of 63 items passed, 1826 s
   PASS  ir           2 of 2 items passed, 1901 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS pae_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.107 ns, hold +0.032 ns, power 81.91 mW (36.35 mW in the
macros), cell area 535,522 um2, wire 1,723,796 um, clock latency
2.453 ns with 0.436 ns of skew. ``lock`` is not applicable because the
clone has no lock folder beside it; ``signoff lock`` in the project
gives LOCK PASS. ``check_em.py --level part`` on this run:

.. code-block:: text

     VDD       125   4760  80680   0.654    0.0806    0.1540     11  542.220-567.300,491.400
     VSS       126   4780  80680   0.870    0.1072    0.1540      6  1231.920-1257.000,245.700
     VDD: 126 sources carry 85.320 mA, the analysis' 81.91 mW at 1.2 V gives 85.320 mA (+0.00%)
   resistors: worst ratio 0.404 (at most 1)
   rail bound: worst ratio 0.870 (at most 1)
   PASS; figures in build/supply/em.txt

The partition signs off at release level, and its supply EM passes.

.. image:: img/r22_pae_part_eco.png
   :width: 100%

Top to detailed route
---------------------

The tree stage moved 76 leaves and far-run repeaters and removed 5
buffers left without loads. Global route buffered 259 partition inputs
and ended with 0 overflow and setup -0.081 ns on the global routes.
Detailed route reached 0 markers with three antenna rounds (77 nets,
then 2, then 0; 107 diodes).

.. image:: img/r22_pae_top_routed.png
   :width: 100%

The ECO's lost extraction
-------------------------

The first ECO round measured the top's clock sinks on the extracted
wires and repaired 142 slew, capacitance and fanout violators, then
rerouted 137 nets to 0 markers. Its own extraction afterwards:

.. code-block:: text

   before repair: setup 0.235 ns, hold -0.006 ns, 142 slew, capacitance or fanout violators
   62 cells added, resized or moved, 0 removed, 137 nets touched
   router markers: 0 before, 0 after
   setup WNS -1.408 ns, TNS -1.4 ns (slow); hold WNS 0.029 ns (fast)

The second round began at -1.480 ns and yet reported no setup
violation (``RSZ-0098``). The failing path runs from ``ahb_haddr[6]`` to
``u_ahb_regs/ahb_hrdata[11]``:

.. code-block:: text

     1    0.184    3.526    2.739   19.307 ^ u_ahb_regs/_2847_/Y (sg13g2_nor3_1)
     1    0.070    0.857    1.218   20.525 v u_ahb_regs/_2848_/Y (sg13g2_nor2_2)
   -1.480   slack (VIOLATED)

The first round had sized ``_2848_`` up, and legalization moved it 80 um
north, 155 um from its driver. The round's incremental global route
ended with an overflow of 57, and the router took the net
``u_ahb_regs/_1040_`` 906.49 um round that gap. A session on the round's database showed why the
next round could not see it: after ``read_spef`` the worst slack was
-1.480 ns, after ``repair_design`` +0.479 ns, since ``repair_design``
estimates every net again and drops the extraction. With the corner
SPEF read again after it, the slack was -0.460 ns, and ``repair_timing``
brought it to +0.294 ns by swapping pins.

Commit b987cd0 reads the extraction again before the ECO's setup
repair. The change is in the ECO stage of both levels, so a build at
that commit also redoes the partition's ECO; the partition of this
record was built before it.

Where this leaves the design
----------------------------

- The partition built by the flow from a clean checkout signs off with
  ``--release``, and its supply EM passes (0.870).
- The top's ECO could not see a routed detour, which no earlier top had
  met. ``make signoff`` was stopped in the top's second ECO round, which
  would have ended as the first.
- ``make signoff`` at commit b987cd0 or later, from a clean checkout, has
  not run.
