# Partition floorplan

set site_width 0.48
set row_height 3.78
set macro_width 685.49
set macro_height 219.77
set halo 10.0

# Size the core
# The height gives the cells 52% of the core that the macros and their inner
# halos leave free. The width holds two macros and the channel between them,
# which widens from 80 um, one site at a time, until four partitions, their
# spacing, the top's strip and its bands make a 5:1 top, with the top's
# core on its row grid as its floorplan lays it. The partition's
# width plus the spacing must also split into whole strap pitches on the
# 0.01 um grid, so that the top's straps continue the partition's.
source flow/scripts/outline.tcl
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set blocked [expr {4 * ($macro_width + $halo) * ($macro_height + $halo)}]
set free_area [expr {$cell_area / 0.52}]
set top_free [expr {$top_cell_area / $top_utilization}]
set sites [expr {int(ceil((2 * $macro_width + 80.0) / $site_width))}]
set south_band [expr {ceil($band_least / $row_height) * $row_height}]
while 1 {
  set core_width [expr {$sites * $site_width}]
  set rows [expr {int(ceil(($free_area + $blocked) / $core_width / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set top_width [expr {ceil((2 * $margin_x + $part_count * $die_width + ($part_count - 1) * $part_spacing) \
    / $site_width) * $site_width}]
  set top_core_width [expr {$top_width - 2 * $margin_x}]
  set top_blocked [expr {($part_count * $die_width + 2 * ($part_count - 1) * $halo) * ($die_height + $halo)}]
  set strip_height [expr {($top_free + $top_blocked) / $top_core_width - $die_height}]
  set top_core_height [expr {ceil(($strip_height + $die_height) / $row_height) * $row_height}]
  set top_height [expr {$south_band + $top_core_height + $band_least}]
  set part_pitch [expr {round(($die_width + $part_spacing) * 100)}]
  set straps [expr {round(($die_width + $part_spacing) / $strap_pitch_target)}]
  set top_die_height [expr {round($top_width / $top_aspect * 200) / 200.0}]
  if {$top_die_height >= $top_height && $part_pitch % $straps == 0} break
  incr sites
}
set channel [expr {$core_width - 2 * $macro_width}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um (%d rows), channel %.2f um" \
  $core_width $core_height $die_width $die_height $rows $channel]
puts [format "cell area %.0f um2, free area %.0f um2, macros with halos %.0f um2" \
  $cell_area [expr {$core_width * $core_height - $blocked}] $blocked]
puts [format "top %.2f x %.2f um, %.2f um at the least bands, strip %.2f um, %d straps a partition pitch" \
  $top_width $top_die_height $top_height $strip_height $straps]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_cell_tracks

# Place the memories
# The even bank runs along the north edge in N, its pins facing south, and
# the odd bank along the south edge in MX, its pins facing north. The low
# word sits against the west edge and the high word against the east edge.
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set east_x [expr {round(($core_right - $macro_width) * 200) / 200.0}]
set north_y [expr {round(($core_top - $macro_height) * 200) / 200.0}]
foreach inst [get_cells -hier * -filter "ref_name == $sram"] {
  set name [get_full_name $inst]
  set x [expr {[string match *u_sram_hi* $name] ? $east_x : $core_left}]
  if {[string match *u_accum_even* $name]} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX -exact
  }
  puts "placed $name at $x"
}

# Keep cells off the macros and their halos
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set dbu_halo [expr {int($halo * $dbu)}]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {max([$box xMin] - $dbu_halo, 0)}] [expr {max([$box yMin] - $dbu_halo, 0)}] \
    [expr {[$box xMax] + $dbu_halo}] [expr {[$box yMax] + $dbu_halo}]
}

# Place the pins
# The sample stream enters on the north edge through the channel between the
# north macros, and every other port leaves on the south edge through the
# south channel. The pins spread evenly over the channel, in bit order,
# on Metal2 and Metal4 by turns, so that the port wiring fans out over the
# channel's full width. The channels hold the port cells, placed with the
# cells.
set channel_west [expr {$core_left + $macro_width + $halo}]
set channel_east [expr {$east_x - $halo}]
proc bit_order {ports} {
  lsort -command {apply {{a b} {
    regexp {^([^[]*)(?:\[([0-9]+)\])?$} $a -> a_name a_bit
    regexp {^([^[]*)(?:\[([0-9]+)\])?$} $b -> b_name b_bit
    if {$a_name ne $b_name} {
      return [string compare $a_name $b_name]
    }
    expr {($a_bit eq "" ? -1 : $a_bit) - ($b_bit eq "" ? -1 : $b_bit)}
  }}} $ports
}
set north_ports {}
set south_groups {bist_ coef_ win_ part_ dmp_ scan_ test_ rst_}
set south_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  if {[string match smp_* $name]} {
    lappend north_ports $name
  }
}
foreach prefix $south_groups {
  set group {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[string match $prefix* $name]} {
      lappend group $name
    }
  }
  lappend south_ports {*}[bit_order $group]
}

# Put the clock pin amid the south pins
# It is twice the minimum width on Metal4, so that the top's clock trunk
# keeps its width into the pin.
set middle [expr {[llength $south_ports] / 2}]
set south_ports [linsert $south_ports $middle clk]
set track 0.48
foreach {side ports} [list north [bit_order $north_ports] south $south_ports] {
  set count [llength $ports]
  set step [expr {($channel_east - $channel_west - 10.0) / $count}]
  set y [expr {$side eq "north" ? $die_height : 0.0}]
  set index 0
  foreach name $ports {
    set x [expr {round(($channel_west + 5.0 + ($index + 0.5) * $step) / $track) * $track}]
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    set size {0.2 0.72}
    if {$name eq "clk"} {
      set layer Metal4
      set size {0.4 1.44}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts [format "%s edge: %d pins, %.2f um apart" $side $count $step]
}
