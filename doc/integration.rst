PAE integration notes
=====================

The phase averaging engine is delivered as one hard block, ``pae_top``, of
6,611.52 x 1,322.31 um in IHP SG13G2 (Phase averaging engine floorplan,
section Outline). It contains four instances of the hardened partition
``pae_part``, placed as ``u_part0`` to ``u_part3`` from west to east, each
with four SRAM macros, and the top's own logic in a strip along the south
side of the core. The core clock ``clk`` runs at 8.695 ns (115 MHz). The
AHB-Lite fabric clock ``hclk`` runs at 20 ns and is asynchronous to it.
Supply enters at six TopMetal1 pads per rail, and every signal pin sits on
the north or south edge. The ports and registers are described in the PAE
interface, and the arithmetic and sequencing in the PAE specification.

Hand-off views
--------------

You generate the views with ``make views``. It brings both levels up to
their final databases where an input has changed, and then writes every
view from those databases into ``build/views/pae_top`` and
``build/views/pae_part``. The folder is removed and written again on every
run, and none of its files is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Written by
   * - Layout
     - ``pae_top.gds``, ``pae_part.gds``
     - ``flow/scripts/final.tcl``, which streams the final DEF out through
       ``flow/scripts/gds.py`` in KLayout
   * - Netlist
     - ``pae_top.v``, ``pae_part.v``
     - ``flow/scripts/final.tcl``, without fill cells
   * - Abstract
     - ``pae_top.lef``, ``pae_part.lef``
     - ``flow/scripts/abstract.tcl`` with ``VIEW=lef``
   * - Timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``flow/scripts/abstract.tcl`` with ``VIEW=liberty``, one session a
       corner
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - ``flow/scripts/abstract.tcl`` with ``VIEW=spef``
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``,
       ``LEVEL_flow.sdc``
     - ``flow/scripts/abstract.tcl`` with ``VIEW=sdc``

``LEVEL`` stands for ``pae_top`` or ``pae_part``. The top's GDS already
contains the partition's GDS and the SRAM layout, so the separate partition
files are needed only to check or time the partition by itself. In the
top's netlist each partition is an instance of the module ``pae_part``,
whose netlist is ``pae_part.v``.

Each SPEF is extracted by OpenRCX from the final database with the kit's
rule file, and its capacitance is scaled to the corner as sign-off scales
it. The scale is written into the ``*C_UNIT`` line (``*C_UNIT 1.12 PF`` at
slow), so your reader must honour a unit other than 1. Each Liberty of a
final database is timed on its own corner's SPEF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM
     - Capacitance scale
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 1.0
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88

Each SDC is written by ``write_sdc`` in a session that has read the slow
and fast SPEF and then the mode's constraints with the level's port
constraints, so every value is resolved and the file needs no script of
the project. Clocks are propagated, and each port delay is given against
the clock pin of the register nearest the level's mean clock arrival
(``-reference_pin``). Read an SDC together with the netlist of its own
level, because the reference pins are register pins of that netlist.

.. list-table::
   :header-rows: 1

   * - SDC
     - Use it for
   * - ``func``
     - Timing in operation. ``test_mode``, ``scan_en`` and BIST enable are
       held at 0.
   * - ``mbist``
     - Memory test at full speed. BIST enable is left free, so its
       transitions are timed at 8.695 ns.
   * - ``shift``
     - Scan shift at 40 ns with ``test_mode`` and ``scan_en`` held at 1.
   * - ``flow``
     - Repair and ECO work on the block. It times the scan and BIST
       controls as data at 8.695 ns, which no sign-off mode does. The
       partition's Liberty is written against this set.

The partition's Liberty is written with no driver on its inputs, so its
setup and hold figures hold for sharp input edges. The top's flow keeps
the transition at every partition input under 0.12 ns, and if you place
the partition yourself you should do the same, since a slow edge moves the
partition's sample point by about a quarter of its transition.

The Liberty's clock tree paths cover every sink of the partition's tree,
its registers and the memories' clock pins. ``write_timing_model`` takes
them from the registers alone, and the falling edge reaches a memory's
``B_BIST_CLK`` about 0.08 ns after the latest register at the slow
corner, so the view generator measures every sink in the view's own
session and writes the wider figures (Design review, IR-24).

