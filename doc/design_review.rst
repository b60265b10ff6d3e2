Design review
=============

The plan was reviewed before any design work, from the requirements and
the plan alone. Each finding below came with a failing case worked through
the plan. The plan was fixed for each one, and the fix is
part of the PAE specification and the PAE interface. The last column names
the testbench run (``+test=NAME``) or the sign-off run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A synchronizer on ``hresetn`` keeps the slave in reset for two edges
       after the master is released, so the first write is dropped. A
       commit during a core reset gets OKAY although its destination is
       held in reset.
     - serious
     - The slave uses ``hresetn`` as delivered, with recovery and removal
       timed. A commit or MBIST start while the core is not ready gets
       ERROR. STATUS.CORE_READY tells software.
     - ``fabric_reset`` (access in the first cycle), ``core_reset``
       (commit during reset), ``mbist_entry``
   * - DR-02
     - ``hresetn`` in mid-commit clears held words, so the partition gets a
       torn set. A core reset just after the acknowledge loses or repeats
       the commit at random.
     - serious
     - Hold registers carry data only and are not cleared by ``hresetn``.
       A new request waits for the synchronized acknowledge to be low. The
       core captures a whole set in one cycle and refreshes after every
       core reset.
     - ``fabric_reset`` (old or new set, never torn), ``core_reset``
       (reset in mid-commit)
   * - DR-03
     - A core reset alone reverts the window length and scale while the
       register file keeps the old ones, and the stream resumes in mid-ping
       with reset coefficients.
     - serious
     - The core fetches the configuration and coefficients again after
       every core reset, and each partition discards samples until it is
       between pings.
     - ``core_reset``
   * - DR-04
     - A ping start between coefficient words tears the set. A second
       commit during a crossing changes words being copied, and a
       one-cycle taken pulse is missed by the fabric synchronizer.
     - serious
     - Per-pair hold registers and a busy ERROR, staging registers copied
       on ``coef_commit`` in one cycle, the older set for a commit that
       meets a ping start, sticky flags that software clears.
     - ``commit_race``
   * - DR-05
     - MBIST started during the post-reset clear raises ``BIST_EN`` while
       port B writes. After MBIST the banks hold March patterns and the
       first window adds onto them.
     - serious
     - MBIST starts only with the engine disabled and every partition
       idle. Each partition clears its banks when ``bist_en`` falls.
     - ``mbist_entry``, ``mbist``
   * - DR-06
     - The supply bands were sized for electromigration, but at 1.25 x peak
       60 um of Metal3 and Metal5 per rail drops 1.54%, over the top's
       share.
     - serious
     - IR budget 0.5% partition and 1.5% top at 1.25 x (0.4% and 1.2% at
       1 x), bands sized from IR to about 100 um each.
     - Floorplan IR and electromigration estimate, then sign-off ``ir`` at
       both levels (next stage)
   * - DR-07
     - The 208 sample nets cross the north supply band, which holds no
       cells, so no port buffer can be placed.
     - serious
     - Rows of standard-cell sites in the north band above each
       partition's north channel.
     - Sign-off ``electrical`` at ``pae_top`` (next stage)
   * - DR-08
     - With HADDR registered, read data and ERROR come a cycle late, so
       zero wait states are impossible.
     - serious as written
     - Address-phase inputs feed the decode directly, only HRDATA,
       HREADYOUT and HRESP are registered, 9.4 ns inside.
     - ``registers``, sign-off ``timing`` on ``ahb_*``
   * - DR-09
     - The Metal1 electromigration allowance was doubled.
     - minor
     - 0.35 mA/um on Metal1, taken from the technology LEF.
     - Electromigration check (next stage)
   * - DR-10
     - Three lanes give a dump cadence of 4/3 cycles.
     - minor
     - ``ATAN_UNITS`` is 1, 2 or 4.
     - ``workload`` (``dump_cycles`` times ``atan_units``)
   * - DR-11
     - The CORDIC gain of 1.647 makes coherence 0.8 read 1.32.
     - minor
     - 1/K folded into the coherence constant ``KINV``.
     - ``edges`` (coherence case), model tests

Second review
-------------

