# Wire estimates of the top

# Match the extraction of the long nets
# The top's long nets run on Metal3 and Metal5. On the routed top of record
# r12, extraction gave 0.197 fF/um on Metal3 and 0.221 fF/um on Metal5, and
# 0.207 fF/um over all nets longer than 300 um, where the kit's estimates
# hold 0.183, 0.086 and 0.173. Sign-off scales extracted capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, so the estimates are
# scaled alike. Resistance keeps the kit's figures.
set extracted [dict create Metal3 1.97e-4 Metal5 2.21e-4]
set resistance [dict create Metal3 1.54329e-3 Metal5 6.84051e-4]
set per_net 2.07e-4
foreach corner $::corners {
  set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
  dict for {layer capacitance} $extracted {
    set_layer_rc -corner $corner -layer $layer -resistance [dict get $resistance $layer] \
      -capacitance [expr {$scale * $capacitance}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259e-3 -capacitance [expr {$scale * $per_net}]
  set_wire_rc -corner $corner -clock -resistance 2.48603e-3 -capacitance [expr {$scale * $per_net}]
}

# Hold the repairs' edges to 0.75 ns
# Weak cells left to drive long wires with edges over 1 ns lost 0.6 ns of
# setup between the ECO's estimate and extraction in record r15, among them
# a sg13g2_buf_1 at 1.19 ns on the path into u_result_tx/res_data[124].
# Repaired against this limit, their delay follows the wire less.
set_max_transition 0.75 [current_design]
