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
# leaves the trunk's routes as they are. The arguments go to the first route.
proc global_route_trunk_first {args} {
  set trunk [trunk_nets]
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $trunk} continue
    foreach iterm [$net getITerms] {
      lappend pins $iterm $net
      $iterm disconnect
    }
  }
  step "global routing the clock trunk's [llength $trunk] nets alone"
  global_route {*}$args
  report_trunk_routes -global_route
  step "global routing the other nets around the trunk"
  global_route -start_incremental
  foreach {iterm net} $pins {
    $iterm connect $net
  }
  global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
  report_trunk_routes -global_route
}

# Route freed nets again, the clock trunk first
# The nets have lost their wires, and pins holds each pin that was taken off
# with its net. The trunk's nets get their pins back and are routed first,
# while the other freed nets' tracks are still empty.
proc reroute_trunk_first {pins} {
  set trunk [trunk_nets]
  set first {}
  set rest {}
  foreach {iterm net} $pins {
    if {$net in $trunk} {
      lappend first $iterm $net
    } else {
      lappend rest $iterm $net
    }
  }
  foreach group [list $first $rest] {
    if {![llength $group]} continue
    global_route -start_incremental
    foreach {iterm net} $group {
      $iterm connect $net
    }
    global_route -end_incremental -allow_congestion -verbose
  }
  report_trunk_routes -global_route
}
