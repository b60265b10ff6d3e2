# Top clock trunk and tree stage

source flow/scripts/load.tcl
read_stage 5_repair
set_kit_rules
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clock entry and the partitions' clock pins
proc pin_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set clk_net [[$block findBTerm clk] getNet]
lassign [pin_center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] entry_x entry_y
set part_pins {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  lappend part_pins [[$block findInst $name] findITerm clk]
}
set pin_xs [lmap iterm $part_pins {lindex [pin_center [$iterm getBBox]] 0}]
set pin_y [lindex [pin_center [[lindex $part_pins 0] getBBox]] 1]

# Lay out the trunk
# The root sits midway between the two branch points, each branch point
# midway between its two partitions' pins, and a repeater halves each half
# of the trunk, so every partition pin sees the same four segments of about
# 830 um. The trunk runs along the middle of the strip, and each leaf buffer
# sits below its partition's pin.
set core [$block getCoreArea]
set trunk_y [expr {([$core yMin] + $pin_y) / 2}]
set leaf_y [expr {$pin_y - int(20 * $dbu)}]
set west_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2}]
set east_x [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2}]
set root_x [expr {($west_x + $east_x) / 2}]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_cells {}
proc trunk_buffer {name x y} {
  set inst [odb::dbInst_create $::block $::buffer $name]
  $inst setLocation [expr {$x - [$::buffer getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $inst
}
proc trunk_net {name driver loads} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}
step "building the clock trunk"
# Name the buffers apart from the nets that they drive, because a Verilog
# netlist cannot hold an instance and a wire of one name
set root [trunk_buffer clk_trunk_root $root_x $trunk_y]
set west_mid [trunk_buffer clk_repeat_west [expr {($root_x + $west_x) / 2}] $trunk_y]
set east_mid [trunk_buffer clk_repeat_east [expr {($root_x + $east_x) / 2}] $trunk_y]
set west_branch [trunk_buffer clk_split_west $west_x $trunk_y]
set east_branch [trunk_buffer clk_split_east $east_x $trunk_y]
set leaves {}
foreach iterm $part_pins x $pin_xs index {0 1 2 3} {
  $iterm disconnect
  lappend leaves [trunk_buffer clk_leaf_part$index $x $leaf_y]
}

# Move the top's own sinks off the entry net
# The registers hang on clk_top and the clock gates on clk_gates, each
# behind a buffer of its own on the trunk, so that every gated group and the
# ungated registers can later be delayed apart from the rest.
set top_net [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
set gate_net [odb::dbNet_create $block clk_gates]
$gate_net setSigType CLOCK
foreach iterm [$clk_net getITerms] {
  set target [expr {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]] ? $gate_net : $top_net}]
  $iterm disconnect
  $iterm connect $target
}
[$root findITerm A] connect $clk_net
set delay_head [trunk_buffer clk_delay_0 [expr {$root_x - int(20 * $dbu)}] $trunk_y]
[$delay_head findITerm X] connect $top_net
set gate_head [trunk_buffer clk_gate_feed [expr {$root_x + int(20 * $dbu)}] $trunk_y]
[$gate_head findITerm X] connect $gate_net

set trunk_nets [list $clk_net]
lappend trunk_nets [trunk_net clk_trunk $root [lmap inst [list $west_mid $east_mid $delay_head $gate_head] {$inst findITerm A}]]
lappend trunk_nets [trunk_net clk_trunk_west $west_mid [list [$west_branch findITerm A]]]
lappend trunk_nets [trunk_net clk_trunk_east $east_mid [list [$east_branch findITerm A]]]
lappend trunk_nets [trunk_net clk_branch_west $west_branch [lmap inst [lrange $leaves 0 1] {$inst findITerm A}]]
lappend trunk_nets [trunk_net clk_branch_east $east_branch [lmap inst [lrange $leaves 2 3] {$inst findITerm A}]]
foreach leaf $leaves iterm $part_pins index {0 1 2 3} {
  lappend trunk_nets [trunk_net clk_part$index $leaf [list $iterm]]
}
foreach inst $trunk_cells {
  puts [format "%-18s at %8.2f %7.2f um" [$inst getName] \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
}

# Widen the trunk
# Every trunk net takes twice the minimum width and spacing on every layer.
create_ndr -name clock_trunk -spacing {*2} -width {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Legalize the trunk buffers and fix them
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
global_connect

# Build the trees of the top's own registers
# Only the nets named here get a tree, so the trunk stays as built. Every
# clock gate's output net is named too, since a net behind a gate gets a
# tree only if it is listed. The names go over as one string, because the
# builder looks up the database names, escapes included.
set gates {}
set tree_nets [list clk_top clk_gates hclk]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
  if {[[$inst findITerm CLK] getNet] eq $gate_net} {
    lappend gates $inst
  }
}
puts "tree nets: [llength $tree_nets], gates on clk: [llength $gates]"

# Move each clock gate to the middle of its registers
# The placer leaves a gate by its enable logic, up to 700 um from the
# registers that it clocks, and the gated tree then starts with a string of
# repeaters.
foreach gate $gates {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
detailed_placement

# Buffer the trees every 250 um
# The strip is 6.6 mm long, and a repeater every 100 um added about 0.1 ns
# each. sg13g2_buf_16 drives 250 um of Metal3 well within the slew limit.
step "building the register trees"
clock_tree_synthesis -clk_nets [join $tree_nets] -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 250 -apply_ndr none

# Move clock sinks onto a new buffer
# The buffer, of the given kind, stands amid its sinks. It is fed from the
# given net, or from a repeater of its kind at the given point on that net.
# The edit is made in the database, because insert_buffer finds no pin
# whose instance name holds an escaped character, and in record r15 it left
# most of its split buffers without loads.
proc buffer_clock_sinks {master input_net iterms name {feed_location {}}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $net
  }
  if {[llength $feed_location]} {
    set repeater [odb::dbInst_create $block $master ${name}_feed]
    set feed_net [odb::dbNet_create $block ${name}_feed_net]
    $feed_net setSigType CLOCK
    [$repeater findITerm A] connect $input_net
    [$repeater findITerm X] connect $feed_net
    $repeater setLocation {*}$feed_location
    $repeater setPlacementStatus PLACED
    set input_net $feed_net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
}

# Find a clock net's driving buffer and its loads, sorted by x
proc clock_loads {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
    return {}
  }
  list $driver [lmap load [lsort -integer -index 0 $loads] {lindex $load 1}]
}

# Split the clock nets over the fanout limit
# The builder gives some roots of gated trees 16 loads. They are split by x
# into groups of eight, each behind a buffer of the driver's kind.
set trunk_names [lmap net $trunk_nets {$net getName}]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_names} continue
  lassign [clock_loads $net] driver loads
  if {[llength $loads] <= 8} continue
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    buffer_clock_sinks [$driver getMaster] $net [lrange $loads $first [expr {$first + 7}]] \
      clk_split_[incr split_count]
  }
  puts "[$net getName]: [llength $loads] loads split"
}

