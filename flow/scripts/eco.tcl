# Timing ECO stage

source flow/scripts/load.tcl

# Name the round's input and output
# A second round on the top reads the database of the first.
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "8_route"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "9_eco"}]
set top_layer [expr {$design eq "pae_part" ? "Metal5" : "TopMetal1"}]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
file delete $build/$to.odb

# Extract the routed database in a session of its own
# extract_parasitics rewrites every wire and drops the router's patches, so
# the database that is repaired and routed here is never extracted before
# it is written. The child session only reads the input database and
# writes SPEF.
step "extracting $from in a separate session"
set spef $build/${from}.spef
set script $build/${from}_extract.tcl
set out [open $script w]
puts $out "read_db $build/${from}.odb"
puts $out "define_process_corner -ext_model_index 0 X"
puts $out "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $out "write_spef $spef"
close $out
file delete $spef
exec openroad -no_init -threads [ord::thread_count] -exit $script >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "eco: the extraction of $from wrote no SPEF"
}

read_stage $from
set_kit_rules

# Keep the top's registers at their size
# Resizing a register reroutes every net on its pins. On the top of record
# r26 the repairs upsized 35 registers, whose clock, scan and data nets,
# 46 clock nets and the partitions' long dump outputs among them, made up
# a large share of the 1,000 rerouted nets in the strip's full rows.
if {$design eq "pae_top"} {
  set_dont_use sg13g2_sdfrbpq_2
}
set ::clock_tree_built 1
set block [ord::get_db_block]

# Count the router's markers left in the database
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "eco: ${from}.odb holds no DRC markers from the detailed router"
}
set start_markers [$category getMarkerCount]
set start_antennas [check_antennas -report_file $build/reports/${to}_before_antennas.txt]
puts "$from: $start_markers router markers, $start_antennas nets over the antenna rule"

# Remove the via stacks on narrow straps above the partitions
# The top's grid of record r16 put the 6 um via stacks of its port rows on
# 4 um straps as well, and their TopMetal1 overhang broke TM1.a. The grid
# script no longer draws them, and a database that has them loses them
# here. The rails keep their stacks on the 6 um straps.
if {$design eq "pae_top"} {
  set top_metal [[ord::get_db_tech] findLayer TopMetal1]
  set part_top [[[$block findInst u_part0] getBBox] yMax]
  set removed 0
  foreach net_name {VDD VSS} {
    set wide {}
    set stacks {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[$box getBlockVia] ne "NULL" && [string match via*_6000_440_* [[$box getBlockVia] getName]]} {
            lappend stacks $box
          }
        } elseif {[$box getTechLayer] eq $top_metal && [$box getDY] > [$box getDX] && [$box getDX] >= 6000} {
          lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box $stacks {
      lassign [$box getViaXY] x y
      if {$y < $part_top} continue
      set on_wide 0
      foreach area $wide {
        lassign $area x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set on_wide 1
        }
      }
      if {!$on_wide} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "$removed vias of stacks on narrow straps removed"
}

# Make room for new cells
# The fill is removed before any parasitics are estimated, because deleting
# cells afterwards stops repair with EST-0104.
step "removing fill"
remove_fillers

# Find the port registers on the far runs of split clock leaves
# A far run hangs behind a repeater and a buffer, about 0.3 ns after its
# leaf, so a register at a port there can arrive over 0.5 ns after the mean
# (discards_q[8] at 0.500 ns in record r18).
proc port_registers {} {
  set found {}
  foreach term [$::block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
      set inner [[$buffer findITerm [expr {[$term getIoType] eq "INPUT" ? "X" : "A"}]] getNet]
      if {$inner eq "NULL"} continue
      foreach inner_iterm [$inner getITerms] {
        if {[[$inner_iterm getInst] findITerm CLK] ne "NULL"} {
          lappend found [$inner_iterm getInst]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Name the root of a clock net's group
# The walk goes up through buffers to the first clock gate, whose name is
# the root, or to a net without a buffer driving it, such as clk_top.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Find the leaf buffer of the same group nearest to a cell whose input net
# has room for one more load under the fanout limit of 8
proc nearest_leaf {inst root} {
  lassign [$inst getLocation] x y
  set nearest NULL
  set nearest_distance 0
  foreach buffer [$::block getInsts] {
    if {![string match clkbuf_leaf_* [$buffer getName]]} continue
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] > 8 || [clock_root $input] ne $root} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Move them onto a leaf of their own group
# A gated AHB-Lite register sat on a split run in the top built with the
# strip straps of record r20. A register whose group has no leaf with room
# stays where it is, for sign-off's port skew to judge.
set split_moves {}
if {$design eq "pae_top"} {
  foreach inst [port_registers] {
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clk_leaf_split_\d+$} [[$driver getInst] getName]]} continue
    set feed [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    if {$feed eq "NULL" || ![string match *_feed [[$feed getInst] getName]]} continue
    set leaf [nearest_leaf $inst [clock_root $clock_net]]
    if {$leaf eq "NULL"} {
      puts "no leaf of its group has room for [$inst getName], which stays on its split run"
      continue
    }
    dict set split_moves [$inst getName] $leaf
  }
}
puts "[dict size $split_moves] port registers on split clock runs"

# Hang the registers with a slow clock edge on a nearer buffer
# Some sinks of the register trees lie 300 to 1,200 um from their buffer,
# and on record r28 their edge reached 0.190 ns at the slow corner and up
# to 0.153 ns at the typical one, against sign-off's 0.150 ns there. The
# edge at the typical corner was 0.79 to 0.82 times the slow one, so every
# register whose edge on the routed wires exceeds 0.165 ns at the slow
# corner moves to the nearest leaf buffer of its group at its buffer's
# depth that stands at less than three quarters of the distance, where
# that leaf has room under the fanout limit, or else to a second buffer
# beside that leaf (below). A buffer placed by the register and fed from its
# buffer's input net stretched that net by the same distance, and the rest
# of the group came 0.3 ns later. The edges are measured in a session of
# its own, because a clock pin moved after the SPEF is read stops repair.
proc slow_clock_edges {limit} {
  set list $::build/${::from}_clock_edges.txt
  set script $::build/${::from}_clock_edges.tcl
  set out [open $script w]
  puts $out "source flow/scripts/load.tcl"
  puts $out "read_stage $::from"
  puts $out "set_kit_rules"
  puts $out "set ::clock_tree_built 1"
  puts $out "read_constraints func"
  puts $out "set spef $::spef"
  puts $out "set list $list"
  puts $out "set limit $limit"
  puts $out {
set in [open $spef]
set text [read $in]
close $in
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT 1.12 PF" text]} {
  error "eco: no *C_UNIT 1 PF line in $spef"
}
set slow_spef [file rootname $spef]_edges.spef
set out [open $slow_spef w]
puts -nonewline $out $text
close $out
read_spef $slow_spef
file delete $slow_spef
set out [open $list w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "pae_part"} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $limit} {
    puts $out [list [[sta::sta_to_db_inst $cell] getName] $slew]
  }
}
close $out
}
  close $out
  file delete $list
  exec env CORNER=slow openroad -no_init -threads [ord::thread_count] -exit $script >@ stdout 2>@ stderr
  if {![file exists $list]} {
    error "eco: the clock edge session wrote no list"
  }
  set in [open $list]
  set found [split [string trim [read $in]] "\n"]
  close $in
  return $found
}

