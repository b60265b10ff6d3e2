# Detailed routing stage
# The top's antenna rounds run each in a session of their own, which runs
# this script again with ANTENNA_ROUND set.

source flow/scripts/load.tcl
set top_layer [expr {$design eq "pae_part" ? "Metal5" : "TopMetal1"}]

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

# Repair antennas left after routing, on the top, one round
# repair_antennas rerouted the whole top: after 192 diodes on 130 nets the
# reroute began at 18,918 markers, stopped at 18 after 20 passes, and a
# second round stood at about 95 (record r23). Here each gate pin over the
# rule gets a diode at the nearest free site, with every other cell locked,
# and only the nets with new diodes lose their wires and are routed again,
# as in the ECO. The router's second run in a session still began from
# 16,813 markers after these 133 diodes, where a session that read the
# first pass's database began from 4,499, so each round runs in a session
# of its own (record r24).
proc repair_antenna_nets {round report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set gates [antenna_gates $report]
  if {![llength $gates]} {
    error "droute: the antenna report names no gate pin"
  }

  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set nets {}
  set count 0
  foreach gate $gates {
    lassign $gate net inst pin_name
    set diode [odb::dbInst_create $block $master routed_antenna_diode_${round}_[incr count]]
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
  puts "round $round: [llength $gates] diodes on [llength $nets] nets"

  # Route the clock trunk again in every round
  # The trunk's nets carry a non-default rule. Left on their old wires
  # while the router repaired markers around them, trunk nets were torn up
  # and not joined again (DRT-0206, records r24 and r26), so every round
  # routes all of them afresh, as the ECO does.
  set trunk [trunk_nets]
  puts "round $round: the clock trunk's [llength $trunk] nets are routed again"
  set nets [lsort -unique [concat $nets $trunk]]

  # Free the wires before the incremental route starts
  # The incremental router counts every wire present at its start as used,
  # and routes only nets whose pins changed, so the nets lose their wires
  # and their pins before it starts and get the pins back after.
  set pins {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      lappend pins $iterm $net
      $iterm disconnect
    }
  }
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4-$::top_layer 0.1
  reroute_trunk_first $pins

  # Stop the round on a net that the router leaves in pieces
  # The router ends with DRT-0206 when it cannot join a net again. The
  # session then exits with status 3, and the round's input stands.
  if {[catch {detailed_route -output_drc $::build/reports/8_route_drc.rpt -droute_end_iter 20 -verbose 1} message]} {
    if {![string match *DRT-0206* $message]} {
      error $message
    }
    puts "round $round: the router left a net in pieces ($message)"
    exit 3
  }
}

# Write the routed database and time it
# extract_parasitics drops the router's min-area patches from the database,
# so the database is written before extracting. The timer does not see
# OpenRCX's parasitics in the session that extracts them, so the SPEF is
# read back: the top of record r24 read setup +1.201 ns here without it,
# and -1.296 ns with it, at the nominal extraction.
proc finish_route {} {
  global_connect
  check_cells
  write_stage 8_route
  save_layout_image 8_route
  read_constraints func
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set spef $::build/8_route.spef
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  report_timing 8_route
}

# A round of the top's antenna repair
# Rounds 1 to 4 repair what the checker finds, and the round that finds
# nothing, or the fifth, writes the routed database.
if {[info exists ::env(ANTENNA_ROUND)]} {
  source flow/pae_top/routes.tcl
  set round $::env(ANTENNA_ROUND)
  read_stage [expr {$round == 1 ? "8_route_first" : "8_route_antennas"}]
  set_kit_rules
  set ::clock_tree_built 1
  set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
  set finish [info exists ::env(ANTENNA_FINISH)]
  if {!$finish} {
    step "checking antennas, round $round"
  }
  set report $build/reports/8_route_antennas.txt
  if {!$finish && [check_antennas -report_file $report] && $round <= 4} {
    repair_antenna_nets $round $report
    write_stage 8_route_antennas
  } else {
    finish_route
  }
} else {
  read_stage 7_groute
  set_kit_rules
  set ::clock_tree_built 1

  # Route
  # The router stops by itself once no violation is left. A run that has not
  # converged after 30 passes is stopped, and its violations are left in the
  # report for the ECO stage to judge.
  step "detailed routing"
  set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
  detailed_route -output_drc $build/reports/8_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1

  if {$design eq "pae_top"} {
    # Keep the first pass, and repair the antennas in sessions of their own
    write_stage 8_route_first
    file delete $build/8_route.odb
    set session [list openroad -no_init -threads [ord::thread_count] -exit flow/scripts/droute.tcl]
    for {set round 1} {$round <= 5 && ![file exists $build/8_route.odb]} {incr round} {
      if {![catch {exec env ANTENNA_ROUND=$round {*}$session >@ stdout 2>@ stderr} message options]} {
        continue
      }

      # Finish the database before a round whose reroute broke a net
      # Its nets over the antenna rule are left to the ECO's repair and to
      # sign-off.
      set status [dict get $options -errorcode]
      if {[lindex $status 0] ne "CHILDSTATUS" || [lindex $status 2] != 3} {
        error $message [dict get $options -errorinfo] $status
      }
      puts "droute: antenna round $round left a net in pieces, so its input is finished as the routed database"
      exec env ANTENNA_ROUND=$round ANTENNA_FINISH=1 {*}$session >@ stdout 2>@ stderr
    }
    if {![file exists $build/8_route.odb]} {
      error "droute: the antenna rounds wrote no 8_route.odb"
    }
  } else {
    repair_antennas_in_rounds
    finish_route
  }
}
