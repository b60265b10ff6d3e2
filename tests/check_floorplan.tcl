# Floorplan and scan targets
#
# openroad -no_init -exit tests/check_floorplan.tcl, with LEVEL (pae_part or
# pae_top), STAGE (floorplan or placed) and ODB set.

set level $::env(LEVEL)
set failures 0
set checked 0

proc expect {condition text} {
  global failures checked
  incr checked
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc blocks {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Targets of the floorplan
set targets [dict create \
  pae_part {utilization 0.52 halo 10.0 chains {clk 4} top_signal Metal5 supply {Metal1 Metal5 TopMetal1}} \
  pae_top {utilization 0.50 halo 10.0 chains {clk 3 hclk 1} top_signal TopMetal1 supply {Metal1 Metal3 Metal5 TopMetal1}}]
if {![dict exists $targets $level]} {
  error "check_floorplan: unknown level $level"
}
set target [dict get $targets $level]

# Read the database
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "check_floorplan: ODB is not set or the file is missing"
}
set stage $::env(STAGE)
puts "check_floorplan: $level, $stage, $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [dict get $target halo]

# Measure the starting utilization
if {$stage eq "floorplan"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set blocked 0.0
  set reach [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach inst [blocks $block] {
    set box [$inst getBBox]
    set width [expr {min([$box xMax] + $reach, [$core xMax]) - max([$box xMin] - $reach, [$core xMin])}]
    set height [expr {min([$box yMax] + $reach, [$core yMax]) - max([$box yMin] - $reach, [$core yMin])}]
    set blocked [expr {$blocked + [um $width] * [um $height]}]
  }
  set free [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
  set utilization [expr {$cell_area / $free}]
  expect {abs($utilization - [dict get $target utilization]) <= 0.01} \
    [format "starting utilization %.3f against %.2f" $utilization [dict get $target utilization]]
  puts "check_floorplan: $level, $checked checks, $failures failed"
  if {$failures} {
    puts "FLOORPLAN FAIL"
    exit 1
  }
  puts "FLOORPLAN PASS"
  exit 0
}

# Check the keep-outs
# A keep-out reaches the halo beyond the macro on every side, or the core
# edge where the macro stands closer to it. Above the top's partitions the
# core holds only the sample ports' rows, so there the keep-out ends at the
# partition's edge.
foreach inst [blocks $block] {
  set box [$inst getBBox]
  set reach [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set west [expr {max([$box xMin] - $reach, [$core xMin])}]
  set south [expr {max([$box yMin] - $reach, [$core yMin])}]
  set east [expr {min([$box xMax] + $reach, [$core xMax])}]
  set north [expr {min([$box yMax] + $reach, [$core yMax])}]
  if {$level eq "pae_top"} {
    set north [$box yMax]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $west && [$area yMin] <= $south && [$area xMax] >= $east && [$area yMax] >= $north} {
      set covered 1
    }
  }
  expect $covered "keep-out of $halo um around [$inst getName]"
}

# Check the pin sides
proc pin_side {bterm die} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } else {
        lappend sides east
      }
    }
  }
  return [lsort -unique $sides]
}

set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [pin_side $bterm $die]
  set wanted [expr {[string match smp* $name] ? "north" : "south"}]
  incr pins
  if {$side ne $wanted} {
    lappend wrong "$name ($side)"
  }
}
expect {[llength $wrong] == 0} "$pins signal pins on their sides[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"

# Check the macro rows of the partition
if {$level eq "pae_part"} {
  set memories {}
  foreach inst [blocks $block] {
    dict set memories [$inst getName] $inst
  }
  expect {[dict size $memories] == 4} "four memories placed"
  set channel {}
  dict for {name inst} $memories {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[string match *u_accum_even* $name]} {
      expect {$orient eq "R0" && [$box yMax] == [$core yMax]} "$name in N against the north edge ($orient)"
    } else {
      expect {$orient eq "MX" && [$box yMin] == [$core yMin]} "$name in MX against the south edge ($orient)"
    }
    if {[string match *u_sram_lo* $name]} {
      expect {[$box xMin] == [$core xMin]} "$name against the west edge"
      dict lappend channel [string range $name 0 [string first / $name]] [$box xMax]
    } else {
      expect {[$box xMax] == [$core xMax]} "$name against the east edge"
      dict lappend channel [string range $name 0 [string first / $name]] [$box xMin]
    }
  }
  dict for {row edges} $channel {
    set width [um [expr {abs([lindex $edges 1] - [lindex $edges 0])}]]
    expect {$width >= 79.0} [format "channel of %.1f um between the macros of %s" $width [string trimright $row /]]
  }
}

# Find the clock port behind a register, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return unknown
}

# Trace the scan chains from scan_in to scan_out
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match *slgcp* $master]} {
    lappend plain_flops [$inst getName]
  }
}
expect {[llength $plain_flops] == 0} "every flop is a scan flop ($scan_flops, plain: [lrange $plain_flops 0 4])"

# Repair may put buffers into the scan path, so the search follows them.
proc scan_successor {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next_front {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list flop [$iterm getInst]]
        }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
          lappend next_front [[$inst findITerm X] getNet]
        }
      }
    }
    set front $next_front
  }
  return {none {}}
}

set chained 0
set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set last ""
  set end none
  set visited {}
  while {$net ne "NULL"} {
    lassign [scan_successor $net] end found
    if {$end ne "flop" || [dict exists $visited [$found getName]]} break
    dict set visited [$found getName] 1
    incr length
    set last $found
    set net [[$found findITerm Q] getNet]
  }
  if {$length > 0} {
    set clock [clock_port $last]
    dict lappend chains $clock $length
    expect {$end eq "port" && ![string match *stage1* [$last getName]]} \
      "chain from [$bterm getName]: $length flops on $clock, ends on a port, not on a first stage"
    incr chained $length
  }
}
dict for {clock count} [dict get $target chains] {
  set found [expr {[dict exists $chains $clock] ? [llength [dict get $chains $clock]] : 0}]
  expect {$found == $count} "$found chains on $clock against $count"
}
expect {$chained == $scan_flops} "$chained of $scan_flops scan flops on chains"

# Check the layers
set top_signal [dict get $target top_signal]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
expect {[llength $high] == 0} "signal pins at or below $top_signal[expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]"

set layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply [dict get $target supply]
set extra {}
foreach layer [dict keys $layers] {
  if {$layer ni $supply} {
    lappend extra $layer
  }
}
expect {[llength $extra] == 0 && [dict size $layers] > 0} \
  "supply grid on [lsort [dict keys $layers]] only (allowed: $supply)"

puts "check_floorplan: $level, $checked checks, $failures failed"
if {$failures} {
  puts "FLOORPLAN FAIL"
  exit 1
}
puts "FLOORPLAN PASS"