# Count the buffers between a clock net and its group's root
proc clock_depth {net} {
  set depth 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $depth
    }
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $depth
}

# Move them in the first round only
# A move changes the wires of both buffers, and so the clock of every
# register on them, which repair before the reroute does not see. On record
# r28's routed top a second round that moved two more left a register that
# stayed on their old buffer 0.242 ns short of hold at the fast corner.
# Tell whether a clock net drives registers and no further buffer
# A split run's repeater stands where a leaf would, but its net runs on to
# the run's far buffer, about 900 um away.
proc clock_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set edge_moves [dict create]
set leaf_splits [dict create]
if {$design eq "pae_top" && $from eq "8_route"} {
  step "measuring the clock edges at the slow corner"
  set added [dict create]
  foreach line [slow_clock_edges 0.165] {
    if {$line eq ""} continue
    lassign $line name slew
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no register $name in the database"
    }
    if {[dict exists $split_moves $name]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set root [clock_root $net]
    set depth [clock_depth $net]
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set reach [expr {(abs($driver_x - $x) + abs($driver_y - $y)) * 3 / 4}]

    # Find the nearest leaf of the group at the same depth
    set nearest [$driver getInst]
    foreach buffer [$block getInsts] {
      if {$buffer eq [$driver getInst] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
      set output [[$buffer findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance >= $reach || ![clock_leaf $output]} continue
      if {[clock_root $output] ne $root || [clock_depth $output] != $depth} continue
      set nearest $buffer
      set reach $distance
    }

    # Move to it where it has room
    set output [[$nearest findITerm X] getNet]
    set pending [expr {[dict exists $added $output] ? [dict get $added $output] : 0}]
    if {$nearest ne [$driver getInst] && [llength [$output getITerms]] + $pending <= 8} {
      puts [format "%s: clock edge %.3f ns, moves to %s" $name $slew [$nearest getName]]
      dict set edge_moves $name $nearest
      dict incr added $output
      continue
    }

    # Else join or start a second buffer beside it
    set input [[$nearest findITerm A] getNet]
    set pending [expr {[dict exists $added $input] ? [dict get $added $input] : 0}]
    if {[dict exists $leaf_splits $nearest]} {
      if {[llength [dict get $leaf_splits $nearest]] >= 8} {
        puts [format "%s: clock edge %.3f ns, and the buffer beside %s is full" $name $slew [$nearest getName]]
        continue
      }
    } elseif {$input eq "NULL" || [llength [$input getITerms]] + $pending > 8} {
      puts [format "%s: clock edge %.3f ns, and %s has no room on its input" $name $slew [$nearest getName]]
      continue
    } else {
      dict incr added $input
    }
    puts [format "%s: clock edge %.3f ns, moves to a new buffer beside %s" $name $slew [$nearest getName]]
    dict lappend leaf_splits $nearest $name
  }
}
puts "[dict size $edge_moves] registers to move for their clock edge,\
  [dict size $leaf_splits] buffers to split"

# Find the first instance name of the form PREFIX_N that is free
# A second round of the ECO adds cells beside the first round's.
proc free_name {prefix} {
  set index 1
  while {[$::block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# Put a buffer between a net and the given loads
# The loads move to a new net that the buffer drives, and the buffer stands
# at the given point, for the placer to legalize.
proc buffer_loads {net loads x y name} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set new_net [odb::dbNet_create $::block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Clock them from a leaf's own input net before any parasitics are read
# A clock pin moved after the SPEF is read stops repair with EST-0104. Moved
# onto the repeater's net, which ends about 900 um from the repeater, the
# register's clock edge took 212 ps at the typical corner against 150 ps. A
# buffer at the end of that net put it 0.546 ns after the mean. A buffer
# beside the register, in parallel with the nearest leaf buffer of its group,
# gives it the leaf's arrival and a sharp edge.
set split_nets {}
set split_buffers {}
dict for {cell leaf} $split_moves {
  set inst [$block findInst $cell]
  set clock_pin [$inst findITerm CLK]
  set input [[$leaf findITerm A] getNet]
  set name [free_name split_port_buffer]
  lappend split_nets [[$clock_pin getNet] getName] [$input getName] ${name}_net
  lassign [$inst getLocation] x y
  buffer_loads $input [list $clock_pin] $x $y $name
  lappend split_buffers $name
  puts "clocked $cell beside [$leaf getName] from [$input getName] through $name"
}
dict for {cell buffer} $edge_moves {
  set clock_pin [[$block findInst $cell] findITerm CLK]
  set output [[$buffer findITerm X] getNet]
  lappend split_nets [[$clock_pin getNet] getName] [$output getName]
  $clock_pin disconnect
  $clock_pin connect $output
}

# Put a second buffer beside a full leaf
# The buffer, of the leaf's kind and fed from the leaf's input net, takes
# the far registers of its group that lie nearest that leaf, so that their
# arrival stays the leaf's and its input net does not move.
dict for {leaf cells} $leaf_splits {
  set name [free_name clk_edge_split]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set input [[$leaf findITerm A] getNet]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lassign [$leaf getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend split_nets [[[$leaf findITerm X] getNet] getName] [$input getName] ${name}_net
  foreach cell $cells {
    set clock_pin [[$block findInst $cell] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $output
  }
  lappend split_buffers $name
  puts "[llength $cells] registers of [$leaf getName] clocked through $name"
}

# Time the routed database
# The placement estimate is set first, so that the nets that repair changes
# are estimated. The SPEF then replaces it on every routed net.
# Scale the capacitance to each corner as sign-off does
# The kit's extraction rules are nominal, and sign-off takes 1.12 times
# their capacitance at the slow corner and 0.88 times at the fast one.
proc corner_spef {spef corner scale} {
  set in [open $spef]
  set text [read $in]
  close $in
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "eco: no *C_UNIT 1 PF line in $spef"
  }
  set file [file rootname $spef]_$corner.spef
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  return $file
}

read_constraints func
estimate_parasitics -placement
set corner_spefs [dict create slow [corner_spef $spef slow 1.12] fast [corner_spef $spef fast 0.88]]
dict for {corner file} $corner_spefs {
  read_spef -corner $corner $file
}
report_parasitic_annotation
report_timing ${to}_before

# Measure the top's clock sinks against the partitions
# The tree stage matches the top's clock groups to the partitions on
# placement estimates, and in record r19 extraction put the top's registers
# at 2.89 to 3.78 ns and the partitions' at 3.33 to 3.89 ns at the slow
# corner, 0.995 ns apart against the specification's skew of 0.8 ns. The
# partitions' span is taken from each clock pin's arrival and its view's
# clock tree paths, derated as the constraints derate late delays. The
# top's registers must arrive in a window that ends at the latest register
# of either level and begins 0.65 ns before it, which leaves 0.15 ns for
# the views' own error (45 ps in record r19) and the reroute. With a
# window that began 0.65 ns before the latest partition register, top_g of
# record r20 kept its top registers at 3.143 to 4.211 ns.
proc late_clock_arrival {pin} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

proc top_clock_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "pae_part" || "clk" ni [get_property [get_property $pin clocks] full_name]} continue
    set time [late_clock_arrival $pin]
    if {$time ne ""} {
      dict set sinks $pin $time
    }
  }
  return $sinks
}

# Read the partition's internal insertion from its slow view
proc clock_spans {} {
  set view [open $::env(PART_BUILD)/pae_part_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> inner_min] ||
      ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> inner_max]} {
    error "eco: the partition's slow view has no clock tree path"
  }
  sta::find_timing_cmd 1
  set part_times {}
  foreach pin [get_pins u_part*/clk] {
    set time [late_clock_arrival $pin]
    if {$time eq ""} {
      error "eco: no clock arrival at [get_full_name $pin]"
    }
    lappend part_times [expr {$time + 1.05 * $inner_min}] [expr {$time + 1.05 * $inner_max}]
  }
  set top_times [dict values [top_clock_sinks]]
  set spans [list [tcl::mathfunc::min {*}$part_times] [tcl::mathfunc::max {*}$part_times] \
    [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times]]
  puts [format "clk at the partitions %.3f to %.3f ns, at the top %.3f to %.3f ns" {*}$spans]
  return $spans
}

set balance_window {}
set early_sinks 0
if {$design eq "pae_top"} {
  lassign [clock_spans] part_first part_last top_first top_last
  set latest [tcl::mathfunc::max $part_last $top_last]
  set balance_window [list [expr {$latest - 0.65}] $latest]
  foreach time [dict values [top_clock_sinks]] {
    if {$time < [lindex $balance_window 0]} {
      incr early_sinks
    }
  }
  puts [format "window %.3f to %.3f ns, %d top sinks before it" {*}$balance_window $early_sinks]
}

# Leave a routed top with nothing to repair as it is
# Each reroute of the top rips up some untouched nets as well, the clock
# trunk among them, so the stage changes nothing there where setup, hold,
# slew, capacitance and fanout are met at both corners.
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
read_constraints
set hold_slack [sta::time_sta_ui [expr {min([sta::worst_slack_scene [sta::find_scene fast] min],
  [sta::worst_slack_scene [sta::find_scene slow] min])}]]
tee -quiet -variable checks {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violators [regexp -all {\(VIOLATED\)} $checks]
read_constraints func
puts [format "before repair: setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violators" \
  $setup_slack $hold_slack $violators]

if {$design eq "pae_top" && $setup_slack >= 0.0 && $hold_slack >= 0.0 && $violators == 0 &&
    ![dict size $split_moves] && ![dict size $edge_moves] && ![dict size $leaf_splits] && !$early_sinks &&
    !$start_markers} {
  file copy -force $build/${from}.odb $build/$to.odb
  puts "eco: nothing to repair, $to is $from"
  exit
}

# Record every cell and every net's pins
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Record the placement and connections before repair
# The new split run buffers count as added, so that the placer legalizes
# them.
set places_before [cell_places]
set pins_before [net_pins]
foreach name $split_buffers {
  dict unset places_before $name
}

# Set the routing layers as the global route did
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-$top_layer 0.1

# Start the partition's incremental global route before its repairs
# The top starts its own once the touched nets have lost their wires, below.
if {$design ne "pae_top"} {
  global_route -start_incremental
}

# Delay the early parts of the top's clock tree
# Every subtree whose earliest register lies before the window gets a chain
# of sg13g2_buf_4 in front of its driver, at the highest buffer or clock
# gate where the chain keeps the subtree's latest register inside the
# window. Registers that no subtree can take share a chain in front of their
# own pins. A buffer is counted as 0.126 ns at the slow corner, derated,
# and the chains are measured and grown again in up to two more passes.

# Find a clock buffer's or clock gate's input
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Find a cell's pin by its library name
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "eco: [get_full_name $cell] has no pin $name"
}

# Read a dictionary entry with a default
proc lookup {dictionary key default} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

proc balance_pass {lower upper} {
  set step 0.126
  set roots [dict create]
  set children [dict create]
  set direct [dict create]
  set span [dict create]

  # Trace each sink up to the root of its group
  dict for {pin time} [top_clock_sinks] {
    set node ""
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] in {clk_top clk_gates}} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {$node eq ""} {
        dict lappend direct $inst [list $pin $time]
      } elseif {$node ni [lookup $children $inst {}]} {
        dict lappend children $inst $node
      }
      lassign [lookup $span $inst [list $time $time]] first last
      dict set span $inst [list [expr {min($first, $time)}] [expr {max($last, $time)}]]
      set node $inst
      set iterm [clock_input $inst]
      if {$iterm eq "NULL"} break
    }
    if {$node ne ""} {
      dict set roots $node 1
    }
  }

  # Index the timer's cells by their database names
  set cells [dict create]
  foreach cell [get_cells *] {
    dict set cells [[sta::sta_to_db_inst $cell] getName] $cell
  }

  # Walk down from the roots to the highest subtrees that fit
  set chains {}
  set stack [dict keys $roots]
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![dict exists $span $inst]} continue
    lassign [dict get $span $inst] first last
    if {$first >= $lower} continue
    set count [expr {int(ceil(($lower - $first) / $step))}]
    if {$last + $count * $step <= $upper} {
      set input [clock_input $inst]
      lappend chains [list [list [cell_pin [dict get $cells [$inst getName]] [[$input getMTerm] getName]]] \
        $count [$inst getLocation]]
      continue
    }
    lappend stack {*}[lookup $children $inst {}]
    set pins {}
    set times {}
    foreach sink [lookup $direct $inst {}] {
      lassign $sink pin time
      if {$time < $lower} {
        lappend pins $pin
        lappend times $time
      }
    }
    if {![llength $pins]} continue
    set count [expr {int(ceil(($lower - [tcl::mathfunc::min {*}$times]) / $step))}]
    set room [expr {int(floor(($upper - [tcl::mathfunc::max {*}$times]) / $step))}]
    set count [expr {min($count, $room)}]
    if {$count > 0} {
      lappend chains [list $pins $count [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation]]
    }
  }

  # Grow each chain from its loads upwards
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  foreach chain $chains {
    lassign $chain load_pins count location
    lassign $location x y
    for {set index 0} {$index < $count} {incr index} {
      set name clk_balance_[incr ::balance_count]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net]
      set load_pins [list [cell_pin $buffer A]]
      incr added
    }
  }
  puts "[llength $chains] chains, $added buffers added"
  return $added
}