Setup is judged at the slow corner with 5% OCV, and hold at the slow and
fast corners. After ``make views``, run ``make check-flat``. It times
both levels flat from the views, compares every arc of the partition's
Liberty with flat timing within 50 ps, and checks that every hand-off SDC
times the ports as the committed constraints do.

Pins
----

Top
~~~

Every signal pin of the top is a Metal2 shape of 0.20 x 0.72 um on the
north or south edge. The west and east edges carry no pin. The positions
are pin centers as ``make floorplan-top`` placed them, and the pins do not
move after that stage.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - x (um)
   * - North, y 1,322.31
     - ``smp0_*``
     - 52
     - 763.20 to 882.72
   * - North
     - ``smp1_*``
     - 52
     - 2,418.72 to 2,538.24
   * - North
     - ``smp2_*``
     - 52
     - 4,073.76 to 4,193.28
   * - North
     - ``smp3_*``
     - 52
     - 5,729.28 to 5,848.80
   * - South, y 0
     - ``scan_in`` and ``scan_out`` bits 0 to 3
     - 8
     - 878.88 to 882.24
   * - South
     - ``ahb_*``, with ``hresetn`` at 1,231.68 and ``hclk`` at 1,232.16
     - 96
     - 923.04 to 1,272.48
   * - South
     - ``scan_in`` and ``scan_out`` bits 4 to 7
     - 8
     - 2,534.40 to 2,537.76
   * - South
     - ``scan_en`` 3,265.92, ``scan_in`` bits 16 to 19 3,266.40 to
       3,267.84, ``test_mode`` 3,268.32
     - 6
     - 3,265.92 to 3,268.32
   * - South
     - ``rst_n``
     - 1
     - 3,300.48
   * - South
     - ``clk``, 4.32 um clear of the next pin, since its wire is twice the
       minimum width and spacing
     - 1
     - 3,304.80
   * - South
     - ``scan_out`` bits 16 to 19
     - 4
     - 3,311.04 to 3,312.48
   * - South
     - ``res_*``
     - 131
     - 3,356.16 to 3,418.56
   * - South
     - ``scan_in`` and ``scan_out`` bits 8 to 11
     - 8
     - 4,189.44 to 4,192.80
   * - South
     - ``scan_in`` and ``scan_out`` bits 12 to 15
     - 8
     - 5,844.96 to 5,848.32

Every top port meets a ``sg13g2_buf_4`` before any logic. The buffers of
the sample ports stand in two rows directly above each partition's sample
pins, between the partition and the north supply band, so the wire from a
north pin runs about 94 um to its buffer and a few um on to the
partition. The other buffers stand in the strip near their pins.

Partition
~~~~~~~~~

The partition's pins lie in its two channels, 5 um in from their sides, on
Metal2 and Metal4 by turns. Positions are pin centers in the partition's
own coordinates, from its abstract (``make abstract-part``). Each partition
stands in R0, so you add its lower left corner from the floorplan (Phase
averaging engine floorplan, section Macro positions) to get top
coordinates.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - x (um)
   * - North, y 967.68
     - ``smp_*``, 52 pins 3.93 um apart
     - 712.32 to 912.96
   * - South, y 0
     - ``bist_*``
     - 711.36 to 736.32
   * - South
     - ``coef_*``
     - 737.28 to 786.24
   * - South
     - ``win_*`` and ``part_idle``
     - 787.68 to 817.44
   * - South
     - ``clk``, Metal4, 0.40 x 1.44 um
     - 812.64
   * - South
     - ``dmp_*``
     - 818.88 to 900.48
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 901.44 to 911.52
   * - South
     - ``test_mode``, ``rst_n``
     - 912.96, 913.92
   * - Supply
     - ``VSS``, 22 TopMetal1 straps of 6 um, edge to edge
     - 28.08 + 75.24 k, k = 0 to 21
   * - Supply
     - ``VDD``, 21 TopMetal1 straps of 6 um, edge to edge
     - 65.70 + 75.24 k, k = 0 to 20

The 163 south pins are 1.25 um apart. Every signal pin other than ``clk``
is 0.20 x 0.72 um. The abstract obstructs Metal1 to Metal5 from x 10.08 to
1,615.20 um over the full height. It has no TopMetal1 obstruction, so the
top's straps run on over the partition's strap pins.

