# Global routing stage

source flow/scripts/load.tcl
read_stage 6_cts
set_kit_rules
set ::clock_tree_built 1

# Set the routing layers
# The partition routes signals up to Metal5 and leaves TopMetal1 to its
# supply straps. With only 15% of Metal2 held back and no overflow allowed,
# the router cleared the channel mouths by detours of up to 2 mm, and the
# detailed router then stalled at 60,000 violations. These adjustments
# leave some overflow at the mouths for the detailed router.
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
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $build/reports/7_groute_congestion.rpt

# Time the global routes
# Where congestion is left, the router reports no routes for parasitics
# (EST-0005), so the estimate falls back to placement. Timing is repaired
# after detailed routing.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "groute: $message"
  estimate_parasitics -placement
}
report_timing 7_groute_before_repair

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
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "groute: $message"
  estimate_parasitics -placement
}
report_timing 7_groute
write_stage 7_groute
save_layout_image 7_groute
save_congestion_image 7_groute_congestion Metal2 $top_layer