if {[llength $balance_window]} {
  step "balancing the top's clock sinks"
  set balance_count 0
  lassign $balance_window lower upper
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {![balance_pass $lower $upper]} break
    sta::find_timing_cmd 1
    set top_times [dict values [top_clock_sinks]]
    puts [format "pass %d: clk at the top %.3f to %.3f ns" $pass \
      [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times]]
  }
}

# Repair slew and capacitance, then setup, against the functional mode
step "repairing slew and capacitance"
repair_design -slew_margin 10 -cap_margin 10

# Buffer the macro outputs that still break their capacitance limit
# repair_design leaves a net driven by a macro pin as it is, so a long read
# data wire keeps the macro's pin over its limit. A buffer goes beside the
# pin and takes every load.
# The partition's search tightens the SRAM outputs' limit of 0.064 pF by
# 10%, so that a pin just under it in the flow's extraction is buffered too.
# The top's search takes each partition pin's own limit from its timing
# view. A search at 0.064 pF there buffered 304 partition outputs that
# sign-off of record r16 found within their limits, and the buffers crowded
# the strip below the first partition, where the reroute then kept its
# markers. A net that repair must leave alone, such as the top's sample
# wires, keeps its loads.
set macro_buffers 0
if {$design eq "pae_part"} {
  set_max_capacitance 0.0576 [current_design]
}
tee -quiet -variable violators {report_check_types -max_capacitance -violators}
if {$design eq "pae_part"} {
  set_max_capacitance 1.0 [current_design]
}
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)/([^/\s]+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {[$net isDoNotTouch]} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
  set box [$iterm getBBox]
  buffer_loads $net $loads [$box xMin] [$box yMin] macro_out_buffer_[incr macro_buffers]
  puts "buffered $inst_name/$pin_name"
}
puts "$macro_buffers macro outputs buffered"

