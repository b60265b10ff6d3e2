# Top power grid

# Straps
# The TopMetal1 straps continue the partitions' own. A partition splits its
# width and the spacing into whole strap pitches of about 75 um, its first
# strap lies 18.0 um into its core, and its core starts 10.08 um into it, so
# the top's straps start 28.08 um into the top's core.
source flow/scripts/outline.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set part_width [expr {double([[[ord::get_db] findMaster pae_part] getWidth]) / $dbu}]
set straps [expr {round(($part_width + $part_spacing) / $strap_pitch_target)}]
set strap_pitch [expr {round(($part_width + $part_spacing) / $straps * 100) / 100.0}]
set strap_width 6.0
set strap_offset 28.08
puts [format "strap pitch %.2f um, %d a partition pitch" $strap_pitch $straps]

# Rows for the sample port buffers
# The core reaches three rows above the partitions. The upper two rows there
# span each partition's sample pins and 20 um to either side, so that the
# buffers of the sample ports stand beside the pins. The row against the
# partition is left out, so that no rail lies on the partition's edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set part_master [[ord::get_db] findMaster pae_part]
set pin_xs {}
foreach mterm [$part_master getMTerms] {
  if {![string match smp_* [$mterm getName]]} continue
  set box [$mterm getBBox]
  lappend pin_xs [$box xMin] [$box xMax]
}
if {![llength $pin_xs]} {
  error "pdn: the partition has no sample pins"
}
set reach [expr {20 * $dbu}]
set windows 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $part_master} continue
  set x [lindex [$inst getLocation] 0]
  set x1 [expr {$x + [tcl::mathfunc::min {*}$pin_xs] - $reach}]
  set x1 [expr {[$core xMin] + ($x1 - [$core xMin]) / $site_width * $site_width}]
  set sites [expr {([tcl::mathfunc::max {*}$pin_xs] - [tcl::mathfunc::min {*}$pin_xs] + 2 * $reach) / $site_width + 1}]
  for {set y [expr {[[$inst getBBox] yMax] + $row_height}]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
    set orient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block port_row_[incr windows] $site $x1 $y $orient HORIZONTAL $sites $site_width
  }
}
puts "$windows port rows above the partitions"

# Rails and TopMetal1 straps
# The straps end at the core. The bands beyond it are drawn below.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset

# Extra straps in the strip
# At the peak span the strip's rails carried up to twice their current
# limit between straps 75 um apart, since the strip is fed from the south
# band (record r19). Two narrower straps of each supply between its main
# ones cut every rail span to a third. pdngen draws VSS at the offset and
# VDD half a pitch on, so the VSS extras lie a third and two thirds on, and
# the VDD extras a third either side of VDD. Extras at the thirds for VDD
# alone left it a span of 50 um. Over the partitions the macros stop them.
set extra_width 4.0
foreach {net_name sixths} {VSS 2 VSS 4 VDD 1 VDD 5} {
  add_pdn_stripe -grid core -layer TopMetal1 -width $extra_width -pitch $strap_pitch \
    -offset [expr {$strap_offset + $sixths * $strap_pitch / 6.0}] -nets $net_name
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set jumper_layer [[ord::get_db_tech] findLayer Metal5]
set cut [[ord::get_db_tech] findVia TopVia1EWNS]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}
proc wire_of {net_name} {
  return [lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0]
}

# Supply bands
# Each band holds two TopMetal1 bars of 30 um, the inner one 18 um from the
# core and the outer one 6 um beyond it. VSS has the outer bar in the south
# band and VDD in the north band.
set die [$block getDieArea]
set bar_width 30.0
set bar_inset 18.0
set bar_gap 6.0
set edge [um 6.0]
set inner_far [um [expr {$bar_inset + $bar_width}]]
set outer_far [um [expr {$bar_inset + 2 * $bar_width + $bar_gap}]]
set bars {}
foreach {core_y sense outer inner} [list [$core yMin] -1 VSS VDD [$core yMax] 1 VDD VSS] {
  if {$outer_far + $edge > abs([expr {$sense < 0 ? [$die yMin] : [$die yMax]}] - $core_y)} {
    error "pdn: the band is too narrow for its bars"
  }
  foreach {net near far} [list $inner [um $bar_inset] $inner_far $outer [expr {$inner_far + [um $bar_gap]}] $outer_far] {
    set y1 [expr {$core_y + $sense * $near}]
    set y2 [expr {$core_y + $sense * $far}]
    odb::dbSBox_create [wire_of $net] $top_layer [expr {[$die xMin] + $edge}] [expr {min($y1, $y2)}] \
      [expr {[$die xMax] - $edge}] [expr {max($y1, $y2)}] STRIPE
    lappend bars $net [expr {($y1 + $y2) / 2}]
  }
}

