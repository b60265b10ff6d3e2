# Timing ECO stage

source flow/scripts/load.tcl
set top_layer [expr {$design eq "pae_part" ? "Metal5" : "TopMetal1"}]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
file delete $build/9_eco.odb

# Extract the routed database in a session of its own
# extract_parasitics rewrites every wire and drops the router's patches, so
# the database that is repaired and routed here is never extracted before
# it is written. The child session only reads 8_route.odb and writes SPEF.
step "extracting 8_route in a separate session"
set spef $build/8_route.spef
set script $build/8_route_extract.tcl
set out [open $script w]
puts $out "read_db $build/8_route.odb"
puts $out "define_process_corner -ext_model_index 0 X"
puts $out "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $out "write_spef $spef"
close $out
file delete $spef
exec openroad -no_init -threads [ord::thread_count] -exit $script >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "eco: the extraction of 8_route wrote no SPEF"
}

read_stage 8_route
set_kit_rules
set ::clock_tree_built 1
set block [ord::get_db_block]

# Count the router's markers left in the database
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "eco: 8_route.odb holds no DRC markers from the detailed router"
}
set start_markers [$category getMarkerCount]
set start_antennas [check_antennas -report_file $build/reports/9_eco_before_antennas.txt]
puts "8_route: $start_markers router markers, $start_antennas nets over the antenna rule"

# Make room for new cells
# The fill is removed before any parasitics are estimated, because deleting
# cells afterwards stops repair with EST-0104.
step "removing fill"
remove_fillers

# Time the routed database
# The placement estimate is set first, so that the nets that repair changes
# are estimated. The SPEF then replaces it on every routed net.
read_constraints func
estimate_parasitics -placement
read_spef $spef
report_parasitic_annotation
report_timing 9_eco_before

# Record every cell and every net's pins
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Record the placement and connections before repair
set places_before [cell_places]
set pins_before [net_pins]

# Set the routing layers as the global route did
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-$top_layer 0.1
global_route -start_incremental

# Repair slew and capacitance, then setup, against the functional mode
step "repairing slew and capacitance"
repair_design -slew_margin 10 -cap_margin 10

step "repairing setup"
repair_timing -setup -repair_tns 100

# Repair hold with scan and BIST free
# The free constraints add the shift paths. The margin is smaller than the
# clock tree stage's 0.05 ns, because the wires are extracted now.
step "repairing hold"
read_constraints
repair_timing -hold -hold_margin 0.03 -repair_tns 100

# Legalize only the new and resized cells
# Every other placed cell is locked while the placer runs, so that its
# routing stays valid.
step "legalizing the new and resized cells"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $places_before $name] &&
      [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

step "placing fill"
filler_placement $fill_cells
global_connect
check_cells

# Find the touched cells and nets
set places_after [cell_places]
set touched_cells {}
dict for {name place} $places_after {
  if {[string match FILLER_* $name]} continue
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend touched_cells $name
  }
}
set removed_cells 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    incr removed_cells
  }
}
set touched_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched_nets $name
  }
}
foreach name $touched_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$net getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
puts "[llength $touched_cells] cells added, resized or moved, $removed_cells removed,\
  [llength $touched_nets] nets touched"

# Remove the touched nets' wires and route them again
step "removing the wires of touched nets"
set destroyed 0
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "$destroyed wires removed"

# Route the touched nets globally
# Without -allow_congestion the incremental router takes in every net that
# crosses a congested gcell, and the detailed router then stops on
# congested guides.
step "global routing of touched nets"
global_route -end_incremental -allow_congestion -verbose

# Route in detail
# The router's first three passes route only the nets without wires, and
# the later ones repair markers anywhere, the old ones too.
step "detailed routing"
set route_args [list -output_drc $build/reports/9_eco_drc.rpt -droute_end_iter 8 -verbose 1]
detailed_route {*}$route_args
puts "detailed route: [detailed_route_num_drvs] violations"

# Repair antennas on the rerouted nets
step "checking antennas"
set antennas [check_antennas -report_file $build/reports/9_eco_antennas.txt]
if {$antennas} {
  remove_fillers
  set diodes [repair_antennas -ratio_margin 10 -allow_congestion]
  filler_placement $fill_cells
  global_connect
  if {$diodes} {
    detailed_route {*}$route_args
    puts "detailed route: [detailed_route_num_drvs] violations"
    set antennas [check_antennas -report_file $build/reports/9_eco_antennas.txt]
  }
}

global_connect
check_cells
check_supplies

# Compare with the routed database
set end_markers [detailed_route_num_drvs]
puts "router markers: $start_markers before, $end_markers after"
puts "nets over the antenna rule: $start_antennas before, $antennas after"
if {$end_markers > $start_markers} {
  write_db $build/9_eco_rejected.odb
  error "eco: the router left $end_markers violations, more than the $start_markers before"
}

# Write the database before extracting
# extract_parasitics drops the router's min-area patches from the database.
write_stage 9_eco
save_layout_image 9_eco

read_constraints func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
report_parasitic_annotation
report_timing 9_eco