# Buffer the ports that have none
# Scan chains are stitched after the port buffers are placed, and ports
# with no load then have none. At the top a repair took the buffer off
# scan_out[17] (record r16).
set port_buffers 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL" || [$term getName] in {clk hclk}} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set buffered 0
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]} {
      set buffered 1
    }
    if {[$iterm isInputSignal] && [$master getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  if {$buffered || ([$term getIoType] eq "INPUT" && ![llength $loads])} continue
  set box [$term getBBox]
  if {[$term getIoType] ne "INPUT"} {
    set loads [list $term]
  }
  buffer_loads $net $loads [$box xMin] [$box yMin] port_buffer_[incr port_buffers]
  puts "buffered port [$term getName]"
}
puts "$port_buffers ports buffered"

# Delay the partition's sample inputs
# At the fast corner the top's registers, whose mean clock arrival times
# the sample ports, are clocked about 0.25 ns before the partition's sample
# registers, so the top missed hold on these ports by up to 0.165 ns. The
# top has no rows beside its sample wires, so a delay cell after each
# sample port's buffer gives the partition's pin about 0.29 ns more at the
# fast corner, for about 0.7 ns of its 3.4 ns inside budget at the slow one.
# Where hold repair has already put a delay cell at the port, the new cell
# follows it.
set delayed 0
foreach term [expr {$design eq "pae_part" ? [$block getBTerms] : {}}] {
  if {![string match smp_* [$term getName]] || [$term getIoType] ne "INPUT"} continue
  set buffer ""
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "eco: sample port [$term getName] has no buffer"
  }
  set loads {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    }
  }
  lassign [$buffer getLocation] x y
  set name smp_delay_[incr delayed]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
    -load_pins [get_pins [lmap load $loads {string map {[ \\[ ] \\]} $load}]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
}
puts "$delayed sample inputs delayed"