Power taps
----------

The block's only supply pins are twelve TopMetal1 landing pads of 30 x 30
um, six per rail, three along each long edge at one sixth, one half and
five sixths of the width. Each pad sits on its rail's 30 um bar in a supply
band (Phase averaging engine floorplan, section Power grid). The positions
below are pad centers, as ``flow/pae_top/pdn.tcl`` draws them. You land
each pad from TopMetal2 through a TopVia2 array. ``make check-em`` judges
every strap and via of both levels at 1.25 times the peak power and sums
the current that enters the grid at each pad. The currents below are at
1.25 times the peak power, from the clean build of record r22; the six
pads of each rail add up to the analysis' power within 0.01%. The worst
strap and via of each layer and rail are in ``build/supply/em.txt`` after
the check.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge, bar
     - x (um)
     - y (um)
     - Current (mA)
   * - VDD
     - South, inner
     - 1,102.14
     - 69.06
     - 47.6
   * - VDD
     - South, inner
     - 3,305.76
     - 69.06
     - 67.6
   * - VDD
     - South, inner
     - 5,509.38
     - 69.06
     - 48.2
   * - VDD
     - North, outer
     - 1,102.14
     - 1,297.50
     - 55.5
   * - VDD
     - North, outer
     - 3,305.76
     - 1,297.50
     - 77.5
   * - VDD
     - North, outer
     - 5,509.38
     - 1,297.50
     - 55.7
   * - VSS
     - South, outer
     - 1,102.14
     - 33.06
     - 17.6
   * - VSS
     - South, outer
     - 3,305.76
     - 33.06
     - 32.8
   * - VSS
     - South, outer
     - 5,509.38
     - 33.06
     - 20.1
   * - VSS
     - North, inner
     - 1,102.14
     - 1,261.50
     - 83.3
   * - VSS
     - North, inner
     - 3,305.76
     - 1,261.50
     - 114.1
   * - VSS
     - North, inner
     - 5,509.38
     - 1,261.50
     - 84.1

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
     - Chip
   * - Metal1 to Metal5
     - Signal routing, Metal1 rails, Metal5 straps over the SRAMs
     - Signal routing, Metal1 rails, Metal5 jumpers in the bands
     - Kept off the block
   * - TopMetal1
     - Supply straps only, which are its supply pins
     - Signal routing, the straps, the band bars and the landing pads
     - Kept off the block
   * - TopMetal2
     - Not used
     - Not used
     - Free over the whole block, and it feeds the landing pads

The partition leaves TopMetal1 to the top apart from its straps, which the
top draws again from band to band.

Clocks
------

``clk`` enters on the south edge at x 3,304.80 um and ``hclk`` at 1,232.16
um. ``make trunk-top`` (``flow/scripts/trunk.tcl``) builds a buffered trunk
from ``clk`` to the four partition clock pins along the middle of the
strip. The root buffer (``sg13g2_buf_16``) sits midway between two split
buffers, each split buffer midway between the pins of its two partitions,
and a repeater halves each half of the trunk. A leaf buffer sits 20 um
below each partition's pin, so every partition sees the same four segments
of about 830 um. Every trunk net is routed at twice the minimum width and
spacing.

.. list-table::
   :header-rows: 1

   * - Partition clock pin
     - x (um)
     - y (um)
   * - ``u_part0/clk``
     - 822.72
     - 249.48
   * - ``u_part1/clk``
     - 2,478.00
     - 249.48
   * - ``u_part2/clk``
     - 4,133.28
     - 249.48
   * - ``u_part3/clk``
     - 5,788.56
     - 249.48

The top's own registers on ``clk`` hang on ``clk_top`` and its clock gates
on ``clk_gates``, each behind its own buffer at the root. Chains of
``sg13g2_buf_4`` at the head of each group delay it to the latest group.
The partitions count with their pin arrival plus the middle of their
internal insertion in the partition's slow Liberty. That match is made on
placement estimates, which put the top's registers 0.19 to 1.02 ns later
than extraction does. The ECO therefore measures every top register on
the extracted wires and delays the subtrees that arrive more than 0.65 ns
before the latest register of either level (``clk_balance_*`` cells).
The tree stage feeds each leaf from the nearest buffer of the level
above, since the builder hung some leaves on buffers up to 2 mm away
along the strip (Design review, IR-25). ``hclk``
reaches only the top's fabric logic, through a tree that the same stage
builds.