# Cut arrays
proc place_cuts {wire x1 y1 x2 y2} {
  set pitch [um 0.84]
  set reach [um 0.75]
  for {set x [expr {$x1 + $reach}]} {$x <= $x2 - $reach} {incr x $pitch} {
    for {set y [expr {$y1 + $reach}]} {$y <= $y2 - $reach} {incr y $pitch} {
      odb::dbSBox_create $wire $::cut $x $y STRIPE
    }
  }
}

# Straps from band to band
# Each TopMetal1 strap pin of a partition is drawn again in the top, from
# band to band. Across the strip it covers the top's own strap, which
# pdngen ends at the last rail it reaches. A strap of a band's inner rail
# runs onto the inner bar. A strap of the outer rail stops 12 um out from
# the core and crosses under the inner bar on a Metal5 jumper of 20 um,
# with TopVia1 arrays in the last 10 um at each end.
set stub [um 12.0]
set jumper_half [um 10.0]
set landing [um 10.0]

# Cross under a band's inner bar to its outer one
proc outer_jumper {wire x1 x2 core_y sense half} {
  set middle [expr {($x1 + $x2) / 2}]
  set j1 [expr {$middle - $half}]
  set j2 [expr {$middle + $half}]
  set near [expr {$core_y + $sense * [um 1.0]}]
  set far [expr {$core_y + $sense * ($::outer_far - [um 1.0])}]
  odb::dbSBox_create $wire $::jumper_layer $j1 [expr {min($near, $far)}] $j2 [expr {max($near, $far)}] STRIPE
  set land [expr {$near + $sense * $::landing}]
  place_cuts $wire $x1 [expr {min($near, $land)}] $x2 [expr {max($near, $land)}]
  set land [expr {$far - $sense * $::landing}]
  place_cuts $wire $j1 [expr {min($far, $land)}] $j2 [expr {max($far, $land)}]
}
set band_half [um $strap_width]
set straps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pae_part"} continue
  if {[$inst getOrient] ne "R0"} {
    error "pdn: [$inst getName] is not in R0"
  }
  set x [lindex [$inst getLocation] 0]
  set part_top [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $top_layer} continue
        dict set straps [list [[$iterm getNet] getName] [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]] 1
      }
    }
  }
}
puts "[dict size $straps] straps from band to band"
foreach strap [dict keys $straps] {
  lassign $strap net_name x1 x2
  set wire [wire_of $net_name]
  set ends {}
  foreach {core_y sense outer} [list [$core yMin] -1 VSS [$core yMax] 1 VDD] {
    if {$net_name ne $outer} {
      lappend ends [expr {$core_y + $sense * $inner_far}]
      continue
    }
    lappend ends [expr {$core_y + $sense * $stub}]
    outer_jumper $wire $x1 $x2 $core_y $sense [expr {$x2 - $x1 < [um $strap_width] ? [um 5.0] : $jumper_half}]
  }
  odb::dbSBox_create $wire $top_layer $x1 [lindex $ends 0] $x2 [lindex $ends 1] STRIPE

  # Widen the main straps in the bands
  # The straps next to a tap carry most of its current, up to 29 mA into a
  # partition, so each main strap is twice as wide from the partition's
  # edge or the core's edge to where it ends in the band. The partition's
  # extra straps lie too close to their neighbours for it.
  if {$x2 - $x1 < [um $strap_width]} continue
  set middle [expr {($x1 + $x2) / 2}]
  set w1 [expr {$middle - $band_half}]
  set w2 [expr {$middle + $band_half}]
  odb::dbSBox_create $wire $top_layer $w1 [lindex $ends 0] $w2 [$core yMin] STRIPE
  odb::dbSBox_create $wire $top_layer $w1 $part_top $w2 [lindex $ends 1] STRIPE
}