# Keep repair off the top's sample wires, and sharpen the partition inputs
if {$design eq "pae_top"} {
  source flow/pae_top/inputs.tcl
  hold_sample_wires
  sharpen_partition_inputs
}

# Read the extraction again
# repair_design estimates every net again and so drops the extraction. A
# net that the last reroute took 906 um round a gap of 155 um
# (u_ahb_regs/_1040_, record r22) then timed as short, and setup repair
# found nothing where the extraction gave -1.480 ns. The nets that the
# repairs made keep their estimates.
dict for {corner file} $corner_spefs {
  read_spef -corner $corner $file
}

step "repairing setup"
repair_timing -setup -repair_tns 100

# Repair hold with scan and BIST free
# The free constraints add the shift paths. The margin is smaller than the
# clock tree stage's 0.05 ns, because the wires are extracted now.
step "repairing hold"
read_constraints
repair_timing -hold -hold_margin 0.03 -repair_tns 100

# Delay the registers that are short of hold at the slow corner
# repair_timing repairs hold at the fast corner alone. On the top of record
# r28 the dump registers of the second partition came out of the ECO 5 ps
# short at the slow corner, where the partitions' outputs arrive earliest
# against the top's clock. Each register input under the margin at either
# corner, with over 1 ns of setup slack, gets a delay cell before its pin.
step "repairing hold at the slow corner"
set slow_delays 0
foreach pin [all_registers -data_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_sdf* [get_property $cell ref_name]]} continue
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= 0.03 || [get_property $pin slack_max] < 1.0} continue
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set name [free_name slow_hold_delay]
  incr slow_delays
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
  puts [format "%s: hold %.3f ns, delayed by %s" [get_full_name $pin] $hold $name]
}
puts "$slow_delays register inputs delayed"

