The router's connectivity fault in the top's antenna rounds
=========================================================

A clean ``make signoff`` of commit 86f144a at the default 7 threads, run
on two other machines, stopped in the top's detailed route stage. One
of its antenna rounds could not join ``clk_trunk`` again, the round's
session ended with the router's error, and make stopped before either
level was signed off:

.. code-block:: text

   Error: checkConnectivity break, net clk_trunk
   [ERROR DRT-0206] checkConnectivity error.
   Error: droute.tcl, 223 DRT-0206
   Error: droute.tcl, 223 child process exited abnormally
   make: *** [Makefile:88: droute-top] Error 1

This record builds that commit again, finds why the fault is not
repeatable, and makes the top's routing stages go on from their input
when the router breaks a net.

Two clean builds at 7 threads
-----------------------------

Two clean clones were built side by side on this machine at 7
threads: ``rep7`` at commit 86f144a, and ``fix7`` with the
antenna rounds' change below and the ECO's rule for more markers. The
partition came out equal in both, to the final database and the timing
views, at setup +0.054 ns and hold +0.028 ns after its ECO. The top's
databases were equal up to the repair stage. The
tree stage's logs were equal too, but its hold repair created two of its
buffers in the other order:

.. code-block:: text

   rep7  I hold22700 sg13g2_dlygate4sd3_1 2309760 143640   (push_data[82])
         I hold22701 sg13g2_dlygate4sd3_1 2332800 136080   (push_data[89])
   fix7  the same two cells, created in the other order

From there on the databases differ. The global route stage's figures
were still equal, but its guides were not: the detailed router's first
step counted 35,180 and 35,146 vertical wires. The first pass of the
detailed route:

.. code-block:: text

   rep7  32,771 11,705 10,793 1,009 325 151 144 128 73 58 52 6 6 0   (14 passes)
   fix7  32,946 11,896 10,900 1,151 436 241 184 178 119 90 20 19 19 3 3 3 0

Neither build met the router's fault. Since a build of one commit at one
thread count can differ from another from the tree stage on, a build on
another machine is a different route, and the fault could not be
brought back here. Its cause is therefore taken from the records that
showed it.

What the records show
---------------------

The trunk's nets carry a non-default rule of twice the minimum width and
spacing. The router left trunk nets in pieces three times before, each
time on nets that kept their old wires while the router repaired
markers around them: four trunk nets in record r24's second round, which
routed ``clk_trunk`` again alone, and ``clk_trunk``, ``clk_branch_west``
and others in record r25's ECO and again in record r26, where no touched
net was a trunk net. Trunk nets routed afresh stayed whole in every case
on record: record r24's rounds 1 to 3, the ECOs of records r26 and r27,
record r27's round, and both builds of this record. The antenna rounds
routed the trunk again only when a diode went on one of its nets, so a
round whose diodes touched no trunk net left it on its old wires.

Changes
-------

- Every top antenna round routes all trunk nets afresh (commit abeb382),
  as the ECO does since record r26.
- A round whose router ends with DRT-0206 exits with status 3. The stage
  then finishes the round's input as the routed database, and the nets
  over the antenna rule that the round was to repair are left to the
  ECO's own antenna repair and to sign-off. Any other error still stops
  the stage.
- On the top, an ECO round whose router ends with DRT-0206, or leaves
  more markers than it began with, keeps its input, as a round with nets
  in pieces already did. ``eco_rounds.sh`` stops after such a round,
  since the next one would repeat it. On the partition both still stop
  the stage.

A test harness outside the repository put an ``openroad`` first in
``PATH`` that skipped the first pass, on a copy of ``fix7``'s first pass,
and raised DRT-0206 in round 1's detailed route. The stage at commit
abeb382 then wrote ``8_route.odb`` from the first pass and ended with
status 0. With another router error in its place the stage stopped with
status 1. The same harness raised DRT-0206 in the ECO's detailed route
on ``fix7``'s routed database:

.. code-block:: text

   round 1: 22 diodes on 21 nets
   round 1: the clock trunk's 27 nets are routed again
   round 1: the router left a net in pieces (DRT-0206)
   droute: antenna round 1 left a net in pieces, so its input is finished as the routed database

   eco: the router left a net in pieces (DRT-0206), so 9_eco is 8_route
   eco_rounds: round 1 was rejected, and its input stands

The antenna rounds
------------------