The specification's limits are 5.1 ns of clock insertion and 0.8 ns of
skew across the hierarchy, judged by ``make check-flat`` on flat timing of
both levels. In record r21 (``top_h2``) the insertion delay is 3.808 ns
at slow, and the skew across the hierarchy is 0.627 ns at slow and
0.322 ns at fast. The ECO's own extraction puts the top's registers at
3.181 to 3.797 ns at slow and the partitions' at 3.309 to 3.776 ns. Every
arc of the partition's views lies within 50 ps of flat timing, the clock
tree paths within 30.2 ps.

Port budgets
------------

Each mode's clocks and held inputs are:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period, setup and hold uncertainty (ns)
     - ``hclk`` period, setup and hold uncertainty (ns)
     - Held by case analysis
   * - ``func``
     - 8.695, 0.261, 0.05
     - 20.0, 0.6, 0.05
     - ``test_mode`` 0, ``scan_en`` 0, ``u_part*/bist_en`` 0
   * - ``mbist``
     - 8.695, 0.261, 0.05
     - 20.0, 0.6, 0.05
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 40.0, 1.2, 0.05
     - 40.0, 1.2, 0.05
     - ``test_mode`` 1, ``scan_en`` 1

The ``flow`` set has the clocks of ``func`` and holds nothing.

The budgets below are the delay outside the block at most. They count
from the clock arrival at the block's registers (the register nearest
their mean), not from the ``clk`` pin, so your clock tree must allow for
the block's insertion delay (record r12). The least delay outside is 0 ns
on every port. Inputs are driven by ``sg13g2_buf_4`` and outputs load
10 fF, except the AHB-Lite outputs with 25 fF. The figures
come from ``constraints/pae_top/ports.sdc`` and the mode SDCs, and each is
at least the budget that the sign-off configuration requires under
``[[timing.port]]``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, ``mbist`` (ns)
     - ``shift`` (ns)
   * - ``smpN_valid``, ``smpN_first``, ``smpN_last``, ``smpN_data``,
       ``smpN_ready``
     - ``clk``
     - 3.5
     - 3.5
   * - ``res_ready``, ``res_valid``, ``res_last``, ``res_data``
     - ``clk``
     - 3.9
     - 3.9
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - ``clk``
     - 3.5
     - 3.5
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 10.0
     - 10.0
   * - ``scan_in``, ``scan_out`` bits 0 to 18
     - ``clk``
     - 3.5
     - 12.0
   * - ``scan_in``, ``scan_out`` bit 19
     - ``hclk``
     - 3.5
     - 12.0

The sample inputs reach a flop at the partition's pin, the result ports
are registered at the port, and the AHB-Lite inputs go straight into the
decode with 9.4 ns left inside (PAE specification, section Budgets). Every
path between ``clk`` and ``hclk`` is bounded by ``set_max_delay 8.695
-ignore_clock_latency`` in both directions and has no hold check.

Each partition port has 5.0 ns outside in ``func`` and ``mbist`` (8.695 ns
less 0.261 ns of uncertainty and 3.4 ns inside) and 12.0 ns in ``shift``,
with the same drive and load.

Resets and bring-up
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted
     - Released
     - Effect
   * - ``rst_n``
     - core, ``clk``
     - asynchronously
     - through the top's two-flop synchronizer, two stages of reset tree
       and each partition's own synchronizer
     - Streams stop, the open window and any dump are lost, the banks are
       cleared, and the core fetches its configuration again
   * - ``hresetn``
     - fabric, ``hclk``
     - asynchronously
     - synchronously to ``hclk`` by the AHB-Lite system, used directly
     - Every register returns to its reset value, and the core keeps
       running

In ``test_mode`` every reset synchronizer passes its input straight
through, and the partitions take ``rst_n`` directly. The two resets are
independent (PAE specification, section Resets), and the testbench
releases ``hresetn`` first. To bring the block up:

#. Run ``clk`` and ``hclk`` with ``test_mode`` and ``scan_en`` at 0.
#. Release ``hresetn`` and then ``rst_n``. The slave serves a transfer in
   the first ``hclk`` cycle after its release. The partitions clear their
   banks (512 cycles), and the core fetches the configuration and each
   committed coefficient set before it opens the streams.
