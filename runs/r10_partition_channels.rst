Partition channels, pins and port cells
=======================================

Record r07 left the partition's detailed routing stalled at about 24,000
violations below the north channel mouth and above the south one. This
run found two causes in the placed database and fixed both before the
next placement. It was run at 4 threads to global route in three
variants side by side, and the kept variant was routed at 8 threads.

Causes
------

The channels between the macros carried a placement blockage with a
density limit of 50%. The detailed placer takes any blockage that is not
soft as hard, so after legalization the channels held no cell at all:

.. code-block:: text

   blockage 705570 736570 919710 956340 soft=0 maxd=50.0
   blockage 705570 11340 919710 231110 soft=0 maxd=50.0
   in channels: 0

The two channels are 94,000 um2, 11% of the free core, so the band between
the macro rows ran denser than the 52% of the plan. At the same time
``place_pins`` packed the 52 sample pins into 40 um and the 163 south pins
into two clusters, so every port wire entered the core through one corner
of each mouth.

Fix
---

- ``flow/pae_part/floorplan.tcl``: no blockage in the channels. The pins
  spread evenly over the channel, north 3.93 um and south 1.25 um apart, in
  bit order by port name, on Metal2 and Metal4 by turns. The clock pin
  sits amid the south pins at twice the minimum width on Metal4.
- ``flow/pae_part/ports.tcl`` (new, sourced by ``place.tcl`` before global
  placement): a ``sg13g2_buf_4`` at every port, an ``sg13g2_antennanp`` at
  every input but the clock, and each port's only flop (found through up
  to three gates) fixed in the channel behind its pin, buffers and diodes
  in the rows nearest the pins. 206 buffers, 126 diodes and 203 flops are
  placed so (north 52 flops in 9 rows, south 151 in 24 rows). They are
  released for legalization after global placement.
- ``flow/scripts/cts.tcl``: each clock gate is moved to the centroid of its
  sinks and held there while the tree is built (it had been 126 to 415 um
  away), and the clock pin gets its diode after the tree, because the tree
  builder stops with a signal 11 in ``LatencyBalancer::buildGraph`` on a
  clock net that holds a diode.
- ``flow/scripts/groute.tcl``: with no overflow left, the global route is
  repaired incrementally (design, setup, then hold with a 0.05 ns margin)
  and antennas are repaired by jumpers and diodes before detailed routing.
- ``flow/scripts/droute.tcl``: the router runs until it converges, up to
  30 passes, and two antenna rounds follow.

Variants at global route
------------------------

Two variants also held the cells at 35% and 20% density in a region of
304 x 100 um below the north mouth and above the south one during global
placement. Neither was needed:

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup WNS after the tree (ns)
     - Partition skew after the tree (ns)
     - Overflow
     - Highest demand
     - Setup WNS at global route (ns)
   * - open channels (kept)
     - +0.521
     - 0.617
     - 0
     - 96%
     - -0.203
   * - and 35% at the mouths
     - +0.175
     - 0.536
     - 0
     - 93%
     - -0.472
   * - and 20% at the mouths
     - +0.409
     - 0.548
     - 0
     - 88%
     - -0.328

.. image:: img/r10_pae_part_congestion.png
   :width: 45%

Kept run
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r07
     - This run
   * - Global route overflow (gcells)
     - 435
     - 0
   * - Highest demand of a gcell
     - 140%
     - 96%, 102% after the incremental repair
   * - Global route runtime
     - 37 s
     - 7 s
   * - Setup / hold WNS at global route (ns)
     - -1.788 / not repaired
     - +0.036 / +0.050 after repair
   * - Detailed router passes
     - 29,657, 24,622, 24,046, stopped
     - 12,973, 6,329, 5,918, 144, 0
   * - Detailed routing time
     - 64 min, not converged
     - 6 min 39 s
   * - Antenna nets after routing
     - 34
     - 19 after the main route, 1 after the first round
   * - Setup / hold WNS at 8_route, extracted (ns)
     - -6.937 / -0.073
     - +0.455 / -0.397

.. image:: img/r10_pae_part_routed.png
   :width: 60%

Sign-off of this database (``signoff run signoff/pae_part.toml``, before
any ECO) passed routing (0 markers, no shorts), DRC (0) and LVS, and the
rows that had been open for them are removed. Power over the peak span is
81.70 mW, with 36.35 mW in the four macros, the Liberty's figure for a
read and a write on every macro in every cycle. IR drop is 2.156 mV
(0.180%). Still open on this database:

.. code-block:: text

   OPEN  antenna  u_splat/_00144_ on Metal2 (ratio 216.00, at most 200.00)
   OPEN  electrical  capacitance u_accum_even/u_sram_hi/u_macro/A_DOUT[14] 70.91 fF (at most 64)
                     fanout clkbuf_0_dmp_clk/X 16 (at most 8)
   OPEN  slack  hold/func/fast -0.092 ns, u_bist_collar/b_addr[0] to
                u_accum_even/u_sram_lo/u_macro/B_BIST_ADDR[0]; 26 endpoints

The hold misses are the macros' BIST pins, whose hold time at the fast
corner is 0.324 ns, on paths of 0.23 ns. The fanout miss is the tree
builder's root buffer of ``dmp_clk``. Both go to record r11.