# Find the cells under the router's markers
# Five markers on the top of record r25 outlasted two antenna rounds of 20
# passes each, shorts to VSS on Metal2 and Metal4 in a corner whose rows
# are 97% full. The cells under a marker get a site of padding on each
# side for the legalization below, and the cells within 12 um of it along
# the rows stay free to make room. The nets of the cells that move are
# routed again. On a copy of the first round's database this moved 18
# cells, and the reroute of their 37 nets ended at no marker.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set marker_boxes {}
foreach kind [$category getMarkerCategories] {
  foreach marker [$kind getMarkers] {
    set box [$marker getBBox]
    lappend marker_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc near_box {inst boxes reach_x reach_y} {
  set box [$inst getBBox]
  foreach marker $boxes {
    lassign $marker x1 y1 x2 y2
    if {[$box xMax] >= $x1 - $reach_x && [$box xMin] <= $x2 + $reach_x &&
        [$box yMax] >= $y1 - $reach_y && [$box yMin] <= $y2 + $reach_y} {
      return 1
    }
  }
  return 0
}
set marker_cells {}
set marker_free {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[near_box $inst $marker_boxes $dbu 0]} {
    lappend marker_cells [get_cells [$inst getName]]
  }
  if {[near_box $inst $marker_boxes [expr {12 * $dbu}] [expr {4 * $dbu}]]} {
    dict set marker_free [$inst getName] 1
  }
}
puts "[llength $marker_cells] cells under [llength $marker_boxes] router markers,\
  [dict size $marker_free] cells beside them left free"
if {[llength $marker_cells]} {
  set_placement_padding -instances $marker_cells -left 1 -right 1
}

# Legalize only the new and resized cells
# Every other placed cell is locked while the placer runs, so that its
# routing stays valid.
step "legalizing the new and resized cells"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $marker_free $name]} continue
  if {[dict exists $places_before $name] &&
      [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Free the locked cells near the new ones where the rows are full
# On the top of record r24 the placer found no site for 21 of 487 new and
# resized cells in the strip's west end, whose rows are 85% to 100% full
# (DPL-0036). The locked cells in the same or a neighboring 20 um square
# as a new or resized cell are then freed for a second legalization. The
# cells that it moves count as touched below, and their nets are routed
# again.
if {[catch {detailed_placement} message]} {
  puts "eco: $message"
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {20 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lassign [$inst getLocation] x y
      dict set bins "[expr {$x / $reach}],[expr {$y / $reach}]" 1
    }
  }
  set still_locked {}
  set freed 0
  foreach inst $locked {
    lassign [$inst getLocation] x y
    set bin_x [expr {$x / $reach}]
    set bin_y [expr {$y / $reach}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $bins "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"]} {
          set near 1
        }
      }
    }
    if {$near} {
      $inst setPlacementStatus PLACED
      incr freed
    } else {
      lappend still_locked $inst
    }
  }
  set locked $still_locked
  puts "eco: $freed locked cells near the new and resized cells freed"
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $marker_cells]} {
  set_placement_padding -instances $marker_cells -left 0 -right 0
}

step "placing fill"
filler_placement $fill_cells
global_connect
check_cells

# Find the touched cells and nets
set places_after [cell_places]
set touched_cells {}
dict for {name place} $places_after {
  if {[string match FILLER_* $name]} continue
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend touched_cells $name
  }
}
set removed_cells 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    incr removed_cells
  }
}
set touched_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched_nets $name
  }
}
foreach name $touched_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$net getName]
    }
  }
}
set touched_nets [lsort -unique [concat $touched_nets $split_nets]]
puts "[llength $touched_cells] cells added, resized or moved, $removed_cells removed,\
  [llength $touched_nets] nets touched"

# Route nets again from the routed database
# The incremental global router takes every wire that is in the database
# when it starts as used, and a wire removed after the start frees nothing.
# On the top of record r25 the reroute of 859 touched nets then overflowed
# by 13,201, its nets ran 2.8 times their bounding boxes, and the detailed
# router began from 50,708 markers. On the top the wires are therefore
# removed first, and the nets' pins are taken off across the start, so that
# the router sees every one of them as changed. The partition's signed-off
# ECO of record r24 removed them after the start, and keeps that order.
proc reroute_nets {nets} {
  set destroyed 0
  set pins {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    if {$::design eq "pae_top"} {
      foreach iterm [$net getITerms] {
        lappend pins $iterm $net
        $iterm disconnect
      }
    }
  }
  puts "$destroyed wires removed"

  # Keep -allow_congestion
  # Without it the incremental router takes in every net that crosses a
  # congested gcell, and the detailed router then stops on congested guides.
  if {$::design eq "pae_top"} {
    close_above_strip
    reroute_trunk_first $pins
  } else {
    global_route -end_incremental -allow_congestion -verbose
  }
}