# Split the leaves that spread far
# The builder puts sparse registers, such as the result stream's entries,
# on one leaf up to 1.7 mm across, and its far sinks then see over 0.2 ns
# of transition at the typical corner (record r15). The sinks of a leaf
# that spans more than 600 um are grouped by x into runs of at most 300 um,
# and each run gets a buffer of the driver's kind amid its sinks. The run
# nearest the driver takes its buffer straight from the leaf, and every
# other run from a repeater beside the driver, so that the leaf stays short.
# With the far runs' buffers on the leaf itself, the leaf was 1.5 mm long
# and its own sinks saw 184 ps at the typical corner (record r16). With
# only the repeater beside the driver, the far sinks saw 0.53 ns at the
# slow corner at the end of the long wire. Copies of the driver fed from
# its own input made that net long and cost 0.8 ns of setup inside the
# lanes.
set leaf_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_names} continue
  lassign [clock_loads $net] driver loads
  if {[llength $loads] < 2} continue
  set sinks_only 1
  foreach iterm $loads {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set sinks_only 0
    }
  }
  if {!$sinks_only} continue
  set first_x [lindex [[[lindex $loads 0] getInst] getLocation] 0]
  set last_x [lindex [[[lindex $loads end] getInst] getLocation] 0]
  if {$last_x - $first_x <= 600 * $dbu} continue
  set reach [expr {300 * $dbu}]
  set runs {}
  set run {}
  set run_x 0
  foreach iterm $loads {
    set x [lindex [[$iterm getInst] getLocation] 0]
    if {[llength $run] && $x - $run_x > $reach} {
      lappend runs $run
      set run {}
    }
    if {![llength $run]} {
      set run_x $x
    }
    lappend run $iterm
  }
  lappend runs $run

  # Find the run nearest the driver
  set driver_x [lindex [$driver getLocation] 0]
  set kept 0
  set best -1
  for {set index 0} {$index < [llength $runs]} {incr index} {
    set x [lindex [[[lindex $runs $index 0] getInst] getLocation] 0]
    set distance [expr {abs($x - $driver_x)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set kept $index
    }
  }
  for {set index 0} {$index < [llength $runs]} {incr index} {
    set location [expr {$index == $kept ? {} : [$driver getLocation]}]
    buffer_clock_sinks [$driver getMaster] $net [lindex $runs $index] clk_leaf_split_[incr leaf_count] $location
  }
  puts "[$net getName]: [llength $loads] sinks in [llength $runs] runs"
}
puts "$split_count split buffers, $leaf_count leaf buffers"

