# Top port cells

set block [ord::get_db_block]

# Buffer every port
# The chip's pads and the neighbouring blocks meet these ports over long
# wires, so every input meets one buffer and every output leaves through
# one. The clock inputs keep their trees.
step "buffering the ports"
set before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
puts "port buffers: [expr {[llength [$block getInsts]] - $before}]"

# Find the partition pin that a sample port's buffer serves
proc partition_iterm {buffer} {
  foreach pin {X A} {
    foreach iterm [[[$buffer findITerm $pin] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "pae_part"} {
        return $iterm
      }
    }
  }
  error "ports: [$buffer getName] serves no partition pin"
}

# Place the sample buffers in the rows above their partition
# The buffers alternate between the two rows next to the partition, in the
# order of the pins, each as close above its pin as the row allows.
set rows {}
foreach row [$block getRows] {
  if {[string match port_row_* [$row getName]]} {
    lappend rows [list [[$row getBBox] xMin] [[$row getBBox] yMin] $row]
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set ::port_cells {}
set sample_buffers {}
foreach term [$block getBTerms] {
  if {![regexp {^smp([0-3])_} [$term getName] -> part]} continue
  set buffer ""
  foreach iterm [[$term getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "ports: [$term getName] has no buffer"
  }
  set iterm [partition_iterm $buffer]
  lassign [$iterm getAvgXY] found x y
  dict lappend sample_buffers [[$iterm getInst] getName] [list $x $buffer]
}
dict for {part_name items} $sample_buffers {
  set part_box [[$block findInst $part_name] getBBox]
  set part_rows {}
  foreach row [lsort -integer -index 1 $rows] {
    lassign $row x1 y row
    if {$x1 >= [$part_box xMin] && $x1 < [$part_box xMax] && $y >= [$part_box yMax]} {
      lappend part_rows $row
    }
  }
  if {[llength $part_rows] < 2} {
    error "ports: $part_name has [llength $part_rows] port rows, 2 needed"
  }
  set cursors {}
  foreach row [lrange $part_rows 0 1] {
    lappend cursors [[$row getBBox] xMin]
  }
  set index 0
  foreach item [lsort -integer -index 0 $items] {
    lassign $item x buffer
    set side [expr {$index % 2}]
    set row [lindex $part_rows $side]
    set box [$row getBBox]
    set width [[$buffer getMaster] getWidth]
    set wanted [expr {max([lindex $cursors $side], $x - $width / 2)}]
    set wanted [expr {[$box xMin] + ($wanted - [$box xMin] + $site - 1) / $site * $site}]
    if {$wanted + $width > [$box xMax]} {
      error "ports: the port rows above $part_name overflow"
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $wanted [$box yMin]
    $buffer setPlacementStatus FIRM
    lappend ::port_cells $buffer
    lset cursors $side [expr {$wanted + $width}]
    incr index
  }
  puts "$part_name: [llength $items] sample buffers above its pins"
}
