# Clock trunk width check

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "top"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/pae_top/final.odb"}]
set result [expr {[info exists ::env(RESULT)] ? $::env(RESULT) : "build/trunk/trunk_$level.txt"}]
set factor 2.0

proc say {text} {
  puts "trunk: $text"
  flush stdout
}

proc give_up {text} {
  say "ERROR $text"
  set out [open $::result w]
  puts $out "error $text"
  puts $out "result ERROR"
  close $out
  exit 2
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

file mkdir [file dirname $result]
file delete $result
if {$level ni {top part}} {
  give_up "LEVEL must be top or part, not $level"
}

# Read the database
if {![file exists $odb_file]} {
  give_up "missing database $odb_file"
}
say "reading $odb_file ($level)"
if {[catch {read_db $odb_file} message]} {
  give_up "can't read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$odb_file holds no block"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set entry [$block findBTerm clk]
if {$entry eq "NULL" || [$entry getNet] eq "NULL"} {
  give_up "the block has no connected clk port"
}
set entry_net [$entry getNet]

# Find the pins the trunk must reach
# At the top these are the clock pins of every pae_part instance. In the
# partition the path is the port net alone, up to the first cells of its
# tree.
set targets [dict create]
if {$level eq "top"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne "pae_part"} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} {
      give_up "[$inst getName] has no clk pin"
    }
    dict set targets [$inst getName]/clk $iterm
  }
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    if {![dict exists $targets $name/clk]} {
      give_up "no partition instance $name"
    }
  }
  if {[dict size $targets] != 4} {
    give_up "expected 4 partition instances, found [dict size $targets]"
  }
} else {
  foreach iterm [$entry_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set targets [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
    }
  }
  if {![dict size $targets]} {
    give_up "net [$entry_net getName] drives no cell"
  }
}
say "[dict size $targets] pins to reach from port clk"

# Tell a buffer or inverter by its pins
# A repeater has exactly one signal input and one signal output. Clock
# gates, muxes and macros have more and end the trace.
proc repeater_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      incr inputs
    } elseif {$direction eq "OUTPUT"} {
      if {$output ne ""} {
        return ""
      }
      set output $iterm
    } else {
      return ""
    }
  }
  if {$inputs != 1 || $output eq "" || [$output getNet] eq "NULL"} {
    return ""
  }
  return $output
}

# Trace the connectivity from the port to the targets
# trace returns the routes to the targets below a net, each a list of nets
# and repeaters from this net on.
proc trace {net depth} {
  if {$depth > 32} {
    give_up "the trace below [$net getName] is deeper than 32 stages"
  }
  set routes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::targets $name] && [dict get $::targets $name] eq $iterm} {
      lappend routes [list $name [list [$net getName]]]
      continue
    }
    if {$::level eq "part"} continue
    set output [repeater_output [$iterm getInst]]
    if {$output eq ""} continue
    foreach route [trace [$output getNet] [expr {$depth + 1}]] {
      lassign $route target chain
      lappend routes [list $target [concat [list [$net getName] [[$iterm getInst] getName]] $chain]]
    }
  }
  return $routes
}

set routes [trace $entry_net 0]
set path_nets [dict create]
set reached [dict create]
foreach route $routes {
  lassign $route target chain
  if {[dict exists $reached $target]} {
    give_up "$target is reached twice from port clk"
  }
  dict set reached $target $chain
  foreach {net_name buffer} $chain {
    dict set path_nets $net_name 1
  }
}
foreach target [lsort [dict keys $targets]] {
  if {![dict exists $reached $target]} {
    give_up "$target is not reached from port clk through repeaters"
  }
  set hops {}
  foreach {net_name buffer} [dict get $reached $target] {
    lappend hops $net_name
    if {$buffer ne ""} {
      lappend hops "\[$buffer\]"
    }
  }
  say "$target: port clk > [join $hops { > }] > $target"
}

# Read the minimum rules of a routing layer
proc minimum_width {layer} {
  set width [$layer getMinWidth]
  if {$width <= 0} {
    set width [$layer getWidth]
  }
  return $width
}

proc other_layer {via layer} {
  set bottom [$via getBottomLayer]
  set top [$via getTopLayer]
  return [expr {[$bottom getName] eq [$layer getName] ? $top : $bottom}]
}

# Decode the routed segments of a net
# Each segment is {layer width length x1 y1 x2 y2} in database units. A path
# takes the non-default rule only when the wire carries a RULE code for it,
# so every other path is at the layer's default width.
proc segments {wire} {
  set found {}
  set virtual 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set rule ""
  set last ""
  set is_virtual 0
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                             $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set rule ""
      set last ""
      set is_virtual [expr {$code in [list $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]}]
      incr virtual $is_virtual
    } elseif {$code == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$code == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {$last ne "" && !$is_virtual} {
        lassign $last x1 y1
        lassign $point x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$length > 0} {
          if {$x1 != $x2 && $y1 != $y2} {
            give_up "diagonal segment on [$layer getName] at [um $x1] [um $y1]"
          }
          set width [expr {$rule ne "" ? [$rule getWidth] : [$layer getWidth]}]
          lappend found [list $layer $width $length $x1 $y1 $x2 $y2]
        }
      }
      set last $point
    } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      # Continue the path on the via's other layer, under the same rule
      set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [other_layer $via $layer]
      if {$rule ne ""} {
        set rule [[$rule getNonDefaultRule] getLayerRule $layer]
        if {$rule eq "NULL"} {
          set rule ""
        }
      }
    }
  }
  return [list $found $virtual]
}

