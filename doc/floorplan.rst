Phase averaging engine floorplan
================================

The engine is laid out in two levels. The partition ``pae_part`` is
hardened once and placed four times in the top ``pae_top`` as ``u_part0``
to ``u_part3``, west to east. Each partition holds its four accumulator
SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist``, 685.49 um wide and 219.77 um
high) in two rows, with its logic in the band between them. The top holds
its own logic in a strip along the south side of the core, and a supply
band runs along each long edge, outside the core. The top is 5:1.

Every size below is derived from the cell area that the flow measured on the
current RTL, and each figure names the run that produced it. The runs are
the root ``Makefile`` targets; their logs and reports are written to
``build/pae_part/`` and ``build/pae_top/``.

Running the flow
----------------

You run the stages from the project's root. Each target runs the stages
before it, and a stage is skipped when the SHA-256 of its inputs (scripts,
constraints and the database of the stage before) is unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
     - Does
   * - ``make synth-part``
     - ``1_synth.odb``, ``1_synth.v``
     - ORFS synthesis of ``rtl/pae_part.f`` at the slow corner
   * - ``make floorplan-part``
     - ``2_floorplan.odb``
     - Removes ABC's buffers, swaps in scan flops, sizes the die, places
       the SRAMs and the pins
   * - ``make pdn-part``
     - ``3_pdn.odb``
     - Builds the power grid and checks every supply pin
   * - ``make place-part``
     - ``4_place.odb``
     - Global placement, scan stitching, legalization and the checks
   * - ``make repair-part``
     - ``5_repair.odb``, ``5_repair.png``
     - Slew, capacitance and setup repair at the slow corner
   * - ``make abstract-part``
     - ``pae_part.lef``, ``pae_part_slow.lib``, ``pae_part_fast.lib``,
       ``pae_part_typ.lib``
     - Views of the repaired partition, one corner a session; the top's
       flow reads the slow and fast views, sign-off the typical one too
   * - ``make modes-part``
     - ``reports/5_repair_MODE.timing.txt``
     - Timing of the repaired partition in the func, shift and mbist modes,
       or of the placed one with ``MODE_STAGE=4_place``
   * - ``make check-floorplan``
     - nothing
     - ``tests/check_floorplan.tcl`` on the floorplan and the repaired
       partition, and once on a damaged copy, which must fail

The targets ending in ``-top`` do the same for the top, which reads the
partition's views; ``make check-floorplan-top`` checks the top's floorplan
and repaired placement. A stage stops with an error on an unconstrained
endpoint, an SDC name that matches nothing, a macro that is loose,
overlapping or off the core, an illegal cell placement, a supply pin that
is not on its net, and a supply net that ``check_power_grid`` finds open.
You can direct a run to other build folders with ``PART_BUILD=`` or
``TOP_BUILD=``, and to other sources with ``PART_FILES=`` or
``TOP_FILES=``. At most 8 threads are used (``THREADS``).

A change of the partition's RTL or constraints reruns every stage of both
levels, in about 6 minutes on the current RTL (the run after the partition's
shift budgets changed):

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - Synthesis
     - 30 s
     - about 60 s, skipped when the views are unchanged
   * - Floorplan and power grid
     - 4 s
     - 6 s
   * - Placement
     - 122 s
     - 117 s
   * - Repair
     - 34 s
     - 45 s
   * - Views, four sessions
     - 15 s
     -
   * - Timing in three modes
     - 20 s
     - 20 s

Outline
-------

The outline is frozen with the RTL (tag ``rtl-freeze``):

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (mm2)
     - Set by
   * - ``pae_top``
     - 6,611.52
     - 1,322.31
     - 8.743
     - four partitions, three 30 um spacings and the margins across, the
       5:1 aspect up
   * - ``pae_part``
     - 1,625.28
     - 967.68
     - 1.573
     - the two SRAMs and the channel that gives the top 5:1 across, 52%
       standard-cell utilization of the free core up

Inside the top's height, the strip of 147.42 um gives the top's cells 50%
of its free area, and the supply bands take 102.06 um in the south and
105.15 um in the north. Each rail is fed at the six taps listed under
Power grid. A later change of the outline needs a reason from a report, a
review or a failing test.

Both levels size their outlines from the figures in
``flow/scripts/outline.tcl``: the top's 5:1 aspect, its 50% utilization,
four partitions 30 um apart, supply bands of at least 100 um and a strap
pitch of about 75 um. The partition needs the top's cell area before the
top is built, so ``top_cell_area`` holds the figure that ``floorplan-top``
measured last. If the top's cells grow until its north band falls under
100 um, ``floorplan-top`` stops and tells you to update it.