The second review read the plan and the requirements again. These cases
held for the plan as it stood and are settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - After a core reset in mid-traffic each partition starts at its own
       next ping start, so pairs can average different pings from then on
       and the lockstep dump mixes them, or the block hangs.
     - serious
     - Each partition discards every sample until all four have passed the
       same ping boundary, which the top judges from rises of ``win_held``
       fewer than 64 cycles after the first. No stream is stalled, so the
       engine keeps the sources' offsets. The top arms all four in one
       cycle, and each starts its first window with the next ping. The
       streams must lie fewer than 64 samples apart (IR-29).
     - ``skew``, ``disable``
   * - R2-2
     - A read directly after a write to the same register returns the old
       value, a status read after a commit shows the pair free, and a
       second commit gets OKAY.
     - serious
     - Every decision and read sees the write whose data phase is in
       progress.
     - ``registers``, ``commit_race``
   * - R2-3
     - The partition's IR drop along its TopMetal1 straps, which are fed
       only at their north and south ends, is in neither level's budget.
     - serious
     - The partition's IR and electromigration runs place their sources
       only at the north and south ends of the TopMetal1 straps.
     - Sign-off ``ir`` at ``pae_part`` (next stage)
   * - R2-4
     - No rule says when a new window length or scale takes effect, so one
       dump can combine windows of different lengths or scales.
     - serious
     - A partition samples them when a window opens, and the top changes
       them only while no partition is in Run or Drain.
     - ``config_change``
   * - R2-5
     - BIST enable is held constant in both core-speed modes, so its
       transitions are never timed.
     - serious
     - BIST enable has no case value in ``mbist``, so its transitions are
       timed at 8.695 ns.
     - Sign-off ``timing`` in mode ``mbist``

Implementation review
---------------------