.. code-block:: text

   rep7  round 1: 21 diodes on 21 nets, with the trunk's 27 nets (it touched one)
                  754 140 112 34 30 30 3 3 1 1 1 0
         round 2: no net over the rule
         8_route: setup +0.196 ns, hold -0.103 ns (nominal extraction)
   fix7  round 1: 22 diodes on 21 nets, with the trunk's 27 nets
                  746 149 124 14 14 0
         round 2: 1 diode on 1 net, with the trunk's 27 nets
                  287 18 6 2 2 0
         round 3: no net over the rule
         8_route: setup +0.159 ns, hold -0.094 ns (nominal extraction)

``fix7``'s second round touched no trunk net, so at commit 86f144a it
would have left the trunk on its old wires.

The ECO
-------

``rep7``'s ECO needed two rounds. Its reroutes stayed in the strip: the
global route of the touched nets and the trunk overflowed by 5 and 2
(record r27: 150), and no net left the strip's west end.

.. code-block:: text

   round 1: 101 cells added, resized or moved, 207 nets touched
            [INFO GRT-0009] rerouting 234 nets.
            Total   885979   14105   1.59%   2 /  0 /  5
            0 nets in pieces, router markers: 0 before, 0 after
            setup WNS -0.265 ns, TNS -0.3 ns (slow); hold WNS 0.026 ns (fast)
   round 2: 25 cells added, resized or moved, 49 nets touched
            [INFO GRT-0009] rerouting 76 nets.
            Total   878542    6402   0.73%   2 /  0 /  2
            0 nets in pieces, router markers: 0 before, 0 after
            setup WNS 0.077 ns, TNS 0.0 ns (slow); hold WNS 0.037 ns (fast)

``fix7``'s ECO began at setup -0.020 ns and hold -0.087 ns, repaired 105
cells and routed 242 nets again (overflow 7), and needed three rounds,
each ending with no marker and no net over the antenna rule: setup
-0.332 ns and hold +0.045 ns, then -0.001 ns and +0.049 ns, then
+0.057 ns and +0.002 ns.

.. image:: img/r28_pae_top_eco.png
   :alt: The top of rep7 after its ECO, four partitions above the strip

Sign-off of ``rep7``
--------------------

``rep7``'s ``make signoff`` ran to its end, with the verdicts below. The
clone has no ``../shared/lock`` beside it, so ``lock`` had nothing to
compare there.

.. code-block:: text

   SIGNOFF PASS pae_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   pae_part: setup +0.054047 ns, hold +0.028128 ns, 81.99 mW

   FAIL  slack        60 of 63 items passed, 316 s
         fail hold/func/slow_1p08V_125C: -0.005357 ns (at least 0), u_part1/dmp_data[2] to g_cell[1].cell_q[2]$_DFF_PN0_/D; 1 of 9148 endpoints miss
         (the same in shift and mbist)
   FAIL  clocks       21 of 24 items passed, 492 s
         fail slew/func/typ_1p20V_25C: 152.94 ps (at most 150), u_ahb_regs/g_pair[2].g_word[2].word_q[18]$_DFF_PN0_/CLK; 2 of 4428 pins over
         (the same in shift and mbist)

The top's ``lvs``, ``levels`` and ``power`` checks failed for another
reason: ``make signoff`` started both levels' runs side by side, and on
a clean build the top's checks found no judged partition yet:

.. code-block:: text

   ERROR lvs          10 of 11 items passed, 982 s
           error inside/pae_part: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 0 s
           fail pae_part: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       24 of 27 items passed, 0 s
           fail power_mw: 11.629, recorded as 337.94 (within 6.76)
           fail setup_slack_ns: 0.076711, recorded as 0.45098 (within 0.174)
           fail wire_length_um: 3.5746e+06, recorded as 2.9064e+06 (within 5.81e+04)

The power check had counted only the top's own cells, so the IR drop and
the supply checks that read its files were wrong as well. Commit b193cc8
runs the partition's sign-off before the top's. The same checks, run on
the top again after the partition's run had passed (``--only
lvs,levels,power,ir,record``, in an output folder of their own):

.. code-block:: text

   PASS  power        4 of 4 items passed, 507 s
           note: each pae_part counts with the 81.99 mW of its own run
   PASS  ir           2 of 2 items passed, 679 s
   PASS  lvs          10 of 10 items passed, 834 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       2 of 2 items passed, 0 s
   figures: power_mw=339.6

The top therefore misses three checks on ``rep7``: hold at the slow
corner, the typical corner's clock slew and the record, whose setup
slack and wire length are those of record r22's top. They stand in
``signoff/pending`` with their figures.

The project's checks on ``rep7``
--------------------------------

Scan shift, the four-state reset, the crossing proofs and both levels'
floorplan checks pass. The IR drop of both levels added, on the top's
files of the run after the partition's, passes:

.. code-block:: text

   rail    part mV    top mV    sum mV   sum %  verdict
   VDD      0.8360    3.8820    5.8975   0.491  PASS
   VSS      0.8430    2.5170    4.2000   0.350  PASS

Flat timing passes setup (+0.077 ns), hold (+0.015 ns at slow, +0.028 ns
at fast), insertion (4.253 ns) and skew (0.605 ns at slow, 0.344 ns at
fast), but 14 of the partition's 2,880 clock-to-output arcs in its slow
view, and 8 in its typical view, differ from flat timing by more than
50 ps:

.. code-block:: text

   flat: target missed: view slow clock_to_output: 14 of 2880 differ from flat timing by more than 50 ps, worst -65.4 ps at u_part0/part_idle (place20236/A late fall)
   flat: target missed: view typ clock_to_output: 8 of 2880 differ from flat timing by more than 50 ps, worst -58.1 ps at u_part0/part_idle (partition_load_diode_74/A late fall)

The trunk width check finds 47.30 um of trunk at minimum width in 33
segments, 27 of them at pins (record r22: 42.72 um).

Supply electromigration, on the IR files of a run of the top's
``power``, ``ir``, ``macros`` and ``grid`` checks after the partition's
run (the run above lists no LEF among its inputs, which the check
needs):

.. code-block:: text

   pae_top rail bound: each span between feed vias carries at most its cells' current
     net     rails  spans  cells   worst      I mA  limit mA  cells  at
     VDD        22   4750  70106   0.877    0.1080    0.1540     13  4565.100-4590.180,181.440
     VSS        27   5085  70106   1.059    0.1305    0.1540     20  5304.960-5330.040,192.780
   resistors: worst ratio 0.990 (at most 1), without 73 unbalanced rail chains, which the rail bound judges instead
   rail bound: worst ratio 1.059 (at most 1)

The partition passes at 0.809 (rail bound) and 0.431 (resistors), and
every top strap and via passes, at 0.537 at most.

The second build
----------------

``fix7``'s ``make signoff`` ran with the side-by-side sign-off runs of
commit 86f144a. Its partition gave SIGNOFF PASS with the same figures.
Its top passed ``slack`` (63 of 63), ``clocks`` (24 of 24), where
``rep7``'s top missed, and ``drc``, and failed ``lvs`` and ``levels`` on
the partition's run not yet made, as ``rep7``'s did, and ``record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4364 s
   SIGNOFF FAIL pae_top (not signed off): 27 passed; failed: lvs, levels, record; not applicable: lock, frozen, rebuilt, faults

Its ``lvs`` and ``levels`` were not run again after the partition's run,
and its supply checks were stopped, since they would have read the
files of a top run made before the partition's.
Its flat timing missed more than ``rep7``'s: 40 of the slow view's
clock-to-output arcs over 50 ps (worst -67.6 ps), a skew of 0.835 ns at
slow against 0.8 ns, and a flat hold of -0.064 ns at fast inside the
first partition, at ``u_part0/u_smp_in/buf_data[9]``, which timing with
the partition's views does not see. Its trunk has 48.01 um at minimum
width. So two builds of one RTL at one thread count differ in which
targets they miss.

``.ci/run`` with an empty ``HOME`` in a clean clone of commit cbfa94a,
beside ``fix7``'s sign-off, gave 11 passed, 0 failed, in about 14
minutes.

Still open
----------

- The top is not signed off. On ``rep7`` it misses hold at the slow
  corner (-0.005 ns, one endpoint), the clock slew at the typical corner
  (152.94 ps at two pins) and the record, and of the project's checks
  flat timing, the trunk width and supply electromigration. Each stands
  in ``signoff/pending`` with its figure. Another build of the same
  commit ends with other figures.
- No ``make signoff`` has run from a clean checkout of commits abeb382
  and b193cc8 to its end. ``rep7`` ran commit 86f144a, in which the
  DRT-0206 paths of abeb382 would not have acted, since its router
  never ended so, and the order of its sign-off runs was mended by
  running the top's affected checks again by hand. ``fix7`` ran the
  trunk change and the ECO's rule for more markers, but not the DRT-0206
  paths, which came after it had passed those stages.
- The router's fault on the trunk nets was not brought back on this
  machine, so the change to the antenna rounds rests on records r24 and
  r26, and the DRT-0206 paths on the test harness. Why the router cannot
  join a net with a non-default rule again was not found.
- A top build that stops for any other reason still stops ``make
  signoff`` before the partition is signed off.