# Join the extra straps to the south band
# VDD has the inner bar there, so each extra VDD strap runs straight down
# onto it. Each extra VSS strap stops 12 um out from the core and crosses
# under the inner bar on a Metal5 jumper of 10 um, clear of the main
# straps' jumpers.
set near_bottom [expr {[$core yMin] + [um 5.0]}]
foreach net_name {VDD VSS} {
  set joined 0
  set boxes {}
  set crossing {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer || [$box getDX] != [um $extra_width]} continue
      if {[$box yMin] > $near_bottom || [$box getDY] < [$box getDX]} continue
      if {[$box yMin] < [$core yMin] - [um 5.0]} {
        dict set crossing [$box xMin] 1
        continue
      }
      lappend boxes $swire [$box xMin] [$box xMax] [$box yMin]
    }
  }

  # Leave out the extras that a partition's own extra strap, drawn from band
  # to band above, already joins
  foreach {swire x1 x2 y} $boxes {
    if {[dict exists $crossing $x1]} continue
    if {$net_name eq "VDD"} {
      odb::dbSBox_create $swire $top_layer $x1 [expr {[$core yMin] - $inner_far}] $x2 $y STRIPE
    } else {
      odb::dbSBox_create $swire $top_layer $x1 [expr {[$core yMin] - $stub}] $x2 $y STRIPE
      outer_jumper $swire $x1 $x2 [$core yMin] -1 [um 5.0]
    }
    incr joined
  }
  puts "$joined extra $net_name straps joined to the south band"
  if {$joined == 0} {
    error "pdn: no extra $net_name strap reaches the south band"
  }
}

# Landing pads
# The chip feeds each rail at three taps along each long edge, at one sixth,
# one half and five sixths of the width. Each tap lands on a TopMetal1 pad
# of 30 x 30 um on its rail's bar, which is the rail's pin.
set pad [um 15.0]
foreach {net_name y} $bars {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  foreach fraction {0.1667 0.5 0.8333} {
    set x [expr {round($fraction * [$die xMax] / 10.0) * 10}]
    odb::dbSBox_create [wire_of $net_name] $top_layer [expr {$x - $pad}] [expr {$y - $pad}] \
      [expr {$x + $pad}] [expr {$y + $pad}] STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]
    $bpin setPlacementStatus FIRM
    puts [format "landing pad %s at %.2f, %.2f um" $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Rails of the port rows
# pdngen draws no rails in the port rows, since none of its straps reaches
# them. Each row edge gets a Metal1 rail as wide as pdngen's, and each
# strap of the same supply at least 6 um wide that crosses it gets the via
# stack that pdngen puts where its 6 um straps cross the rails in the
# strip. On the 4 um straps the stack's TopMetal1 overhang left slivers
# 1 um wide (TM1.a, record r16).
set metal1 [[ord::get_db_tech] findLayer Metal1]
set stacks {}
set crossings {}
foreach net_name {VDD VSS} {
  foreach box [[wire_of $net_name] getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
    if {![string match via*_6000_440_* [[$box getBlockVia] getName]]} continue
    lassign [$box getViaXY] x y
    dict lappend crossings $net_name,$x,$y [$box getBlockVia]
  }
  foreach {key vias} [dict get $crossings] {
    if {[string match $net_name,* $key] && [llength $vias] == 5} {
      dict set stacks $net_name $vias
      break
    }
  }
  if {![dict exists $stacks $net_name]} {
    error "pdn: no via stack of pdngen found on $net_name"
  }
}

set rails {}
foreach row [$block getRows] {
  if {![string match port_row_* [$row getName]]} continue
  set box [$row getBBox]
  set low [expr {[$row getOrient] eq "R0" ? "VSS" : "VDD"}]
  set high [expr {$low eq "VSS" ? "VDD" : "VSS"}]
  dict set rails [list [$box xMin] [$box xMax] [$box yMin]] $low
  dict set rails [list [$box xMin] [$box xMax] [$box yMax]] $high
}
set rail_half [um 0.22]
set stack_count 0
set stacked {}
dict for {rail net_name} $rails {
  lassign $rail x1 x2 y
  set wire [wire_of $net_name]
  odb::dbSBox_create $wire $metal1 $x1 [expr {$y - $rail_half}] $x2 [expr {$y + $rail_half}] FOLLOWPIN
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
    if {[$box yMin] > $y || [$box yMax] < $y || [$box getDX] > [$box getDY] || [$box getDX] < [um 6.0]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x - [um 3.0] < $x1 || $x + [um 3.0] > $x2 || [dict exists $stacked $x,$y]} continue
    dict set stacked $x,$y 1
    foreach via [dict get $stacks $net_name] {
      odb::dbSBox_create $wire $via $x $y STRIPE
    }
    incr stack_count
  }
}
puts "[dict size $rails] port row rails, $stack_count via stacks"
if {$stack_count == 0} {
  error "pdn: no strap reaches the port rows"
}