#. Poll STATUS (0x00C) until CORE_READY (bit 0) is set. Until then a
   commit or an MBIST start is refused with an ERROR response.
#. Run MBIST here if you need it (see below).
#. Write CTRL (0x008) with WIN_PINGS and WIN_SCALE and ENABLE at 0, and
   wait until CFG_BUSY (STATUS bit 1) is clear. A CTRL write is refused
   while CFG_BUSY is set.
#. For each pair p, write its five shadow registers (0x100 + 0x20p to
   0x110 + 0x20p) and then COMMIT (0x114 + 0x20p) with LOAD (bit 0) set.
   Wait until the pair's PAIR_BUSY bit clears before its next commit.
#. Write CTRL with ENABLE set. Each partition discards samples until all
   four have passed the same ping boundary. The top then arms all four in
   one cycle, and each starts its first window with the ping after the one
   under way, so the four pairs start on the same ping.

The alignment in the last step holds when the four streams are fewer than
64 samples apart, every ping has at least 128 samples, and every stream
offers a sample in every cycle until the first window opens (PAE
specification, section Partition states). The engine stalls no stream
during the sync, and a disable or a core reset stalls all four in the same
cycle, so the offsets that the sources give are kept.

Memory BIST
-----------

MBIST runs March C- four times and a cross-port element on all 16 macros
in parallel (PAE specification, section Memory BIST). You control it
through these registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Fields used
   * - CTRL
     - 0x008
     - [0] ENABLE, 0 when MBIST_CTRL is written
   * - STATUS
     - 0x00C
     - [0] CORE_READY, [6] MBIST_BUSY, [7] MBIST_DONE, [8] MBIST_FAIL
   * - MBIST_CTRL
     - 0x010
     - [0] START
   * - MBIST_FAILS
     - 0x014
     - Bit 4p + m for macro m of partition p (0 even low, 1 even high, 2
       odd low, 3 odd high)
   * - MBIST_CYCLES
     - 0x018
     - [15:0] core cycles from the START's arrival in the core to done,
       any wait for idle partitions and the clear of the banks included,
       saturating at 65,535

#. With ENABLE at 0 and CORE_READY set, write 1 to MBIST_CTRL. The write
   is refused while the core is not ready, while MBIST_BUSY is set or
   while ENABLE is 1.
#. MBIST_BUSY is set at once and MBIST_DONE and MBIST_FAIL clear.
   CORE_READY falls while MBIST owns the macros, so commits are refused.
#. Poll STATUS until MBIST_DONE is set. MBIST_BUSY is then clear, and
   MBIST_FAIL is the OR of MBIST_FAILS.
#. Read MBIST_FAILS and MBIST_CYCLES. CORE_READY returns once the banks
   are cleared.

A core reset during a run ends it and leaves MBIST_DONE at 0, and a core
reset as a run ends leaves MBIST_DONE at 0 or reports the whole run's
results, so a set MBIST_DONE always comes with the run's own results. The
testbench run ``mbist`` takes 22,059 core cycles from START to
MBIST_DONE (``bench_mbist_cycles`` in ``runs/signoff.csv``), about 192 us
at 115 MHz and under the specification's limit of 30,000. The count holds
21,504 cycles of operations and the 512-cycle clear.

Scan
----

The block has 20 chains of ``sg13g2_sdfrbpq_1`` flops, stitched by
location. Bits 0 to 15 pass through the partitions, where top bit 4p + k is
chain k of ``u_partp`` (wired in ``pae_top``, stitched by
``flow/pae_part/scan.tcl``). Bits 16 to 19 are the top's own chains
(``flow/pae_top/scan.tcl``).

.. list-table::
   :header-rows: 1

   * - Top bits
     - Clock
     - Flops
   * - 4p to 4p + 3, through ``u_partp``
     - ``clk``
     - 714 each
   * - 16, 17, 18
     - ``clk``
     - 958, 958, 957
   * - 19
     - ``hclk``
     - 1,551