Partition
~~~~~~~~~

The height gives the standard cells 52% of the core area that the SRAMs
and their 10 um halos leave free. The width holds the two SRAMs of a row
and the channel between them. The channel starts at 80 um and widens one
site at a time until two conditions hold:

- Four partitions, their spacing, the top's strip and both bands make a
  5:1 top. The top's core is taken as it will be laid out: it starts on
  the first row above the 100 um south band (27 rows, 102.06 um), and the
  strip and partition together are rounded up to whole rows.
- The partition's width plus the spacing splits into whole strap pitches
  on the 0.01 um grid, so that the top's straps continue the partition's.

A margin of 10.08 um (21 sites) on the west and east and 11.34 um
(3 rows) on the north and south surrounds the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Cells after synthesis
     - 35,234, of which 1,617 ABC buffers
     - ``floorplan-part``
   * - Scan flops
     - 2,856
     - ``floorplan-part``
   * - Standard cell area with scan flops
     - 454,812 um2
     - ``floorplan-part``
   * - SRAMs with their halos
     - 4 x 695.49 x 229.77 = 639,211 um2
     - ``floorplan-part``
   * - Core width
     - 3,344 sites, 1,605.12 um, for a channel of 234.14 um
     - ``floorplan-part``
   * - Core height
     - (454,812 / 0.52 + 639,211) / 1,605.12 = 943.14 um, 250 rows,
       945.00 um
     - ``floorplan-part``
   * - Die
     - 1,625.28 x 967.68 um, 1.573 mm2
     - ``floorplan-part``
   * - Top at the least bands
     - 6,611.52 x 1,320.94 um, within 6,611.52 / 5 = 1,322.31 um
     - ``floorplan-part``
   * - Starting utilization, tie cells included
     - 0.524
     - ``check-floorplan``
   * - Cells after repair
     - 36,835, 480,711 um2, 54.8% of the free area
     - ``repair-part``

Top
~~~

The width holds four partitions and three spacings of 30 um, with the
margin of 10.08 um on the west and east. The height is a fifth of the
width. The strip's height gives the top's cells 50% of the core area
outside the partitions and their halos, to the nearest whole row, so the
starting utilization lies within half a row of 50%. The bands take the
rest of the height, outside the core, except three rows that the core
takes from the north band. Above each partition, the upper two of them
span its sample pins and 20 um to either side and hold the sample ports'
buffers (``port_row_*``), so that every sample wire meets its buffer
beside the partition's pin. The row against the partition is left out,
so that no rail lies on the partition's edge. These rows get their Metal1
rails from ``pdn-top``, with a via stack to every partition strap of
their supply that crosses them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Cells after synthesis
     - 26,974 without the partitions, of which 1,510 ABC buffers
     - ``floorplan-top``
   * - Scan flops
     - 4,422
     - ``floorplan-top``
   * - Standard cell area with scan flops
     - 468,494 um2
     - ``floorplan-top``
   * - Die width
     - 2 x 10.08 + 4 x 1,625.28 + 3 x 30 = 6,611.28, to the site grid
       6,611.52 um
     - ``floorplan-top``
   * - Die height
     - 6,611.52 / 5 = 1,322.31 um
     - ``floorplan-top``
   * - Strip
     - 147.42 um (39 rows), 6,591.36 um wide
     - ``floorplan-top``
   * - Free area of the core
     - 935,115 um2
     - ``floorplan-top``
   * - Bands
     - 102.06 um south, 105.15 um north, of which the port rows take
       11.34 um
     - ``floorplan-top``
   * - Die
     - 6,611.52 x 1,322.31 um (5.000:1), 8.743 mm2
     - ``floorplan-top``
   * - Starting utilization, tie cells included
     - 0.506 (0.501 without them)
     - ``check-floorplan-top``
   * - Cells after repair
     - 29,979, 507,769 um2, 54.3% of the free area
     - ``repair-top``

.. list-table::
   :header-rows: 1

   * - Region
     - y (um)
     - Holds
   * - South band
     - 0 to 102.06
     - the VSS and VDD bars, no cells
   * - Strip
     - 102.06 to 249.48
     - the top's logic; rows end 10 um below the partitions
   * - Partitions
     - 249.48 to 1,217.16
     - ``u_part0`` to ``u_part3``
   * - Port rows
     - 1,220.94 to 1,228.50
     - the sample ports' buffers, 240 um wide above each partition's
       sample pins
   * - North band
     - 1,228.50 to 1,322.31
     - the VSS and VDD bars, no cells

Macro positions
---------------