# Keep the reroute in the strip
# With the strip's west end full, the incremental router took 28 nets of
# the register file and the crossing round the first partition, through
# the core's west margin, the north band and the channel east of it: up to
# 5.7 mm for nets of 300 to 700 um, and setup -13.9 ns on the AHB-Lite read
# path (record r27). Every layer above the partitions' south pins is
# closed to it. The nets that end there, the sample wires, are never
# rerouted.
proc close_above_strip {} {
  set dbu [$::block getDbUnitsPerMicron]
  set bottoms {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "pae_part"} {
      lappend bottoms [[$inst getBBox] yMin]
    }
  }
  set die [$::block getDieArea]
  set box [list [expr {[$die xMin] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$bottoms] / double($dbu) + 15}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
  }
  puts "closed to the reroute: $box"
}

# Find a net by the name that a report gives
proc report_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Route the top's clock trunk again with the touched nets
# The trunk's nets carry a non-default rule. Left with their old guides,
# the router tore several of them up in its fourth pass and could not join
# them again (clk_trunk, clk_branch_west and east, clk_part2), in record
# r25's ECO and again with the touched nets' wires freed first. Routed
# afresh, first and then with the rest, as in the detailed routing stage's
# antenna rounds, they get guides of their own.
set reroute [lmap name $touched_nets {$block findNet $name}]
if {$design eq "pae_top"} {
  source flow/pae_top/routes.tcl
  set trunk [trunk_nets]
  puts "the clock trunk's [llength $trunk] nets are routed again"
  set reroute [lsort -unique [concat $reroute $trunk]]
}

# Remove the touched nets' wires and route them again globally
step "global routing of touched nets"
reroute_nets $reroute

# Route in detail
# The router's first three passes route only the nets without wires, and
# the later ones repair markers anywhere, the old ones too.
step "detailed routing"
# The top's reroute runs more passes, since its densest corner, below the
# first partition's south channel, kept 60 markers after eight (record r16).
set route_passes [expr {$design eq "pae_top" ? 20 : 8}]
set route_args [list -output_drc $build/reports/${to}_drc.rpt -droute_end_iter $route_passes -verbose 1]

# Give up the round on a net that the router leaves in pieces
# The router ends with DRT-0206 when it cannot join a net again. A top's
# round then keeps its routed database, as for nets in pieces below.
proc route_in_detail {} {
  if {![catch {detailed_route {*}$::route_args} message options]} {
    puts "detailed route: [detailed_route_num_drvs] violations"
    return
  }
  if {$::design ne "pae_top" || ![string match *DRT-0206* $message]} {
    error $message [dict get $options -errorinfo] [dict get $options -errorcode]
  }
  file copy -force $::build/${::from}.odb $::build/${::to}.odb
  puts "eco: the router left a net in pieces ($message), so $::to is $::from"
  exit
}
route_in_detail

# Repair antennas on the rerouted nets
# Repair antennas in up to three rounds
# Each round widens the margin, because a net that a round's diode did not
# cure was rerouted as long as before. The routed cells are locked while
# the diodes are placed, as in the detailed routing stage, since the
# repair's legalization would push them aside in full rows.
step "checking antennas"
set antennas [check_antennas -report_file $build/reports/${to}_antennas.txt]
foreach margin {10 20 30} {
  if {!$antennas} break
  remove_fillers
  set routed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend routed_cells $inst
    }
  }
  set diodes [repair_antennas -ratio_margin $margin -allow_congestion]
  foreach inst $routed_cells {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  global_connect
  if {!$diodes} break
  route_in_detail
  set antennas [check_antennas -report_file $build/reports/${to}_antennas.txt]
}

# Find the nets that the reroute left in pieces
# The router's later passes also rip up nets that the ECO never touched, and
# on the top some of the clock trunk's nets came back in pieces. A copy of
# the database is extracted in a session of its own, and every driver whose
# loads are partly unannotated names a broken net.
proc broken_nets {} {
  set copy $::build/${::to}_check.odb
  set spef $::build/${::to}_check.spef
  write_db $copy
  set script $::build/${::to}_check.tcl
  set out [open $script w]
  puts $out "source flow/scripts/load.tcl"
  puts $out "read_db $copy"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $out "write_spef $spef"
  puts $out "set spef $spef"
  puts $out {
# Take out the nets that the extraction left with no connections
# A net whose wires no longer reach its pins is written with an empty
# *CONN section, which read_spef refuses.
set in [open $spef]
set lines [split [read $in] "\n"]
close $in
set names {}
set kept {}
set empty {}
set skipping 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
    dict set names $key $name
  }
  if {[regexp {^\*D_NET (\S+) } $line -> key] && [lindex $lines [expr {$index + 1}]] eq "*CONN" &&
      [lindex $lines [expr {$index + 2}]] eq "*CAP"} {
    lappend empty [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
    set skipping 1
  }
  if {!$skipping} {
    lappend kept $line
  } elseif {$line eq "*END"} {
    set skipping 0
  }
}
set out [open $spef w]
puts -nonewline $out [join $kept "\n"]
close $out
read_spef $spef
}
  puts $out {tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}}
  puts $out {if {![regexp {Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> count list]} {
  error "eco: report_parasitic_annotation gave no count of partially annotated nets"
}
puts "partial drivers: [expr {$count + [llength $empty]}]"
foreach name $empty {
  puts "broken net: $name"
}
foreach line [split $list "\n"] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    puts "broken net: [get_full_name [get_nets -of_objects $pin]]"
  } else {
    puts "broken net: [[[[ord::get_db_block] findBTerm $driver] getNet] getName]"
  }
}}
  close $out
  set text [exec env CORNER=slow openroad -no_init -threads [ord::thread_count] -exit $script 2>@ stderr]
  if {![regexp -line {^partial drivers: (\d+)$} $text -> count]} {
    error "eco: the connectivity check gave no count"
  }
  set nets [lsort -unique [lmap {line name} [regexp -all -inline -line {^broken net: (\S+)$} $text] {set name}]]
  if {[llength $nets] != $count} {
    error "eco: the connectivity check found $count broken drivers but named [llength $nets] nets"
  }
  return $nets
}

