Top: slew repair in the trunk stage (not kept)
==============================================

Record r12 left the top with setup -1.529 ns at slow in ``u_dump_gather``,
where a ``sg13g2_nand3_1`` drove 264 fF with a 3.5 ns edge, and its ECO
could not be kept. This run tested whether the miss comes from the trunk
stage, which repairs setup and hold on placement estimates but never
slew and capacitance. A copy of ``flow/scripts/trunk.tcl`` with
``repair_design -slew_margin 20 -cap_margin 20`` ahead of the setup repair
was run on the placed top of record r12, followed by the committed
``groute.tcl``, ``droute.tcl`` and ``eco.tcl``, in a scratch folder at 7
threads. The change was not committed.

.. code-block:: text

   ==== pae_top: repairing slew and capacitance
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0036] Found 8 capacitance violations.
   [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
   before repair: setup -1.431 ns, hold -0.004 ns, 27 slew, capacitance or fanout violators

.. list-table::
   :header-rows: 1

   * - Figure, extracted 8_route
     - Record r12
     - This run
   * - Setup WNS at slow (ns)
     - -1.529
     - -1.431
   * - Hold WNS at fast (ns)
     - -0.038
     - -0.004
   * - Slew, capacitance or fanout violators
     - 39
     - 27
   * - Router markers, antenna nets
     - 3, 3
     - 3, 0

The worst path is still the dump gather:

.. code-block:: text

   u_dump_gather/select_q[1]$_DFFE_PN0P_/Q   0.264 pF  1.364 ns slew
   u_dump_gather/place12545/X (sg13g2_buf_2)  0.295 pF  0.939 ns
   u_dump_gather/_0709_/Y (sg13g2_nand3_1)    0.171 pF  2.343 ns   11.339 ns
   u_dump_gather/lane_cell[33]$_DFF_PN0_/D                          12.432 ns arrival

Placement estimates see none of these wires as over their limits, so a
repair before routing cannot find them. The gather selects each lane cell
from the four partitions' dump outputs, which lie up to 5 mm apart, in one
clock period. The run was stopped during its ECO, which would have
rerouted the top as in record r12. The next attempt must keep the
gather's select and lane cells together near the strip's middle, or give
the top an ECO that reroutes only the nets it touched.