The SRAM's pins all lie on its lower long edge, so the orientation turns
them towards the logic band. The low word sits against the west edge of
the partition's core and the high word against the east edge
(``floorplan-part``).

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_accum_even/u_sram_lo/u_macro``
     - R0
     - 10.08, 736.57
     - south
   * - ``u_accum_even/u_sram_hi/u_macro``
     - R0
     - 929.71, 736.57
     - south
   * - ``u_accum_odd/u_sram_lo/u_macro``
     - MX
     - 10.08, 11.34
     - north
   * - ``u_accum_odd/u_sram_hi/u_macro``
     - MX
     - 929.71, 11.34
     - north

Cells are kept off each SRAM and its 10 um halo by placement blockages,
and the rows under them are cut. The two channels between the SRAMs hold
the port cells and carry the ports' wiring. Every port has a
``sg13g2_buf_4`` and every input an ``sg13g2_antennanp`` at its pin, and
each port whose logic starts or ends in one flop has that flop fixed in
the channel behind its pin before global placement
(``flow/pae_part/ports.tcl``). Buffers and diodes take the rows nearest
the pins, in pin order, and the flops the rows behind them, to 70% of the
channel's width:

.. list-table::
   :header-rows: 1

   * - Channel
     - Buffers and diodes
     - Flops
     - Rows
   * - North
     - 103
     - 52
     - 9
   * - South
     - 224
     - 151
     - 24

An earlier floorplan held the channels at half density with a blockage,
which the detailed placer takes as hard, so they stayed empty and the
band between the SRAM rows could not be routed (records r07 and r10).

The partitions stand in R0 in a row against the north edge of the top's
core (``floorplan-top``). A blockage covers each partition and its halo of
10 um on the west, east and south. Above the strip, the top has rows only
in the port rows.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``u_part0``
     - R0
     - 10.08, 249.48
   * - ``u_part1``
     - R0
     - 1,665.36, 249.48
   * - ``u_part2``
     - R0
     - 3,320.64, 249.48
   * - ``u_part3``
     - R0
     - 4,975.92, 249.48

Pins
----