# Feed each leaf from the nearest buffer of the level above
# On the strip, 6.6 mm long and 0.1 mm high, the builder hung leaves on
# buffers up to 2 mm away: clkbuf_4_11_0_clk_top at x 4,821 um fed leaves
# from 2,766 to 3,882 um over 1.9 mm of Metal5 at minimum width, and
# clkbuf_4_14_0_clk_top at 3,698 um leaves at 2,707 and 5,494 um. On the
# extracted wires of top_g (record r20) their registers arrived up to
# 0.5 ns after the partitions' latest, where the placement estimate had
# them in line. Every builder leaf, and every far run's repeater, is moved
# to the nearest buffer that feeds leaves of its own tree at the same level
# and has room under the fanout limit of 8; a repeater then stands beside
# its run's buffer. A buffer left without loads is removed.
proc leaf_tree {leaf} {
  if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$leaf getName] -> tree]} {
    error "trunk: [$leaf getName] is no leaf of the builder"
  }
  return $tree
}

proc input_driver {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# The nets whose pins changed and the repeaters that moved are returned
proc feed_leaves_nearby {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set parents [dict create]
  set movers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_leaf_* $name]} {
      set leaf $inst
    } elseif {[regexp {^clk_leaf_split_\d+_feed$} $name]} {
      set leaf [input_driver $inst]
      if {$leaf eq "NULL" || ![string match clkbuf_leaf_* [$leaf getName]]} continue
    } else {
      continue
    }
    set parent [input_driver $leaf]
    if {$parent eq "NULL" || ![string match sg13g2_buf* [[$parent getMaster] getName]]} continue
    # A tree's leaves are fed only from buffers of one level, as the
    # builder's names give it, so that no leaf skips or gains a stage
    set level [expr {[regexp {^clkbuf_(\d+)_} [$parent getName] -> number] ? $number : "none"}]
    set tree "[leaf_tree $leaf] $level"
    dict set parents $tree [$parent getName] $parent
    lappend movers [list $inst $tree]
  }

  # A repeater is judged from its run's buffer, where it will stand, and by
  # the way from the leaf's buffer through the leaf to the run. The farthest
  # choose first, before the near ones fill a buffer.
  set ranked {}
  foreach entry $movers {
    lassign $entry inst tree
    if {[string match *_feed [$inst getName]]} {
      set leaf [input_driver $inst]
      set place [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
      }] 0]
      set way [expr {[distance [input_driver $leaf] $leaf] + [distance $leaf $place]}]
    } else {
      set place $inst
      set way [distance [input_driver $inst] $inst]
    }
    lappend ranked [list $way $inst $tree $place]
  }
  set moved 0
  set nets {}
  set relocated {}
  set slack [expr {50 * $dbu}]
  foreach entry [lsort -integer -decreasing -index 0 $ranked] {
    lassign $entry current_distance inst tree place
    set best NULL
    set best_distance 0
    foreach parent [dict values [dict get $parents $tree]] {
      set output [[$parent findITerm X] getNet]
      if {[llength [$output getITerms]] > 8} continue
      set found [distance $place $parent]
      if {$best eq "NULL" || $found < $best_distance} {
        set best $parent
        set best_distance $found
      }
    }
    if {$best eq "NULL" || $best_distance + $slack >= $current_distance} continue
    set input [$inst findITerm A]
    lappend nets [[$input getNet] getName] [[[$best findITerm X] getNet] getName]
    $input disconnect
    $input connect [[$best findITerm X] getNet]
    if {$place ne $inst} {
      lassign [$place getLocation] x y
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
      $inst setPlacementStatus PLACED
      lappend nets [[[$inst findITerm X] getNet] getName]
      lappend relocated [$inst getName]
    }
    incr moved
    puts [format "%s moved from %.0f um to %.0f um of %s" [$inst getName] \
      [expr {double($current_distance) / $dbu}] [expr {double($best_distance) / $dbu}] [$best getName]]
  }

  # Remove the buffers left without loads
  set removed 0
  foreach tree [dict keys $parents] {
    foreach parent [dict values [dict get $parents $tree]] {
      set output [[$parent findITerm X] getNet]
      if {[llength [$output getITerms]] > 1} continue
      lappend nets [[[$parent findITerm A] getNet] getName]
      set nets [lsearch -all -inline -not -exact $nets [$output getName]]
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "$moved leaves and far-run repeaters moved, $removed buffers without loads removed"
  list [lsort -unique $nets] $relocated
}
feed_leaves_nearby
detailed_placement
global_connect

# Read the partition's internal insertion
# The partition's timing view gives the spread of its internal insertion at
# the clock pin, at the slow corner.
set view [open $::env(PART_BUILD)/pae_part_slow.lib]
set text [read $view]
close $view
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> inner_min] ||
    ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> inner_max]} {
  error "trunk: the partition's slow view has no clock tree path"
}
set inner [expr {($inner_min + $inner_max) / 2}]

