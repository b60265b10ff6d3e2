# Partition port cells

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo 10.0

# Buffer every port
# The top drives and loads each pin through long wires, so every input meets
# one buffer and every output leaves through a strong one.
step "buffering the ports"
set before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
puts "port buffers: [expr {[llength [$block getInsts]] - $before}]"

# Give every input a diode at its pin
# The partition's abstract carries no antenna data, so the top's wire into
# each input is protected here. The clock pin gets its diode from the tree
# stage, because the tree builder stops on a clock net with a diode.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} continue
  set net [$term getNet]
  set name [$term getName]
  if {$name eq "clk"} continue
  set diode [odb::dbInst_create $block $diode_master "port_diode_[regsub -all {[][]} $name _]"]
  [$diode findITerm A] connect $net
  dict set diodes $name $diode
}
puts "port diodes: [dict size $diodes]"

# Find each port's buffer and its first or last flop
# The search runs through up to three levels of gates. A flop counts when it
# is the only register found, so that the broadcast inputs (reset, scan and
# test controls) keep their own placement.
proc is_flop {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

proc port_flops {net direction} {
  set flops {}
  set seen 0
  set nets [list $net]
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set wanted [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$wanted || [[$inst getMaster] isBlock]} continue
        if {[incr seen] > 16} {
          return {}
        }
        if {[is_flop $inst]} {
          lappend flops $inst
          continue
        }
        foreach other [$inst getITerms] {
          set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$onward && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $flops]
}

set groups {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  set name [$term getName]
  if {$name eq "clk"} continue
  set net [$term getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} continue
  set direction [$term getIoType]
  set cells [list $buffer]
  if {[dict exists $diodes $name]} {
    lappend cells [dict get $diodes $name]
  }
  set pin_name [expr {$direction eq "INPUT" ? "X" : "A"}]
  set flops [port_flops [[$buffer findITerm $pin_name] getNet] $direction]
  if {[llength $flops] == 1} {
    lappend cells [lindex $flops 0]
  }
  set box [$term getBBox]
  set side [expr {[$box yMin] > [$die yMax] / 2 ? "north" : "south"}]
  dict lappend groups $side [list [expr {([$box xMin] + [$box xMax]) / 2}] $cells]
}

# Place the port cells in the channel behind their pins
# Rows are filled from the die edge inward, in the order of the pins, to
# 70% of the channel's width. Buffers and diodes take the rows nearest the
# pins and the flops the rows behind them.
proc channel_rows {block side left right} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $left || [$box xMax] < $right} continue
    lappend rows [list [$box yMin] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  if {$side eq "north"} {
    set rows [lreverse $rows]
  }
  return $rows
}

proc place_row {row cells left right site} {
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]

  # Pack from the west at each cell's wanted x, then pull back from the east
  set spots {}
  set cursor $left
  foreach item $cells {
    lassign $item wanted inst
    set width [[$inst getMaster] getWidth]
    set x [expr {max($cursor, $wanted - $width / 2)}]
    set x [expr {$left + (($x - $left + $site - 1) / $site) * $site}]
    lappend spots [list $x $width $inst]
    set cursor [expr {$x + $width}]
  }
  set limit $right
  set placed {}
  foreach spot [lreverse $spots] {
    lassign $spot x width inst
    if {$x + $width > $limit} {
      set x [expr {$left + (($limit - $width - $left) / $site) * $site}]
    }
    if {$x < $left} {
      error "ports: row at y $y overflows"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set limit $x
    lappend placed $inst
  }
  return $placed
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set fixed {}
foreach side {north south} {
  if {![dict exists $groups $side]} continue

  # Find the channel between the side's two macros
  set left [$core xMin]
  set right [$core xMax]
  foreach box $macros {
    set on_side [expr {$side eq "north" ? [$box yMax] >= [$core yMax] : [$box yMin] <= [$core yMin]}]
    if {!$on_side} continue
    if {[$box xMax] < [$core xMax] / 2 + [$core xMin] / 2} {
      set left [expr {max($left, [$box xMax] + int($halo * $dbu))}]
    } else {
      set right [expr {min($right, [$box xMin] - int($halo * $dbu))}]
    }
  }
  set capacity [expr {0.7 * ($right - $left)}]

  # Split the cells into buffers and diodes, then flops, by pin order
  set near {}
  set far {}
  foreach group [lsort -integer -index 0 [dict get $groups $side]] {
    lassign $group x cells
    foreach inst $cells {
      set item [list $x $inst]
      if {[[$inst getMaster] getName] in {sg13g2_buf_4 sg13g2_antennanp}} {
        lappend near $item
      } else {
        lappend far $item
      }
    }
  }

  # Fill the rows
  set rows [channel_rows $block $side $left $right]
  set row_index 0
  foreach list [list $near $far] {
    set pending {}
    set used 0
    foreach item [concat $list [list {}]] {
      set width [expr {[llength $item] ? [[[lindex $item 1] getMaster] getWidth] : 0}]
      if {![llength $item] || $used + $width > $capacity} {
        if {[llength $pending]} {
          if {$row_index >= [llength $rows]} {
            error "ports: the $side channel has too few rows"
          }
          set row [lindex [lindex $rows $row_index] 1]
          lappend fixed {*}[place_row $row $pending $left $right $site]
          incr row_index
        }
        set pending {}
        set used 0
      }
      if {[llength $item]} {
        lappend pending $item
        incr used $width
      }
    }
  }
  puts "$side channel: [llength $near] buffers and diodes, [llength $far] flops in $row_index rows"
}
set ::port_cells $fixed