The top's signal pins sit on Metal2, and the partition's on Metal2 and
Metal4. TopMetal2 is left to the chip. The partition's pins spread
evenly over the width of their channel, 5 um in from its sides, in order
of port name and bit, on Metal2 and Metal4 by turns. The clock pin sits
amid the south pins on Metal4 at twice the minimum width (0.40 x 1.44 um),
so that the top's clock trunk keeps its width into it.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Edge
     - Span (um)
   * - Partition
     - ``smp_*``, 52 pins 3.93 um apart
     - north
     - 710.57 to 914.71, the north channel
   * - Partition
     - every other port, ``clk`` and ``rst_n`` included, 163 pins 1.25 um
       apart in the order ``bist_*``, ``coef_*``, ``win_*``, ``part_*``,
       ``dmp_*``, ``scan_*``, ``test_mode``, ``rst_n``, with ``clk`` in the
       middle
     - south
     - 710.57 to 914.71, the south channel
   * - Top
     - ``smpN_*``
     - north
     - 120 um centered above partition N
   * - Top
     - ``scan_in`` and ``scan_out`` bits 4N to 4N + 3
     - south
     - 120 um centered below partition N
   * - Top
     - ``clk``
     - south
     - at the center, 4 um clear of the next pin, because its wire is
       twice the minimum width and spacing
   * - Top
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` bits 16 to 19
     - south
     - 40 to 5 um west of the center
   * - Top
     - ``scan_out`` bits 16 to 19
     - south
     - 5 to 40 um east of the center
   * - Top
     - ``hclk``, ``hresetn``, ``ahb_*``
     - south
     - 40 to 390 um east of partition 0's scan pins (922.72 to 1,272.72 um),
       where the register file and the configuration crossing are placed
   * - Top
     - ``res_*``
     - south
     - 50 to 500 east of the center

The top's scan has three chains on ``clk`` (bits 16 to 18) and one on
``hclk`` (bit 19); bits 0 to 15 pass through the partitions.

Power grid
----------

Partition
~~~~~~~~~

The standard cells take their supply from Metal1 rails. TopMetal1 straps
run the full height of the die and are the partition's supply pins. Over
each SRAM, Metal5 straps cross its upright Metal4 supply pins (``VDD!``
and ``VDDARRAY!`` join VDD, ``VSS!`` joins VSS) and meet the TopMetal1
straps (``pdn-part``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - Metal1
     - 0.44
     - 3.78 (rows)
     - every row
   * - Metal5
     - 4.0
     - 20.0
     - over each SRAM
   * - TopMetal1
     - 6.0
     - 75.24, the first strap (VSS) 18.0 um into the core
     - edge to edge, 21 VDD and 22 VSS straps

The pitch divides the partitions' pitch in the top
(1,625.28 + 30 = 1,655.28 = 22 x 75.24 um), so the top's straps continue
the partition's exactly.

Top
~~~

The top's strip has Metal1 rails and TopMetal1 straps of 6 um at the
partition's pitch, starting 28.08 um into the core, so that each lies
under a partition's strap pin. Each strap pin of a partition is drawn
again in the top from band to band, through the strip and over the
partition; across the strip it covers the top's own strap, which pdngen
ends at the last rail it reaches (``pdn-top``).

Between each pair of these, two more VDD straps of 4 um run through the
strip, at a third and two thirds of the pitch, and down onto the south
band's inner bar. The strip is fed from the south band, and at the peak
span its VDD rails carried up to 1.3 times their current limit with one
VDD strap every 75.24 um (record r12). The extra straps cut the length of
rail that feeds each strap to a third.

In the bands, every strap is 12 um wide from the partition's edge or the
core's edge to where it ends. The straps beside a tap carry most of that
tap's current into the partitions, up to 28.9 mA on one strap in record
r12, where a 6 um strap may carry 25.2 mA (31.5 mA at 1.25 times peak).

Each band holds two TopMetal1 bars of 30 um across the die, 6 um in from
its west and east edges. The inner bar lies 18 um out from the core and
the outer bar 6 um beyond it. A strap of a band's inner rail runs onto the
inner bar. A strap of the outer rail stops 12 um out from the core and
crosses under the inner bar on a Metal5 jumper of 20 um, with a TopVia1
array in the last 10 um at each end (66 cuts at the strap, 253 at the
bar). Each rail thus has one band where its straps jump and one where
they land directly.

.. list-table::
   :header-rows: 1

   * - Band
     - Inner bar, y (um)
     - Outer bar, y (um)
   * - South
     - VDD, 54.06 to 84.06
     - VSS, 18.06 to 48.06
   * - North
     - VSS, 1,235.16 to 1,265.16
     - VDD, 1,271.16 to 1,301.16

The chip feeds each rail at six taps, three along each long edge, at one
sixth, one half and five sixths of the width. Each tap lands on a
TopMetal1 pad of 30 x 30 um on its rail's bar, and the pads are the top's
only supply pins, so sign-off feeds the grid there. ``check_power_grid``
finds each net connected from the pads to every rail and partition pin
(``pdn-top``, ``place-top``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centers, x (um)
     - Pad centers, y (um)
   * - VDD
     - 1,102.14, 3,305.76, 5,509.38
     - 69.06 and 1,286.16
   * - VSS
     - 1,102.14, 3,305.76, 5,509.38
     - 33.06 and 1,250.16

IR drop and electromigration
----------------------------

The estimate takes the peak power from the placed cell counts: 9.06 mW for
each of the 16 SRAMs and 1.42 uW for each standard cell, on a 1.2 V
supply. The budget is 1.2% of the supply, 14.4 mV, for both levels
together, and it is judged at 1x peak; current limits are judged at 1.25x.
Resistances are the technology LEF's: Metal1 0.135, Metal5 0.103 and
TopMetal1 0.021 ohm a square, 20 ohm a cut on Via1 to Via4 and 4 ohm on
TopVia1. Current limits are 0.35 times the LEF's ``DCCURRENTDENSITY``:
5.25 mA/um on TopMetal1, 0.70 mA/um on Metal5 and 0.49 mA a TopVia1 cut.

.. list-table::
   :header-rows: 1

   * - Load
     - Cells
     - Power at 1x (mW)
     - Run
   * - Partition, SRAMs
     - 4
     - 36.2
     -
   * - Partition, standard cells
     - 36,835
     - 52.3
     - ``repair-part``
   * - Top, standard cells
     - 29,979
     - 42.6
     - ``repair-top``
   * - Block
     -
     - 396.8, or 331 mA
     -

Partition
~~~~~~~~~

A VDD strap carries 1/21 of its partition's current. The logic current
spreads over the logic band, the SRAM current over the SRAM rows, and
each strap is fed from both ends, where the top's straps meet it.

.. list-table::
   :header-rows: 1

   * - Path
     - Model
     - 1x (mV)
     - 1.25x (mV)
   * - TopMetal1 strap, 3.39 ohm end to end
     - 1.98 mA of logic current and 1.37 mA of SRAM current a strap,
       through the 241 um SRAM rows into the 485 um logic band
     - 1.55
     - 1.93
   * - Via stack from Metal1 to TopMetal1
     - 6.4 ohm, half of a rail segment's 8 uA
     - 0.03
     - 0.03
   * - Metal1 rail between straps
     - 75.24 um (23.1 ohm), fed from both ends
     - 0.02
     - 0.03
   * - Partition
     -
     - 1.59
     - 1.99

Top
~~~

Each band carries half of the block's current, spread along its width as
j = 25.0 uA/um at 1x. With taps at one sixth, one half and five sixths of
the width, each tap feeds one third of the bar, and the drop at the end
of a third is j L^2 R / 72, where L is the die width and R the bar's
resistance per um (0.7 mohm/um). The 88 VDD straps of a band each carry
1/88 of the band's current between the bar and the partition.

.. list-table::
   :header-rows: 1

   * - Path
     - Model
     - 1x (mV)
     - 1.25x (mV)
   * - TopMetal1 bar, 30 um
     - 165 mA a band, 6,611.52 um
     - 10.63
     - 13.28
   * - South strap, bar to partition
     - 1.88 mA over 180 um of 6 um TopMetal1 (0.63 ohm)
     - 1.21
     - 1.51
   * - North strap and jumper, bar to partition
     - 1.88 mA through 33 um of strap and a jumper of 0.45 ohm
     - 1.06
     - 1.32
   * - Top, worse band
     -
     - 11.84
     - 14.79
   * - Top and partition
     -
     - 13.43 (1.12%)
     - 16.79 (1.40%)

The worst point lies in the middle of a partition strap that meets the
bars midway between two taps. At 1x peak it is 0.97 mV inside the budget;
at 1.25x it exceeds it by 2.4 mV, so if the power grows you should widen
the bars before the straps: each 10 um of bar saves about a quarter of the
bar's drop.

.. list-table::
   :header-rows: 1

   * - Conductor
     - 1x (mA)
     - 1.25x (mA)
     - Limit (mA)
   * - TopMetal1 bar beside a tap
     - 27.6
     - 34.4
     - 157.5
   * - Landing pad
     - 55.1
     - 68.9
     - the chip's TopVia2 array
   * - Top's strap, 6 um
     - 1.88
     - 2.35
     - 31.5
   * - Metal5 jumper, 20 um
     - 1.88
     - 2.35
     - 14.0
   * - TopVia1 array at the strap, 66 cuts
     - 0.03 a cut
     - 0.04 a cut
     - 0.49 a cut
   * - Partition strap at its end
     - 1.68
     - 2.10
     - 31.5

Timing on the floorplan
-----------------------

Timing is read with ideal clocks and placement parasitics, with the SDC's
5% derates and 3% setup uncertainty. Setup is judged at the slow corner
and hold at the fast one. Each mode is read in a session of its own from
its own SDC followed by the level's port constraints (``modes-part``,
``modes-top``).

.. list-table::
   :header-rows: 1

   * - Level, stage
     - func setup WNS, TNS (ns)
     - shift setup WNS (ns)
     - mbist setup WNS, TNS (ns)
     - Hold WNS (ns)
   * - Partition, ``repair-part``
     - 0.243, 0.0
     - 23.835
     - 0.243, 0.0
     - -0.218
   * - Top, ``repair-top``
     - 0.114, 0.0
     - 3.605
     - 0.114, 0.0
     - 0.113

The partition's worst setup path runs from the phasor ROM's output register
(``u_phasor_rom/cos_out``) through the rotation multiplier to
``u_rotate/prod_r_high``. Its hold misses lie at the SRAMs' write data
pins (``u_accum_*/sum_q`` to ``B_DIN``), which need 0.22 ns more than the
ideal clock gives; they are left to hold repair after the clock tree is
built. Its shift figure is the reset's recovery. The top's worst setup
path lies inside the arctangent pipeline (``g_lane[0].u_atan/stage_q``),
and its worst hold path runs from ``u_ahb_regs/write_shadow_q`` to the
clock gates of the coefficient words. The top's shift figure is the
1-period bound on its clock crossings in ``u_cfg_cdc``.

The flow's own SDC leaves ``scan_en`` and ``test_mode`` free, so repair
also times them as data at 8.695 ns. There the repaired partition reads
-0.025 ns from ``scan_en`` into ``u_range_gen``, and the top -1.064 ns
from ``rst_n`` through the reset bypass to ``u_part3``. Neither path
exists in a sign-off mode, because each mode holds both controls by case
analysis.

Open items
----------

- The partition's SRAM write pins miss hold by 0.22 ns with ideal clocks.
- At 1.25x peak the estimated drop is 16.8 mV, over the 14.4 mV budget.
- Timing is judged at placement with ideal clocks. Hold is repaired only
  once the clock tree is built.