The lengths are those of record r09 (``make check-scan``). Each partition
holds 2,856 scan flops in its four chains. To shift, hold ``rst_n`` and
``hresetn`` high, set ``test_mode`` and ``scan_en`` to 1, and clock
``clk`` and ``hclk`` at 40 ns (25 MHz). ``test_mode`` opens every clock
gate and bypasses every reset synchronizer. The longest chain needs 1,551
shift cycles. In the RTL every ``scan_out`` bit is 0, and the flow
connects the chains after placement, so scan can be simulated only on the
final netlists.

Sign-off state
--------------

The partition, built from the current RTL, gives SIGNOFF PASS with
``--release`` (record r24: setup +0.014 ns, hold +0.021 ns, 82.00 mW,
supply EM at 0.815 of the allowance, again on the clean build of record
r27). The top is routed with the current RTL to no router marker, but its
ECO does not yet meet timing, because its reroute takes nets out of the
strip's full west end (record r27), so no top built from this RTL is
signed off. The figures below are
those of record r22, built from a clean checkout with the RTL before the
alignment and MBIST mends, in which both levels give SIGNOFF PASS with
``--release``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pae_part``
     - ``pae_top``
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Setup WNS at slow, ``func`` and ``mbist``
     - +0.107 ns
     - +0.451 ns
   * - Hold WNS
     - +0.032 ns
     - +0.034 ns
   * - Power over the peak span
     - 81.91 mW
     - 337.94 mW, partitions included
   * - IR drop at 1.25 x, both levels added
     - VDD 5.77 mV (0.481%), VSS 4.13 mV (0.344%)
     -
   * - Clock insertion and skew across the hierarchy
     - 3.814 ns, skew 0.612 ns at slow and 0.325 ns at fast
     -

The design as a whole is not signed off. Two of the project's checks
miss in record r22: supply electromigration on one Metal1 rail chain of
the top near the middle tap (1.052), and the trunk width where the
router reaches the trunk buffers' and the partitions' clock pins
(42.72 um). Flat timing passes. Each miss is listed in
``signoff/pending`` with its figure and cause.

Known limits
------------

- The partition's Liberty carries no derate, because
  ``write_timing_model`` sets the SDC's derates aside. The top's slack at a
  partition's inputs and outputs is therefore optimistic by about 5% of the
  delay inside the partition.
- The partition's arcs are scalars. Each corner's view is written with
  an edge of 0.055 ns (slow), 0.035 ns (typical) or 0.025 ns (fast) at
  ``clk``, and of 0.09 ns, 0.06 ns or 0.04 ns at every other input. They hold for the
  edges that the top's nets deliver, which
  ``make check-flat`` compares arc by arc. If you change a net into a
  partition, run ``make check-flat`` again.
- The top's port constraints keep the ``sg13g2_buf_4`` driver on every
  input, ``clk`` included, while its Liberty is written, and no check
  compares the top's Liberty with flat timing. Time the block from its
  netlists and SPEF when it matters.
- ``write_sdc`` drops comments, so the resolved SDCs do not give the reasons
  for their exceptions (the crossing bounds and the hold false paths). The
  reasons stay in ``constraints/``, and the sign-off command needs them
  there.
- The partition's abstract carries no antenna data, so the flow's antenna
  check cannot judge the nets that cross its edge. The partition has a
  diode beside each input's buffer, and the top one beside each of its
  gates that a partition output drives. If you drive a partition input
  from your own logic, or load one of its outputs, place a diode the same
  way.
- The SRAM's bitcell kit cells (``RM_IHPSG13_2P_BITKIT_16x2_*``) are empty
  in the kit's GDS, and ``gds.py`` lets only these through without layout.
  The top's DRC was run without the kit's extra rules.
- Record r08 found 54.9 um of the clock trunk at minimum width at the pins
  of its buffers and of the partitions (``make check-trunk``). The
  partition's clock pin has since been widened to twice the minimum
  (Design review, IR-6), and the row stays in ``signoff/pending`` until
  the check passes.
- The electromigration check judges a rail segment that ends inside a
  cell's pin finger at the rail's width, and a via array by its total
  current rather than per cut.
- Started from random states before any reset, the RTL assertion
  ``no_overwrite`` in ``pae_smp_in`` can fire on the first clock edge. Start
  a chip RTL simulation from zeros or ignore it until reset.
- No scan test patterns exist. ``make check-scan`` shows only that every
  chain shifts.
- The stream alignment after an enable or a core reset holds only under the
  conditions on the sources given under Resets and bring-up.
