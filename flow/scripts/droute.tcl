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

# Keep the first pass
# The top's antenna rounds below take the database from here.
if {$design eq "pae_top"} {
  write_stage 8_route_first
}

# Repair antennas left after routing, on the partition
# The fill makes way for the diodes, and each round reroutes the nets with
# new diodes. The partition's two rounds of record r23 (29 nets, then 1)
# rerouted from 1,131 markers to none.
proc repair_antennas_in_rounds {} {
  for {set round 1} {$round <= 4} {incr round} {
    step "checking antennas, round $round"
    if {![check_antennas -report_file $::build/reports/8_route_antennas.txt]} {
      break
    }
    remove_fillers
    set repaired [repair_antennas -ratio_margin 10]
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    if {!$repaired} {
      break
    }
    detailed_route -output_drc $::build/reports/8_route_drc.rpt -droute_end_iter 20 -verbose 1
  }
}

# Read the gate pins over the antenna rule from the checker's report
# The report lists every gate of a net over the rule, layer by layer, and
# marks the ratios over it. Each entry is a net and the instance and pin of
# a gate with a marked ratio.
proc antenna_gates {report} {
  set block [ord::get_db_block]
  set gates {}
  set net ""
  set gate ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)$} $line -> name]} {
      set net [$block findNet $name]
      set gate ""
      if {$net eq "NULL"} {
        error "droute: net $name of $report not found"
      }
    } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+) \(} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || $net eq ""} {
        error "droute: pin $inst_name/$pin_name of $report not found"
      }
      set gate [list $net $inst $pin_name]
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$gate eq ""} {
        error "droute: a ratio over the rule in $report belongs to no pin"
      }
      if {[lindex $gates end] ne $gate} {
        lappend gates $gate
      }
    }
  }
  close $file
  return $gates
}

# Repair antennas left after routing, on the top
# repair_antennas rerouted the whole top: after 192 diodes on 130 nets the
# reroute began at 18,918 markers, stopped at 18 after 20 passes, and a
# second round stood at about 95 (record r23). Here each gate pin over the
# rule gets a diode at the nearest free site, with every other cell locked,
# and only the nets with new diodes lose their wires and are routed again,
# as in the ECO.
proc repair_antennas_by_nets {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  for {set round 1} {$round <= 4} {incr round} {
    step "checking antennas, round $round"
    set report $::build/reports/8_route_antennas.txt
    if {![check_antennas -report_file $report]} {
      break
    }
    set gates [antenna_gates $report]
    if {![llength $gates]} {
      error "droute: the antenna report names no gate pin"
    }

    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4-$::top_layer 0.1
    global_route -start_incremental
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set nets {}
    foreach gate $gates {
      lassign $gate net inst pin_name
      set diode [odb::dbInst_create $block $master routed_antenna_diode_[incr count]]
      [$diode findITerm A] connect $net
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      lappend nets $net
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect

    set nets [lsort -unique $nets]
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "round $round: [llength $gates] diodes on [llength $nets] nets"
    global_route -end_incremental -allow_congestion -verbose
    detailed_route -output_drc $::build/reports/8_route_drc.rpt -droute_end_iter 20 -verbose 1
  }
}

if {$design eq "pae_top"} {
  repair_antennas_by_nets
} else {
  repair_antennas_in_rounds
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