The records of the first full pass (record r09) were read against the
requirements. Each case below was found there and worked through with a
run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IR-1
     - Sign-off power was the average of the whole workload run, with its
       resets, gaps and dumps. The partition's four macros drew 9.03 mW,
       where a read and a write on every macro in every cycle draw about
       36 mW at the typical corner, so IR drop and electromigration rested
       on a quarter of the SRAM current.
     - serious
     - The workload run opens with four back-to-back pings on all four
       pairs and prints ``peak_start_ns`` and ``peak_end_ns`` around 5,086
       cycles in which every stream accepts every cycle. Power, IR drop and
       electromigration are taken over that span.
     - ``workload``, sign-off ``power`` and ``ir``, ``make check-em``,
       ``make check-ir`` (record r11)
   * - IR-2
     - The partition could not be routed: the channels between the macros
       held no cell, because the detailed placer takes a density blockage
       as hard, and every port wire entered the core through clusters of
       pins 40 um wide. The router stalled at 24,000 violations.
     - serious
     - The channels are open to the port cells, and the pins spread over
       the channel's width in bit order.
     - Record r10 (0 router markers, DRC and LVS clean)
   * - IR-3
     - 133 partition ports met logic without a buffer, the top missed
       setup by 1.547 ns into a partition's sample input, and the top's
       hold buffers on the dump outputs reached 4.69 ns of slew.
     - serious
     - Every port has a ``sg13g2_buf_4`` and every input a diode at its
       pin, and each port's only flop is fixed behind its pin. The ECO
       stage buffers the scan ports that the chain stitching leaves bare.
     - Sign-off ``electrical`` (port buffers) and ``slack`` at both levels
       (records r11 and r12)
   * - IR-4
     - The partition's timing views carried no wire parasitics, so they
       gave 1.503 to 1.905 ns of clock latency at slow where flat timing
       finds 2.03 to 2.74 ns, and the top's trunk was matched to them.
     - serious
     - Each corner's view reads its own extraction, scaled as sign-off
       scales it. ``make check-flat`` compares every arc of each view with
       flat timing within 50 ps.
     - ``make check-flat`` with its stale-view case (record r12)
   * - IR-5
     - The partition's clock gates stood 126 to 564 um from their
       registers, which left 0.66 ns of skew inside the partition.
     - serious
     - Each gate is moved to the centroid of its sinks and held there
       while the tree is built.
     - Sign-off ``clocks`` at ``pae_part`` (record r11)
   * - IR-6
     - 54.9 um of the clock trunk ran at minimum width at the pins of its
       buffers and of the partitions.
     - minor
     - The partition's clock pin is twice the minimum width.
     - ``make check-trunk`` (record r12)
   * - IR-7
     - No timing ECO stage existed, so the last hold misses at the macros'
       BIST pins and a macro output over its capacitance limit could not
       be repaired on the routed database.
     - serious
     - ``flow/scripts/eco.tcl`` repairs slew, capacitance, setup and hold
       on the extracted routed database, buffers macro outputs and bare
       ports, and reroutes the touched nets.
     - Sign-off ``slack`` and ``electrical`` (records r11 and r12)
   * - IR-8
     - MBIST was shown only on memories that never fail, so the mutants of
       the compare and fail capture survived.
     - serious
     - A testbench model of the macro holds faults set by plusargs, and
       the ``registers`` run checks six MBIST runs with faults and a core
       reset swept across the end of a seventh (IR-30).
     - ``registers``, sign-off ``mutants``
   * - IR-9
     - The top's estimates before extraction took 0.086 fF/um on Metal5,
       where the top's long nets run and extraction gives 0.221 fF/um, so
       a path through the dump gather read -0.368 ns at global route and
       -1.529 ns at sign-off.
     - serious
     - The top's estimates take the extracted figures per layer, scaled
       to each corner, and the top is repaired on its global routes.
     - Record r14 (extracted setup -0.341 ns before the ECO)
   * - IR-10
     - The top's sample wires run from the north edge straight onto the
       partitions' pins with no row beside them, and at the fast corner
       the partitions' sample registers are clocked about 0.25 ns after
       the top's registers that time the ports. Hold repair at the top put
       its buffers in the strip and made the ports miss setup by 1.5 ns.
     - serious
     - The partition delays each sample input by a
       ``sg13g2_dlygate4sd3_1`` after its port buffer, and the top's
       repairs leave the sample wires alone.
     - Sign-off ``slack`` at ``pae_top``, ``make check-flat``
   * - IR-11
     - The top's ports had no buffers (374 in record r15): the sample wires
       ran from the north edge straight onto the partitions' pins, because
       the north band held no rows, against DR-07, and the result stream
       and some AHB-Lite inputs met their registers and decode directly.
     - serious
     - The core takes three rows from the north band, and the upper two
       hold a buffer for each sample port beside the partition's pins,
       with rails and via stacks of their own. Every other port gets its
       buffer at placement.
     - Sign-off ``electrical`` (port buffers) at ``pae_top``
   * - IR-12
     - The top's clock splits were lost: ``insert_buffer`` found no pin
       whose instance name holds an escaped character, so most of the 196
       split buffers of record r15 got no loads and were removed. Three
       gated roots kept 16 loads, and leaves of the result stream's
       entries spread over 965 um (210.7 ps of clock slew at typical).
     - serious
     - The splits are made in the database. A leaf's far runs get copies
       of its driver, fed from the driver's own input, so their depth
       stays that of the tree.
     - Sign-off ``electrical`` (fanout) and ``clocks`` at ``pae_top``
   * - IR-13
     - The top's 12 gate-level runs at seed 3 stopped at the first clock
       edge on the partition's ``no_overwrite`` assertion: in two-state
       simulation the reset net started low, so the synchronizer behind it
       saw no falling edge and kept a random value until that edge.
     - minor
     - The testbench turns the assertions on after two clock edges.
     - Sign-off ``gatesim`` at ``pae_top`` (24 of 24 runs pass)
   * - IR-14
     - The top's ECO read its last extraction at the typical scale and
       reported -0.244 ns, where sign-off found -0.760 ns. Its repairs
       time the nets that they change on estimates, and weak cells left on
       long wires, such as a ``sg13g2_buf_1`` at 1.19 ns of transition,
       moved most between the two.
     - serious
     - The ECO scales each corner's extraction as sign-off does, and the
       top holds its repairs to edges of 0.75 ns.
     - Sign-off ``slack`` at ``pae_top``
   * - IR-15
     - The top's ECO searched partition outputs against 0.064 pF, the
       SRAM outputs' limit, and buffered 304 of them that sign-off found
       within their limits. The buffers crowded the strip below the first
       partition's channel, and the ECO's reroute kept its markers there.
     - serious
     - The top's search takes each partition pin's own limit from its
       timing view.
     - The top's ECO stage, not yet run to its end on the change (record
       r17)
   * - IR-16
     - A split clock leaf fed the buffers of its far runs from the leaf
       itself, so the leaf ran 1.5 mm and its own sink saw 184 ps at the
       typical corner, against 150 ps.
     - minor
     - Each far run takes its buffer from a repeater beside the leaf's
       driver (worst register clock pin 0.191 ns at slow on the tree
       stage's estimate, from 0.270 ns).
     - Sign-off ``clocks`` at ``pae_top`` (record r17, no clock pin over
       the limit)
   * - IR-17
     - The placer put the AHB-Lite register file and the configuration
       crossing below the first partition, 2.3 mm west of their pins, so
       the read path from ``ahb_haddr`` to ``ahb_hrdata`` crossed the
       strip twice and missed setup by 0.580 ns (record r17).
     - serious
     - The AHB-Lite pins sit where those blocks settle, 40 to 390 um east
       of the first partition's scan pins. The hclk slack at placement
       rose from +0.28 to +2.24 ns.
     - Sign-off ``slack`` at ``pae_top`` (record r18)
   * - IR-18
     - The top's ECO reroute left the clock net ``clk`` with no wire on its
       pins. The extraction wrote it with an empty connection section,
       ``read_spef`` stopped on it, and the ECO failed after 45 minutes.
     - serious
     - The ECO's connectivity check drops such nets from its SPEF and names
       them as broken, so they are routed again. On the failed database
       it named ``clk`` and five trunk nets.
     - The top's ECO stage (record r18)
   * - IR-19
     - The current table of sign-off's IR analysis does not balance on the
       top's Metal1 rails. A rail piece at (864.41, 151.20) um carries
       0.282 mA between two nodes whose other resistors carry 0.7 uA, and
       491 of the 497 VDD rail chains over their allowance are unbalanced
       in the same way. The supply EM check judged them as real.
     - serious
     - ``make check-em`` tests Kirchhoff's current law at both ends of
       every rail chain over its allowance. Unbalanced chains are judged
       instead by a bound of its own, in which each rail span between
       feed vias carries at most the current of the cells on it, taken
       from sign-off's power per instance at 1.25 x.
     - ``make check-em`` (record r18)
   * - IR-20
     - The top's trunk stage matches each clock group's mean arrival to the
       partitions' on placement estimates (3.73 to 3.83 ns at slow). After
       extraction the top's groups arrive 0.3 to 1.0 ns earlier (group
       means 2.77 to 3.45 ns), while the partitions' sinks stay at 3.33 to
       3.90 ns, so the flat skew across the hierarchy is 0.995 ns against
       0.8 ns (record r19).
     - serious
     - The ECO measures every top register on the extracted wires and
       puts ``sg13g2_buf_4`` chains in front of the highest subtrees that
       arrive more than 0.65 ns before the latest partition register. Skew
       0.717 ns at slow and 0.363 ns at fast on the top of record r19. On a
       rebuilt top, registers on split leaves' far runs came 0.5 ns after
       the partitions, which the step cannot lower; IR-25 brings them in.
     - ``make check-flat`` (records r20, r21)
   * - IR-21
     - A port register on a split leaf's far run sat 0.50003 ns after the
       port registers' mean. Moved onto the repeater's net, which ends
       900 um from its repeater, its clock edge took 212 ps at the typical
       corner against 150 ps, and behind a buffer at that net's end it sat
       0.546 ns after the mean.
     - minor
     - The ECO hangs such a register on a buffer of its own in parallel
       with the nearest ungated leaf buffer, whose input net has room
       under the fanout limit.
     - ``signoff run signoff/pae_top.toml`` (record r19)
   * - IR-22
     - A partition output joins the top's net only on its pin's metal, and
       the partition's abstract has no antenna data. The kit's antenna
       deck, crediting only real diodes, found 24 top gates on such nets
       over the ratio of 200, up to 382.8, which neither the flow's check
       nor sign-off sees.
     - serious
     - The global route stage puts a ``sg13g2_antennanp`` beside each of
       the 360 top gates that a partition output drives, before its last
       legalization, sample wires included.
     - The kit's antenna deck with diodes only: 24 gates up to 382.8
       (record r20), one gate at 200.17 with the diodes (record r21)
   * - IR-23
     - The extra VDD straps of the top's strip were placed a third and two
       thirds of a pitch from the VSS straps, where pdngen draws the first
       net. VDD kept rail spans of 50 um and VSS of 75 um, and the rails
       there reached 1.251 and 1.948 of their allowance (record r19).
     - serious
     - Two extra straps of each supply lie a third of a pitch either side
       of its main straps, so that every rail span is 25 um. The extra VSS
       straps reach the south band's outer bar on Metal5 jumpers. The
       top's rail bound fell to 1.010, its balanced chains to 1.011, on the
       routed top before its ECO.
     - ``check_em.py`` on sign-off's IR files of the routed top (record r20)
   * - IR-24
     - The partition's views took their clock tree paths from the
       registers alone, as ``write_timing_model`` does. The falling edge
       reaches a memory's ``B_BIST_CLK`` 0.08 ns after the latest register,
       so the slow view's falling max clock tree path was 103.1 ps short
       of flat timing, and the typical one 61.7 ps (record r20).
     - serious
     - The view generator measures every sink of the tree in the view's
       own session, checks that the registers' figures equal the model's
       within 1 ps, and writes the figures over registers and memories.
       The slow falling max path goes from 2.411 to 2.490 ns.
     - ``make check-flat`` (record r21)
   * - IR-25
     - On the strip, 6.6 mm by 0.1 mm, the tree builder hung leaves on
       buffers up to 2 mm away over Metal5 at minimum width. On the
       extracted wires of ``top_g`` their registers arrived up to 0.5 ns
       after the partitions' latest, out of the ECO's reach, since it only
       delays early subtrees (record r20).
     - serious
     - The tree stage moves every leaf and every far run's repeater to the
       nearest buffer of its tree's leaf level with room under the fanout
       limit. The ECO's window now begins 0.65 ns before the latest
       register of either level. Skew 0.627 ns at slow on ``top_h2``.
     - ``make check-flat`` (record r21)
   * - IR-26
     - One ECO round left setup short on its own extraction: -0.139 ns on
       the partition with extra straps, behind ``sg13g2_buf_1`` fanout
       buffers, and -0.063 ns on ``top_h``, where the reroute left a
       ``sg13g2_nand4_1`` driving 0.203 pF at a 3.589 ns edge (record
       r21).
     - serious
     - The ECO stage repeats its round from the last result while setup
       or hold is short, three rounds at most. A second round met both:
       +0.107 ns and +0.342 ns.
     - ``signoff run`` on both levels (record r21)
   * - IR-27
     - The rail bound of IR-19 assumes that no current passes a feed via.
       On ``top_h2`` a rail piece at x 3,534 um, y 120.96 um, beside the
       feed via of a main VDD strap, carries 0.146 mA in a chain that
       balances (1.188 of its allowance), while no span between feed vias
       draws more than 0.137 mA. Along that rail the cells' supply voltage
       falls from 1.19808 V at x 3,380 um to 1.19608 V at 3,715 um with no
       rise at any of its 13 feed vias, so current also runs from strap
       to strap on the rails. The bound is therefore not an upper bound there, and the
       unbalanced chains that it judges are not settled by it.
     - serious
     - None yet. Breaking the rails midway between feed vias would leave
       pieces of 12.06 um between the straps of the two supplies, narrower
       than a scan flop (16.8 um). Keeping the tree's leaf-level buffers
       apart would lower the bound's 1.113, where two abutting
       ``sg13g2_buf_16`` share a span, but not this chain.
     - None. The supply EM check stays open in ``signoff/pending``.
   * - IR-28
     - The ECO's setup repair timed every net on placement estimates.
       ``repair_design`` estimates every net again and so drops the
       extraction that the round had read. On the clean top of record
       r22 the first round's reroute took ``u_ahb_regs/_1040_`` 906 um
       round a gap of 155 um, its extraction gave -1.408 ns on the
       ``hclk`` read path, and the second round's setup repair found no
       violation.
     - serious
     - The ECO reads each corner's extraction again after the electrical
       repairs and before setup repair. The nets that the repairs made
       keep their estimates.
     - The top's second ECO round on the clean build of record r22
   * - IR-29
     - A partition in Held stalled its stream while a skipped partition
       went on discarding, so during a skip the streams stood up to a ping
       apart although their sources kept them together. A disable or a
       core reset then lost the skip. With stream x 2 to 24 samples before
       a boundary and the others 2 to 24 after it, and a stop within 24
       cycles after the skip, pair x started its first window one ping
       before the others in every stop.
     - serious
     - Held keeps discarding, and the first window opens with the ping
       after the one under way at ``win_arm``. The engine then stalls no
       stream before the first window, and a stop stalls all four in the
       same cycle.
     - ``disable`` (six stops a run in Sync and Held, each followed by a
       check of the first pings)
   * - IR-30
     - The MBIST controller cleared its result words with the core reset.
       A core reset in the few cycles after a run had ended, before the
       fabric's synchronizer showed ``done``, let the fabric take the
       cleared words, so MBIST_DONE read 1 with MBIST_FAIL 0 and
       MBIST_FAILS 0 on a faulty macro.
     - serious
     - The result words are held data and stay out of the core reset, so
       a reset as a run ends leaves MBIST_DONE at 0 or reports the whole
       run. The proof of the held words covers a core reset between the
       end of a run and the capture.
     - ``registers`` (24 resets stepped one cycle apart across the end of
       a run), ``make check-cdc``
   * - IR-31
     - The antenna repair after detailed routing did not converge on the
       top of record r23: after 192 diodes on 130 nets the reroute began
       at 18,918 markers and stopped at 18 after 20 passes, shorts to the
       supply among the AHB-Lite registers, whose rows are 85% to 100%
       full; a second round stood at about 95.
     - serious
     - The top's rounds put one diode at the nearest free site for each
       gate pin over the rule, with every other cell locked, and reroute
       only those nets, each round in a session of its own. A round that
       touches the clock trunk routes all of the trunk's nets again.
     - The top's detailed route of record r24 (first round 4,449
       markers to none)
   * - IR-32
     - The top's tree stage inserted 1,380 hold buffers into the strip's
       densest rows: 634 on the inputs of the crossing's hold registers,
       whose four gated fabric clocks came about 0.17 ns (fast) after the
       shadow words' twenty, and 624 on scan chain steps between gated
       groups, since each chain snaked across them by location. Its
       legalization moved a cell 1,177 um and left 316 slew violators.
     - serious
     - The tree stage delays each gated fabric clock group at its gate to
       the latest group, as it does for the core clock, and each top
       chain visits its flops gate by gate.
     - The top's tree stage of record r25 (654 hold endpoints, 247
       buffers, no cell moved more than 186 um)
   * - IR-33
     - The detailed route stage timed the routed database in the session
       that extracted it, whose timer does not see the extraction, so its
       report had no wires: setup +1.201 ns on the top of record r24,
       against -1.296 ns from the same extraction read back.
     - moderate
     - The stage writes the extraction as SPEF and reads it back for
       each corner before it reports.
     - The top's detailed route of record r25
   * - IR-34
     - The ECO removed the touched nets' wires after the incremental
       global route had started, and the router counts every wire present
       at its start as used. On the top of record r25 it routed 859
       touched nets round their own old wires, 2.8 times their bounding
       boxes, with an overflow of 13,201, and the detailed router began
       from 50,708 markers.
     - serious
     - On the top the ECO and the detailed route stage's antenna rounds
       remove the touched nets' wires before the start and take their
       pins off across it, so that the router sees them as changed.
     - The top's ECO of record r26, the top's antenna rounds of record r27
   * - IR-35
     - The top's ECO left the clock trunk's nets on their old guides. In
       the router's fourth pass it tore up clk_trunk, clk_branch_west and
       east and clk_part2 and could not join them again, and the session
       crashed, in record r25 and again with IR-34 mended.
     - serious
     - The top's ECO routes every trunk net again with the touched nets,
       and so does every antenna round of the detailed route stage.
     - The top's ECO of record r26, the top's antenna rounds of record r28
   * - IR-36
     - The top's timing-driven placement buffered the long nets and raised
       its target density from 0.70 to 0.86 to fit them, because every
       cell was padded by a site on each side. The register file and the
       crossing then filled 71% to 78% of the west end's rows at
       placement, while the middle of the strip held 40% to 50%, and the
       detailed router spent most of its passes in that corner (records
       r24 and r25).
     - moderate
     - The top places without padding at a density of 0.62, which the
       placer raises to 0.71. The west end's rows are 60% to 71% full at
       placement.
     - The top's placement of record r27
   * - IR-37
     - The top's ECO routes its touched nets again among the routed ones.
       Where the strip's west end had no room, the incremental global
       router took 28 of them round the first partition, up to 5.7 mm for
       nets of 300 to 700 um, and the AHB-Lite read path missed setup by
       13.9 ns. With the area above the strip closed, 26 nets went
       through the south supply band instead, up to 2.2 mm, and the miss
       was 1.377 ns.
     - serious
     - The ECO closes every layer above the partitions' south pins to the
       top's reroute. The south band is still open to it. A trial that
       closed it too left an overflow of 1,240 in the strip, which the
       detailed router had not cleared after 9 passes, so the fault
       stays open until the west end has room for the rerouted nets.
     - The top's ECO of record r27
   * - IR-38
     - A detailed router that cannot join a net again ends with DRT-0206,
       and the stage's session with it. A clean ``make signoff`` of
       commit 86f144a on two other machines stopped so in the top's
       antenna rounds, on ``clk_trunk``, with no sign-off of either
       level. Builds of one commit at one thread count differ from the
       top's tree stage on, so whether the fault appears depends on the
       build.
     - serious
     - A top antenna round or ECO round whose router ends with DRT-0206
       keeps its input database, and the flow goes on from it, leaving its
       nets over the antenna rule or its timing misses to the ECO and to
       sign-off. Any other error still stops the stage, as does DRT-0206
       on the partition.
     - A test harness that raises DRT-0206 in the first antenna round and
       in the ECO's detailed route (record r28)
   * - IR-39
     - The partition's views were written for an ideal edge at the clock
       pin. Their clock tree paths came 32.6 ps (slow), 18.5 ps
       (typical) and 9.3 ps (fast) short of flat timing on the top of
       record r28, and every clock-to-output arc with them, so 14 arcs
       of the slow view missed the tolerance of 50 ps.
     - moderate
     - Each corner's view is written with the clock edge at which its
       clock tree paths came within 2 ps of flat timing: 0.055 ns,
       0.035 ns and 0.025 ns.
     - ``make check-flat`` on the top of record r29, whose clock tree
       paths came within 6.6 ps of flat timing at every corner. The check
       failed on other items of that top.
   * - IR-40
     - ``repair_timing -hold`` repairs the fast corner only, and the ECO
       judged hold there alone. The top of record r28 left its ECO 5 ps
       short of hold at the slow corner on a dump register of the second
       partition, exactly as sign-off then found it.
     - serious
     - The ECO puts a delay cell before each register input under its
       margin at either corner that has setup slack to spare, and its
       rounds repeat while hold misses at either corner.
     - No run covers it yet. The ECO of record r29 rejected its only
       round, which left three nets in pieces.
   * - IR-41
     - The top's register trees leave some sinks 400 to 750 um from their
       buffer. Their clock edge reached 0.190 ns at the slow corner and
       0.153 ns at the typical one on the top of record r28, against
       sign-off's 0.150 ns.
     - serious
     - In its first round the ECO moves every register whose edge exceeds
       0.165 ns at the slow corner on the routed wires to the nearest
       leaf buffer of its group at its buffer's depth, within three
       quarters of the register's distance, where that leaf has room
       under the fanout limit. Where the leaf is full, the register moves
       to a second buffer of the leaf's kind beside it, fed from the
       leaf's input net.
     - No run covers it yet. The ECO of record r29 rejected its only
       round, which left three nets in pieces.
   * - IR-42
     - The global route takes the trunk's west branch through the south
       supply band, 2,433 um against 1,731 um for the east branch, and
       every reroute of the trunk changes it. On the second build of
       record r28 the first partition's clock pin came 0.33 ns after the
       second's at the slow corner after the third ECO round, and flat
       skew reached 0.835 ns.
     - serious
     - The global route routes the trunk's nets alone before every other
       net. The antenna rounds and the ECO take the trunk's wires off but
       keep its pins and guides, so only the detailed router routes it
       again, along the first guides. The ECO's rounds also repeat while
       the clock span across both levels exceeds 0.75 ns on its own
       extraction.
     - The top of record r30: both branches kept 1,778 um of guides
       through four antenna rounds, and the ECO's clock span was 0.608 to
       0.617 ns. No flat timing has run on it yet.
   * - IR-43
     - The partition's views were written for an ideal edge at every data
       input. On the top of record r29 the slow view's setup and hold arcs
       came up to 64.1 ps from flat timing, at ``u_part3/smp_data[46]``,
       whose edge was 0.130 ns, and 96 arcs missed the tolerance of 50 ps.
     - moderate
     - Every data input of each corner's view takes an edge of 0.09 ns
       (slow), 0.06 ns (typical) or 0.04 ns (fast), which keeps edges
       from 0 to 0.18 ns at the slow corner within 45 ps.
     - No run covers it yet.
