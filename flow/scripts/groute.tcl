# Global routing stage

source flow/scripts/load.tcl
read_stage 6_cts
set_kit_rules
set ::clock_tree_built 1

# Set the routing layers
# The partition routes signals up to Metal5 and leaves TopMetal1 to its
# supply straps. The adjustments hold back the share of each layer that
# the detailed router needs for pin access and vias.
set top_layer [expr {$design eq "pae_part" ? "Metal5" : "TopMetal1"}]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-$top_layer 0.1

# Route the clock nets first
# The router takes the clocks from the timer, so the constraints are read
# before it runs.
read_constraints func

step "global routing"
pin_access
if {$design eq "pae_top"} {
  source flow/pae_top/routes.tcl
  set trunk_layers Metal2-TopMetal1
  global_route_trunk_first $trunk_layers -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $build/reports/7_groute_congestion.rpt
} else {
  global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $build/reports/7_groute_congestion.rpt
}

# Time the global routes
# With congestion left, the router reports no routes for parasitics
# (EST-0005) and the estimate falls back to placement.
proc estimate_global {} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "groute: $message"
    estimate_parasitics -placement
    return 0
  }
  return 1
}
set routed [estimate_global]
report_timing 7_groute_before_repair

# Repair timing on the global routes
# Setup is repaired in the functional mode and hold against the free scan
# inputs, as after the tree.
proc repair_global_routes {} {
  step "repairing timing on the global routes"
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100
  read_constraints
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 0.05 -repair_tns 100
  detailed_placement
}

# Only a route without overflow can be repaired incrementally.
if {$routed && $design eq "pae_part"} {
  global_route -start_incremental
  repair_global_routes
  global_route -end_incremental -congestion_report_file $build/reports/7_groute_incremental.rpt
  read_constraints func
  estimate_parasitics -global_routing
  report_timing 7_groute_after_repair

  # Repair antennas on the global routes
  step "repairing antennas"
  repair_antennas -ratio_margin 10
  check_antennas -report_file $build/reports/7_groute_antennas.txt
}

# Repair the top on its global routes
# The top's incremental route after repair stopped with GRT-0232 even
# where congestion was allowed (record r12). The top is repaired on the
# global routes, then legalized and routed again in full, which takes under
# a minute. Its sample wires are left alone, since the top's only rows
# beside them hold their port buffers.
if {$routed && $design eq "pae_top"} {
  source flow/pae_top/inputs.tcl
  hold_sample_wires
  read_constraints
  read_constraints func
  repair_global_routes
  sharpen_partition_inputs
  protect_partition_loads
  detailed_placement
  step "global routing after repair"
  global_route_trunk_first $trunk_layers -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $build/reports/7_groute_repaired.rpt
  read_constraints func
  estimate_global
  report_timing 7_groute_after_repair

  # Repair antennas on the global routes
  # Each round of repair after detailed routing reroutes its nets with the
  # whole clock trunk, and four such rounds took 2 h 31 min for 183 diodes
  # (record r25), so most diodes are placed here. The reroute of their nets
  # stopped with GRT-0232 where the west end overflows, so congestion is
  # left to the detailed router.
  step "repairing antennas"
  repair_antennas -ratio_margin 10 -allow_congestion
  check_antennas -report_file $build/reports/7_groute_antennas.txt
}

# Fill the rows
# Fill cells alone, since the kit's decap cells break rule M1.b.
step "placing fill"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_cells
check_supplies
read_constraints
check_constraints

read_constraints func
estimate_global
report_timing 7_groute
write_stage 7_groute
save_layout_image 7_groute
save_congestion_image 7_groute_congestion Metal2 $top_layer
