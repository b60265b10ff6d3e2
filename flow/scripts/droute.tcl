# Detailed routing stage

source flow/scripts/load.tcl
read_stage 7_groute
set_kit_rules
set ::clock_tree_built 1
set top_layer [expr {$design eq "pae_part" ? "Metal5" : "TopMetal1"}]

# Route
# The router stops by itself once no violation is left. A run that has not
# converged after 30 passes is stopped, and its violations are left in the
# report for the ECO stage to judge.
step "detailed routing"
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
detailed_route -output_drc $build/reports/8_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1

# Repair antennas left after routing
# The fill makes way for the diodes, and each round reroutes the nets with
# new diodes. The top needed more than two rounds, since each reroute of its
# long nets leaves a few nets over the rule again.
#
# The repair places each diode beside its gate, clear of fixed cells only,
# and then legalizes the whole block, so that in full rows it pushes routed
# cells aside and breaks their wires. On the top of record r23 the reroute
# after 192 diodes began at 18,918 markers and stopped at 18, shorts to the
# supply among the AHB-Lite registers, where the rows are full. On that
# build's global routes, 135 diodes moved 1,605 other cells, and none with
# the other cells locked. Every routed cell is therefore locked while the
# repair runs, and the diodes go to free sites only.
for {set round 1} {$round <= 4} {incr round} {
  step "checking antennas, round $round"
  if {![check_antennas -report_file $build/reports/8_route_antennas.txt]} {
    break
  }
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set repaired [repair_antennas -ratio_margin 10]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  if {!$repaired} {
    break
  }
  detailed_route -output_drc $build/reports/8_route_drc.rpt -droute_end_iter 20 -verbose 1
}

global_connect
check_cells

# Write the database before extracting
# extract_parasitics drops the router's min-area patches from the database.
write_stage 8_route
save_layout_image 8_route
read_constraints func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_timing 8_route
