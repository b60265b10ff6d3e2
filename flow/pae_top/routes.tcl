# Clock trunk routing

# Find the clock trunk's nets by their non-default rule
proc trunk_nets {} {
  set trunk {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend trunk $net
    }
  }
  if {![llength $trunk]} {
    error "routes: no net carries the clock trunk's rule"
  }
  return $trunk
}

# Report the trunk's routed length net by net
proc report_trunk_routes {source} {
  report_wire_length -net [join [lmap net [trunk_nets] {$net getName}]] $source
}

# Route the clock trunk ahead of every other net
# Routed with the rest, the trunk's west branch went round the strip's full
# west end through the south supply band, 2,433 um against 1,731 um for the
# east branch, and the first partition's clock came up to 0.33 ns after the
# others' (Design review, IR-42). Every other net loses its pins while the
# trunk alone is routed, and gets them back for an incremental route, which
# leaves the trunk's routes as they are. Nets held from repair are let go
# only while their pins are off. The trunk takes the given clock layers,
# and the other arguments go to the first route.
proc global_route_trunk_first {layers args} {
  set trunk [trunk_nets]
  set pins {}
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $trunk} continue
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
    foreach iterm [$net getITerms] {
      lappend pins $iterm $net
      $iterm disconnect
    }
  }
  step "global routing the clock trunk's [llength $trunk] nets alone"
  set_routing_layers -signal Metal2-TopMetal1 -clock $layers
  global_route {*}$args
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  report_trunk_routes -global_route
  step "global routing the other nets around the trunk"
  global_route -start_incremental
  foreach {iterm net} $pins {
    $iterm connect $net
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
  report_trunk_routes -global_route
}

# Report the extent of each long trunk net's guides
proc report_trunk_guides {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach net [trunk_nets] {
    set extent 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set extent [expr {$extent + max([$box dx], [$box dy])}]
    }
    if {$extent > 100 * $dbu} {
      puts [format "%s guides over %.1f um" [$net getName] [expr {double($extent) / $dbu}]]
    }
  }
}

# Route freed nets again, the clock trunk first on its own guides
# The nets have lost their wires, and pins holds each pin that was taken off
# with its net. Routed again among the other nets' wires, the trunk's west
# branch took 3,125 um against 1,764 um for the east one in an antenna
# round. The trunk's nets therefore get their pins back before the
# incremental route, which leaves them out, and the detailed router routes
# them again along the guides of the first global route.
proc reroute_trunk_first {pins} {
  set trunk [trunk_nets]
  set rest {}
  foreach {iterm net} $pins {
    if {$net in $trunk} {
      $iterm connect $net
    } else {
      lappend rest $iterm $net
    }
  }
  global_route -start_incremental
  foreach {iterm net} $rest {
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion -verbose
  report_trunk_guides
}