# Group the top's registers by their clock gate
# A register is traced up its clock tree to the first clock gate, or to the
# root net (clk_top, or the port's net) for the ungated ones.
proc clock_group {iterm {root clk_top}} {
  set net [$iterm getNet]
  while {[$net getName] ne $root} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "trunk: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return clk_top
}

set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "pae_part" ||
      "clk" ni [get_property [get_property $pin clocks] full_name]} continue
  dict lappend groups [clock_group [sta::sta_to_db_pin $pin]] $pin
}

# Measure the mean clock arrival of a set of pins
# Arrivals are read from the timing graph, which netlist edits leave stale.
proc mean_arrival {pins {clock clk}} {
  sta::find_timing_cmd 1
  set times {}
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "trunk: no clock arrival found at [llength $pins] pins"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Find a pin of a cell by its library name
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "trunk: [get_full_name $cell] has no pin $name"
}

# Grow a delay chain in front of a pin
# Each sg13g2_buf_4 with its short wire adds about 0.12 ns at the slow
# corner. The chain's nets take the trunk rule where the chain lies on the
# trunk. insert_buffer makes each name unique with a number of its own.
set chain_count 0
proc grow_chain {load_pin delay x y rule} {
  set count [expr {int(round($delay / 0.12))}]
  for {set index 0} {$index < $count} {incr index} {
    set name clk_delay_[incr ::chain_count]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pin \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name $name -net_name ${name}_net]
    if {$rule} {
      assign_ndr -ndr clock_trunk -net [[[[sta::sta_to_db_inst $buffer] findITerm X] getNet] getName]
    }
    set load_pin [cell_pin $buffer A]
    set x [expr {$x - int(4 * $::dbu)}]
  }
  return $count
}

# Index the clock gates by their database names
set gate_cells [dict create]
foreach cell [get_cells -hier -filter "ref_name == sg13g2_slgcp_1"] {
  dict set gate_cells [[sta::sta_to_db_inst $cell] getName] $cell
}

