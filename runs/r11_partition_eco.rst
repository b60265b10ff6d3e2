Partition clock fanout, port buffers and ECO
=============================================

The routed partition of record r10 failed sign-off on three counts that
its routing did not cause. This run fixed each at its stage and added the
timing ECO stage (``flow/scripts/eco.tcl``) between detailed routing and
the final database. All stages ran at the default 7 threads.

Clock fanout
------------

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_dmp_clk/X 16 (at most 8)

The tree builder gave the gated ``dmp_clk`` one root buffer for 16 leaf
buffers. ``cts.tcl`` now splits every clock net with more than 8 loads by
x into groups of 8, each behind a buffer of the driver's kind
(``clknet_0_dmp_clk: 16 loads split``).

Bare scan ports
---------------

.. code-block:: text

   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        scan_in[0], scan_out[1], scan_out[2], scan_out[3]

``buffer_ports`` skips a port with no load and an output that a constant
drives, and the scan ports are both until the chains are stitched after
global placement. ``stitch_chains`` now starts and ends a chain at a
port's buffer where one exists, and the ECO stage gives every partition
port that still has none a ``sg13g2_buf_4`` (4 ports).

Hold at the macros' BIST pins and a macro output
------------------------------------------------

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.091813 ns, u_bist_collar/b_addr[0]$_DFF_PN0_/Q
        to u_accum_even/u_sram_lo/u_macro/B_BIST_ADDR[0]; 26 of 6296 endpoints miss
   fail capacitance/func/slow_1p08V_125C: u_accum_even/u_sram_hi/u_macro/A_DOUT[14]
        74.29 fF (at most 64)

The macros' BIST address and data pins need 0.324 ns of hold at the fast
corner, and the estimate at global route had left them met. The ECO stage
reads the routed database's extraction scaled to each corner as sign-off
scales it (capacitance times 1.12 at slow and 0.88 at fast), so that its
setup slack before repair (+0.082 ns) equals sign-off's. It repairs slew
and capacitance, setup in the functional mode and hold with the scan
inputs free at a margin of 0.03 ns. ``repair_design`` leaves a net that a
macro pin drives as it is, so the stage puts a buffer beside each macro
output still over its limit. The touched cells are legalized with every
other cell locked, and the touched nets are rerouted.

.. code-block:: text

   1 macro outputs buffered
   4 ports buffered
   65 cells added, resized or moved, 0 removed, 129 nets touched
   router markers: 0 before, 0 after
   every extracted net is in one piece

The first ECO run, before the corner scaling and the macro buffer, left
hold at +0.001 ns at sign-off and the capacitance miss as it was.

Figures
-------

Sign-off of the final database (``signoff run signoff/pae_part.toml
--record``, written to ``runs/signoff.csv``) passed every check but the
record row, which the run itself then filled. The next run, with that row
removed, gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record r10 (before the ECO)
     - This run (final)
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Antenna nets
     - 1
     - 0
   * - Setup WNS at slow, func and mbist (ns)
     - +0.082
     - +0.082
   * - Hold WNS at fast (ns)
     - -0.092, 26 endpoints
     - +0.011
   * - Capacitance and fanout misses
     - 2 and 1
     - 0 and 0
   * - Ports without a buffer
     - 4
     - 0
   * - Clock latency at slow, skew (ns)
     - 2.374, 0.329
     - 2.361, 0.349
   * - Power over the peak span (mW)
     - 81.70, 36.35 in the macros
     - 81.74, 36.35 in the macros
   * - IR drop
     - 2.156 mV (0.180%)
     - 2.141 mV (0.178%)
   * - Mutants, coverage
     - 100%, 100% of lines and branches
     - 100%, 100% of lines and branches

.. image:: img/r11_pae_part_final.png
   :width: 60%