# Name the pin a short segment ends on, if any
# A segment of up to 5 um that ends over a pin is taken as the router's pin
# access, which it draws at the layer's default width. The label only helps
# the reader, since such a segment fails like any other.
proc pin_at {net x1 y1 x2 y2} {
  if {abs($x2 - $x1) + abs($y2 - $y1) > 5 * $::dbu} {
    return "in the route"
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach {x y} [list $x1 $y1 $x2 $y2] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return "pin access at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    foreach {x y} [list $x1 $y1 $x2 $y2] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return "pin access at port [$bterm getName]"
      }
    }
  }
  return "in the route"
}

# Judge every net on the path
set failures {}
set lines {}
set narrow_total 0
foreach net_name [lsort [dict keys $path_nets]] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend failures "$net_name has no routing"
    lappend lines "net $net_name routed no"
    say "$net_name: no routing"
    continue
  }
  lassign [segments $wire] found virtual
  if {![llength $found]} {
    lappend failures "$net_name has no routed segment"
    lappend lines "net $net_name routed no"
    say "$net_name: no routed segment"
    continue
  }
  if {$virtual} {
    lappend failures "$net_name has $virtual virtual paths"
  }

  # Sum the length per layer and find the narrowest segment
  set by_layer [dict create]
  set total 0
  set narrowest ""
  set narrow {}
  foreach segment $found {
    lassign $segment layer width length
    dict incr by_layer [$layer getName] $length
    incr total $length
    set ratio [expr {double($width) / [minimum_width $layer]}]
    if {$narrowest eq "" || $ratio < [lindex $narrowest 0]} {
      set narrowest [list $ratio $segment]
    }
    if {$ratio < $factor - 1e-9} {
      lappend narrow $segment
    }
  }
  lassign $narrowest ratio segment
  set least_width [um [lindex $segment 1]]
  set least_layer [[lindex $segment 0] getName]
  set layers [join [lmap {name length} $by_layer {format "%s %.1f" $name [um $length]}] ", "]
  say [format "%s: %d segments, %.1f um (%s um), narrowest %.3f um on %s (%.2fx minimum)" \
    $net_name [llength $found] [um $total] $layers $least_width $least_layer $ratio]

  # Check the spacing of the net's rule on every layer it uses
  set ndr [$net getNonDefaultRule]
  set spacing_ratio ""
  if {$ndr eq "NULL"} {
    lappend failures "$net_name has no non-default rule"
    set ndr_name none
  } else {
    set ndr_name [$ndr getName]
    foreach name [dict keys $by_layer] {
      set layer [$tech findLayer $name]
      set layer_rule [$ndr getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        lappend failures "$net_name: rule $ndr_name has nothing for $name"
        continue
      }
      set spacing [expr {double([$layer_rule getSpacing]) / [$layer getSpacing]}]
      if {$spacing_ratio eq "" || $spacing < $spacing_ratio} {
        set spacing_ratio $spacing
      }
      if {$spacing < $factor - 1e-9} {
        lappend failures [format "%s: rule %s spaces %s at %.2fx minimum" $net_name $ndr_name $name $spacing]
      }
    }
  }
  if {$spacing_ratio eq ""} {
    set spacing_ratio 0
  }
  say [format "%s: rule %s, spacing at least %.2fx minimum" $net_name $ndr_name $spacing_ratio]

  # List the segments under twice the minimum width
  set short 0
  set at_pins 0
  foreach segment $narrow {
    lassign $segment layer width length x1 y1 x2 y2
    set where [pin_at $net $x1 $y1 $x2 $y2]
    set text [format "%s %s %.3f um wide, %.2f um long, (%.2f %.2f) to (%.2f %.2f), %s" $net_name \
      [$layer getName] [um $width] [um $length] [um $x1] [um $y1] [um $x2] [um $y2] $where]
    if {$short < 10} {
      say "  narrow: $text"
    }
    lappend lines "narrow $text"
    incr short
    if {$where ne "in the route"} {
      incr at_pins
    }
  }
  if {[llength $narrow]} {
    set short_length 0
    foreach segment $narrow {
      incr short_length [lindex $segment 2]
    }
    incr narrow_total $short_length
    lappend failures [format "%s: %d segments (%.2f um) under %.0fx the minimum width, %d of them pin access" \
      $net_name [llength $narrow] [um $short_length] $factor $at_pins]
  }
  lappend lines [format "net %s layers {%s} narrowest_um %.3f narrowest_layer %s ratio %.2f length_um %.1f narrow_segments %d rule %s spacing_ratio %.2f" \
    $net_name $layers $least_width $least_layer $ratio [um $total] [llength $narrow] $ndr_name $spacing_ratio]
}

# Write the result
set out [open $result w]
puts $out "database $odb_file"
puts $out "level $level"
foreach target [lsort [dict keys $reached]] {
  puts $out "reached $target [dict get $reached $target]"
}
foreach line $lines {
  puts $out $line
}
foreach failure $failures {
  puts $out "failure $failure"
}

# List the misses by item, the narrow length apart from every other fault
set other_faults [expr {[llength $failures] - [llength [lsearch -all $failures "*under *the minimum width*"]]}]
if {$narrow_total > 0} {
  puts $out [format "miss %s.narrow_um %.2f" $level [um $narrow_total]]
}
if {$other_faults > 0} {
  puts $out "miss $level.rule_faults $other_faults"
}
puts $out "result [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $out

foreach failure $failures {
  say "FAIL $failure"
}
if {[llength $failures]} {
  say "TRUNK FAIL, [dict size $path_nets] nets, [llength $failures] failures, $result"
  exit 1
}
say "TRUNK PASS, [dict size $path_nets] nets, $result"