# Match every group to the latest one
# The partitions' registers see their pin arrival plus the middle of their
# internal insertion. Each top group is delayed at its gate, the ungated
# registers at clk_delay_0, and the partitions on both trunk halves. Two
# passes are made, because the first chain lengths are estimates.
set part_pins [get_pins u_part*/clk]
for {set pass 1} {$pass <= 2} {incr pass} {
  set means [dict create partitions [expr {[mean_arrival $part_pins] + $inner}]]
  dict for {group pins} $groups {
    dict set means $group [mean_arrival $pins]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "pass %d: target %.3f ns (partition pins plus %.3f ns inside)" $pass $target $inner]
  dict for {group mean} $means {
    set delay [expr {$target - $mean}]
    if {$group eq "partitions"} {
      set added 0
      foreach mid [list $west_mid $east_mid] {
        lassign [$mid getLocation] x y
        set added [grow_chain [get_pins [$mid getName]/A] $delay [expr {$x - int(8 * $dbu)}] $y 1]
      }
    } elseif {$group eq "clk_top"} {
      lassign [$delay_head getLocation] x y
      set added [grow_chain [get_pins clk_delay_0/A] $delay [expr {$x - int(8 * $dbu)}] $y 0]
    } else {
      set gate [$block findInst $group]
      lassign [$gate getLocation] x y
      set added [grow_chain [cell_pin [dict get $gate_cells $group] CLK] $delay $x $y 0]
    }
    puts [format "  %-40s %.3f ns, %d buffers added" $group $mean $added]
  }
  read_constraints func
  estimate_parasitics -placement
}

# Match the fabric clock's gated groups to the latest one
# The builder balances gated against free branches coarsely. The crossing's
# hold registers, four gates of 160 registers each, came about 0.17 ns (fast)
# after the shadow words that feed them, and hold repair then put a buffer
# on nearly every one of their 640 inputs, in the strip's densest part.
# Each gated group is delayed at its gate to the latest group's first
# measure, since a second target chases the first pass's overshoot. The
# ungated registers stay on the port's tree, which also feeds the gates.
set hclk_net [[[$block findBTerm hclk] getNet] getName]
set hclk_groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {"hclk" ni [get_property [get_property $pin clocks] full_name]} continue
  dict lappend hclk_groups [clock_group [sta::sta_to_db_pin $pin] $hclk_net] $pin
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set means [dict create]
  set ungated {}
  dict for {group pins} $hclk_groups {
    if {[dict exists $gate_cells $group]} {
      dict set means $group [mean_arrival $pins hclk]
    } else {
      lappend ungated {*}$pins
    }
  }
  if {$pass == 1} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts [format "hclk pass %d: target %.3f ns, %d ungated registers at %.3f ns" $pass $target \
    [llength $ungated] [mean_arrival $ungated hclk]]
  dict for {group mean} $means {
    set gate [$block findInst $group]
    lassign [$gate getLocation] x y
    set added [grow_chain [cell_pin [dict get $gate_cells $group] CLK] [expr {$target - $mean}] $x $y 0]
    puts [format "  %-40s %.3f ns, %d buffers added" $group $mean $added]
  }
  read_constraints func
  estimate_parasitics -placement
}
detailed_placement
global_connect
estimate_parasitics -placement
dict for {group pins} $groups {
  puts [format "  %-40s %.3f ns" $group [mean_arrival $pins]]
}
dict for {group pins} $hclk_groups {
  puts [format "  %-40s %.3f ns" $group [mean_arrival $pins hclk]]
}
puts [format "  %-40s %.3f ns" partitions [expr {[mean_arrival $part_pins] + $inner}]]
report_clock_skew -setup -scenes slow -digits 3
report_timing 6_cts_before_repair

# Repair setup in the functional mode and hold with the free constraints
source flow/scripts/repair_setup.tcl
repair_setup_paths
step "repairing hold"
read_constraints
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -repair_tns 100

# Legalize with a wide search
# The west end of the strip is its densest part, and after the tree and
# hold repair a few of its cells found no site within 240 um (DPL-0036).
step "legalizing"
set reach {2000 100}
detailed_placement -max_displacement $reach
read_constraints func
estimate_parasitics -placement
repair_timing -setup -skip_buffering -repair_tns 100
detailed_placement -max_displacement $reach
global_connect
check_cells
check_macros
check_supplies
read_constraints
check_constraints

read_constraints func
estimate_parasitics -placement
report_timing 6_cts
report_clock_skew -setup -scenes slow -digits 3
write_stage 6_cts
save_layout_image 6_cts