# Route the broken nets again
# Their wires are removed and they are routed again, up to twice.
for {set attempt 1} {$attempt <= 2} {incr attempt} {
  step "checking connectivity, attempt $attempt"
  set broken [broken_nets]
  puts "[llength $broken] nets in pieces: $broken"
  if {![llength $broken]} break
  set nets {}
  foreach name $broken {
    set net [report_net $name]
    if {$net eq "NULL"} {
      error "eco: broken net $name is not in the database"
    }
    lappend nets $net
  }

  # Route the whole clock trunk again with any of its nets
  # The trunk's nets carry a non-default rule, and a trunk net routed again
  # alone left four others in pieces in the detailed routing stage (record
  # r24).
  if {$design eq "pae_top"} {
    set trunk [trunk_nets]
    if {[llength [lmap net $nets {expr {$net in $trunk ? $net : [continue]}}]]} {
      puts "the clock trunk's [llength $trunk] nets are routed again"
      set nets [lsort -unique [concat $nets $trunk]]
    }
  } else {
    global_route -start_incremental
  }
  reroute_nets $nets
  route_in_detail
}

# Route the nets of the router's markers again
# A marker left after the passes sat on one net, which the router had taken
# over a partition (record r16). Its wires are removed and it is routed
# again with new guides, up to twice.
for {set attempt 1} {$attempt <= 2 && [detailed_route_num_drvs] > $start_markers} {incr attempt} {
  step "rerouting the nets of the markers, attempt $attempt"
  set report [open $build/reports/${to}_drc.rpt]
  set marked [lsort -unique [regexp -all -inline {net:[^\s]+} [read $report]]]
  close $report
  set nets {}
  foreach item $marked {
    set name [string range $item 4 end]
    if {$name in {VDD VSS}} continue
    set net [report_net $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    lappend nets $net
  }
  puts "[llength $nets] nets of the markers rerouted"
  if {$design ne "pae_top"} {
    global_route -start_incremental
  }
  reroute_nets $nets
  route_in_detail
}

global_connect
check_cells
check_supplies

# Compare with the routed database
set end_markers [detailed_route_num_drvs]
puts "router markers: $start_markers before, $end_markers after"
puts "nets over the antenna rule: $start_antennas before, $antennas after"
# A top whose reroute left more markers keeps its routed database, as for
# nets in pieces below.
if {$end_markers > $start_markers} {
  write_db $build/${to}_rejected.odb
  if {$design ne "pae_top"} {
    error "eco: the router left $end_markers violations, more than the $start_markers before"
  }
  file copy -force $build/${from}.odb $build/$to.odb
  puts "eco: the router left $end_markers violations, more than the $start_markers before, so $to is $from"
  exit
}

# Write the database before extracting
# extract_parasitics drops the router's min-area patches from the database.
write_stage $to
save_layout_image $to

read_constraints func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$to.spef
read_spef -corner slow [corner_spef $build/$to.spef slow 1.12]
read_spef -corner fast [corner_spef $build/$to.spef fast 0.88]
report_timing $to
puts [format "hold WNS %.3f ns (slow)" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]

# Report the clock's span across both levels
# Every round routes the trunk again, and on record r28 the third round of
# fix7 moved the first partition's clock 0.2 ns later, which left a flat
# skew of 0.835 ns. A span over 0.75 ns, which keeps 0.05 ns for the
# views' error, counts as a miss for the next round.
if {$design eq "pae_top"} {
  lassign [clock_spans] part_first part_last top_first top_last
  puts [format "clock span %.3f ns (slow)" [expr {max($part_last, $top_last) - min($part_first, $top_first)}]]
}

# Check that every routed net is in one piece
# The router's later passes also rip up nets that the ECO never touched.
# On pae_top they left the clock trunk's nets in pieces, which extraction
# shows as drivers whose loads are partly unannotated. The database is then
# set aside, so that the final stage cannot read it.
step "checking the extracted nets"
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts -nonewline $annotation
  error "eco: report_parasitic_annotation gave no count of partially annotated nets"
}
# A top whose reroute broke nets keeps its routed database, and sign-off
# judges the misses that the ECO could not repair.
if {$partial} {
  puts -nonewline $annotation
  file rename -force $build/$to.odb $build/${to}_rejected.odb
  if {$design ne "pae_top"} {
    error "eco: $partial nets are left in pieces after routing"
  }
  file copy -force $build/${from}.odb $build/$to.odb
  puts "eco: $partial nets are left in pieces after routing, so $to is $from"
  exit
}
puts "every extracted net is in one piece"
