# Flat timing session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set result $::env(FLAT_RESULT)
set view [expr {[info exists ::env(FLAT_VIEW)] ? $::env(FLAT_VIEW) : ""}]
set arcs [expr {[info exists ::env(FLAT_ARCS)] && $::env(FLAT_ARCS)}]
set parts {u_part0 u_part1 u_part2 u_part3}
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

proc say {text} {
  puts "flat $::mode/$::corner: $text"
  flush stdout
}

proc fail {text} {
  say "ERROR $text"
  exit 2
}

# Run a command and fail on any warning or error it prints
proc quiet_or_fail {what command {allowed {}}} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set output [sta::redirect_string_end]
  set ::captured $output
  puts -nonewline $output
  if {$code} {
    fail "$what: $result"
  }
  foreach line [split $output "\n"] {
    if {[regexp {^(Warning|Error) ?(\d*)} $line -> kind number] && $number ni $allowed} {
      fail "$what: $line"
    }
  }
  return $result
}

proc seconds {start} {
  return [expr {[clock seconds] - $start}]
}

set start [clock seconds]
file delete $result

# Read the corner's Liberty
define_corners $corner
foreach file [split $::env(FLAT_LIBERTY) ","] {
  say "reading $file"
  quiet_or_fail "Liberty" [list read_liberty $file]
}

# Link the top with the partition's netlist or its view
# Flat, the partition's Liberty view is never read, so every u_partN must
# resolve to the partition's own netlist. With FLAT_VIEW the top is timed as
# its own sign-off times it, with every u_partN a cell of that view.
if {$view eq ""} {
  say "reading $::env(FLAT_PART_NETLIST)"
  quiet_or_fail "partition netlist" [list read_verilog $::env(FLAT_PART_NETLIST)]
} else {
  say "reading $view"
  quiet_or_fail "partition view" [list read_liberty $view]
}
say "reading $::env(FLAT_TOP_NETLIST)"
quiet_or_fail "top netlist" [list read_verilog $::env(FLAT_TOP_NETLIST)]
quiet_or_fail "link" [list link_design pae_top]
foreach part $parts {
  set cell [get_cells -quiet $part]
  if {$cell eq ""} {
    fail "the top has no instance $part"
  }
  if {[get_property $cell ref_name] ne "pae_part"} {
    fail "$part is not a pae_part"
  }
  if {$view eq "" && ![get_property $cell is_hierarchical]} {
    fail "$part is not linked to the partition's netlist"
  }
  if {$view ne "" && [get_property $cell is_hierarchical]} {
    fail "$part is not linked to the partition's view"
  }
}
say [format "linked pae_top, %d leaf instances, %d s" [llength [get_cells -hier -filter "is_hierarchical == 0"]] \
  [seconds $start]]

# Read the top's constraints
# The hand-off SDC holds every value resolved, with its clocks propagated.
set sdc $::env(FLAT_SDC)
if {![file exists $sdc]} {
  fail "missing constraints $sdc"
}
say "reading $sdc"
quiet_or_fail "SDC" [list read_sdc $sdc]
say [format "constraints read, %d s" [seconds $start]]
foreach name {clk hclk} {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "clock $name is not defined"
  }
  if {![get_property $clock is_propagated]} {
    fail "clock $name is not propagated"
  }
}
if {[llength [all_clocks]] != 2} {
  fail "expected the clocks clk and hclk, found [get_object_name [all_clocks]]"
}

# Read the parasitics once, after the constraints
# set_load on a port is timed wrongly until its net is annotated again, so
# the SDC comes first. Reading the SPEF files a second time is no cure. With
# no timing update between the reads, the timer then counted the partitions'
# wire capacitance twice, and the top's SPEF read alone drops the
# partitions' share of the nets that cross into them.
say "reading $::env(FLAT_TOP_SPEF)"
quiet_or_fail "top SPEF" [list read_spef $::env(FLAT_TOP_SPEF)]
if {$view eq ""} {
  foreach part $parts {
    say "reading $::env(FLAT_PART_SPEF) for $part"
    quiet_or_fail "partition SPEF" [list read_spef -path $part $::env(FLAT_PART_SPEF)]
  }
}

# Count the loaded nets left without parasitics
# A driver without a wire to any load (an unused input port, a tie or dummy
# load output) has nothing to annotate, so only drivers with loads count. A
# name that can't be found again is counted as loaded.
proc wire_loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

proc check_annotation {when} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> open] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts $report
    fail "unreadable report_parasitic_annotation output"
  }
  set loaded {}
  set unloaded 0
  set partial_names {}
  set section ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section open
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    }
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    if {$section eq "partial"} {
      lappend partial_names $name
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [wire_loads $pin] == 0} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  if {$unloaded + [llength $loaded] != $open || [llength $partial_names] != $partial} {
    fail "report_parasitic_annotation lists [expr {$unloaded + [llength $loaded]}] and [llength $partial_names] drivers, not $open and $partial"
  }
  say "parasitics $when: $open unannotated drivers ($unloaded without loads), $partial partially unannotated"
  if {[llength $loaded] || $partial} {
    foreach name [lrange $loaded 0 9] {
      puts "  no parasitics: $name"
    }
    foreach name [lrange $partial_names 0 9] {
      puts "  partial parasitics: $name"
    }
    fail "[llength $loaded] loaded nets without parasitics, $partial partially annotated"
  }
  return $unloaded
}
check_annotation "after reading"


# Check for registers without a clock
quiet_or_fail "check_setup" {check_setup -verbose -no_clock}
if {[string trim $::captured] ne ""} {
  fail "registers without a clock"
}

# Measure the partitions' port timing
# The views carry no derate, because write_timing_model sets the SDC's
# derates aside, so the partitions' ports are timed here without derates too.
# Flat, a port has no timing point of its own: its setup and hold slacks are
# read at the port net's loads inside the partition, and the arrivals that
# leave it at the loads outside. With FLAT_VIEW the same figures are read at
# the view's pins, so that the two sessions can be compared pin by pin.
proc value {pin property} {
  set time [get_property $pin $property]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return none
  }
  return $time
}

proc net_pins {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![get_property $other is_hierarchical]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

proc worst {values side} {
  set known [lsearch -all -inline -not -exact $values none]
  if {![llength $known]} {
    return none
  }
  return [tcl::mathfunc::$side {*}$known]
}

proc clock_arrival {pin edge side} {
  set found ""
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ clk $mark \\(clock prop\\)" [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

proc measure_ports {out} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set clock_sinks {}
  if {$::view eq ""} {
    foreach pin [all_registers -edge_triggered -clock_pins] {
      lappend clock_sinks $pin
    }
    foreach pin [get_pins -quiet -hier "*/A_CLK */B_CLK */A_BIST_CLK */B_BIST_CLK"] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram} {
        lappend clock_sinks $pin
      }
    }
  }
  foreach part $::parts {
    set prefix $part/
    set ports [get_pins $part/*]
    set inputs 0
    set outputs 0

    # Clock arrival at the registers, or at the view's clock pin
    if {$::view eq ""} {
      set sinks {}
      foreach pin $clock_sinks {
        if {[string match $prefix* [get_full_name $pin]]} {
          lappend sinks $pin
        }
      }
      foreach edge {rise fall} {
        set early {}
        set late {}
        foreach pin $sinks {
          lappend early [clock_arrival $pin $edge min]
          lappend late [clock_arrival $pin $edge max]
        }
        if {[llength [lsearch -all -exact $early ""]] == [llength $early]} {
          fail "clk reaches no register of $part"
        }
        puts $out "clock $part $edge early [worst [lsearch -all -inline -not -exact $early {}] min]"
        puts $out "clock $part $edge late [worst [lsearch -all -inline -not -exact $late {}] max]"
      }
      puts $out "sinks $part [llength $sinks]"
    } else {
      set pin [get_pins $part/clk]
      foreach edge {rise fall} {
        puts $out "clock $part $edge early [value $pin arrival_min_$edge]"
        puts $out "clock $part $edge late [value $pin arrival_max_$edge]"
        puts $out "slew $part $edge [value $pin slew_max_$edge]"
      }
    }

    foreach port $ports {
      set name [get_property $port name]
      if {$name eq "clk"} continue
      set direction [get_property $port direction]
      if {$direction eq "input"} {
        # Setup and hold slack of the paths that enter the partition
        incr inputs
        if {$::view eq ""} {
          set loads {}
          foreach pin [net_pins $port] {
            if {[string match $prefix* [get_full_name $pin]] && [$pin is_load]} {
              lappend loads $pin
            }
          }
        } else {
          set loads [list $port]
        }
        foreach {kind side} {setup max hold min} {
          foreach edge {rise fall} {
            set slacks [lmap pin $loads {value $pin slack_${side}_$edge}]
            puts $out "$kind $part $name $edge [worst $slacks min]"
          }
        }
        foreach edge {rise fall} {
          puts $out "slew $part $name $edge [worst [lmap pin $loads {value $pin slew_max_$edge}] max]"
        }
      } elseif {$direction eq "output"} {
        # Arrival at every load outside the partition
        incr outputs
        set count 0
        foreach pin [net_pins $port] {
          set pin_name [get_full_name $pin]
          if {[string match $prefix* $pin_name] || ![$pin is_load]} continue
          incr count
          foreach {kind side} {late max early min} {
            foreach edge {rise fall} {
              puts $out "$kind $part $name $pin_name $edge [value $pin arrival_${side}_$edge]"
            }
          }
        }
        puts $out "loads $part $name $count"
      } else {
        fail "$part/$name is neither an input nor an output"
      }
    }

    # Count the paths that cross the partition without a register
    if {$::view eq ""} {
      set ins {}
      set outs {}
      foreach port $ports {
        set direction [get_property $port direction]
        if {$direction eq "input" && [get_property $port name] ne "clk"} {
          lappend ins $port
        } elseif {$direction eq "output"} {
          lappend outs $port
        }
      }
      set through [find_timing_paths -through $ins -through $outs -unconstrained -group_path_count 100 \
        -endpoint_path_count 1]
      puts $out "through $part [llength $through]"
    }
    say [format "%s: %d inputs and %d outputs measured, %d s" $part $inputs $outputs [seconds $::start]]
  }
}

if {$arcs} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set out [open $result.tmp w]
  measure_ports $out
  close $out
  file rename -force $result.tmp $result
  say [format "done, %d s" [seconds $start]]
  exit 0
}

# Find the worst setup and hold paths
# The timer warns that clk and hclk have no common period. This is expected,
# because every crossing is bounded by set_max_delay and has no hold check.
set async {1010}
set out [open $result.tmp w]
foreach {kind delay} {setup max hold min} {
  set ends [quiet_or_fail "$kind paths" [list find_timing_paths -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack] $async]
  if {![llength $ends]} {
    fail "no $kind path was timed"
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set start_name [get_full_name [get_property $worst startpoint]]
  say [format "worst %s slack %.3f ns at %s from %s" $kind $slack $endpoint $start_name]
  puts $out [format "%s_slack_ns %.4f" $kind $slack]
  puts $out "${kind}_endpoint $endpoint"
  puts $out "${kind}_startpoint $start_name"
}
say [format "timed, %d s" [seconds $start]]

# Collect the core clock's sinks
# Every edge-triggered register and every SRAM clock pin, in the top and in
# each partition. all_registers already returns some of the SRAM pins.
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach pin [get_pins -quiet -hier "*/A_CLK */B_CLK */A_BIST_CLK */B_BIST_CLK"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
    dict set sinks [get_full_name $pin] $pin
  }
}

# Measure the late arrival of the rising clk edge at each sink
proc late_arrival {pin} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

set arrivals [dict create]
set macro_pins [dict create]
dict for {name pin} $sinks {
  set time [late_arrival $pin]
  if {$time eq ""} continue
  set level top
  regexp {^(u_part[0-3])/} $name -> level
  dict lappend arrivals $level [list $time $name]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
    dict incr macro_pins $level
  }
}

# Check every level's share of the sinks
# Each partition holds four SRAMs, and clk must reach all four clock pins of
# each.
foreach level [concat top $parts] {
  if {![dict exists $arrivals $level]} {
    fail "clk reaches no register in $level"
  }
  if {$level ne "top" && (![dict exists $macro_pins $level] || [dict get $macro_pins $level] < 16)} {
    fail "clk reaches fewer than 16 SRAM clock pins in $level"
  }
}

# Report insertion and skew across the hierarchy
set all {}
foreach level [concat top $parts] {
  set times [lsort -real -index 0 [dict get $arrivals $level]]
  lappend all {*}$times
  set macros [expr {[dict exists $macro_pins $level] ? [dict get $macro_pins $level] : 0}]
  say [format "clk at %-7s %6d sinks (%d SRAM pins), %.3f to %.3f ns" $level [llength $times] $macros \
    [lindex $times 0 0] [lindex $times end 0]]
  puts $out [format "sinks_%s %d" $level [llength $times]]
  puts $out [format "insertion_%s_ns %.4f" $level [lindex $times end 0]]
  puts $out [format "earliest_%s_ns %.4f" $level [lindex $times 0 0]]
}
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] earliest earliest_pin
lassign [lindex $all end] latest latest_pin
say [format "clk insertion %.3f ns at %s" $latest $latest_pin]
say [format "clk skew across the hierarchy %.3f ns (earliest %.3f ns at %s)" \
  [expr {$latest - $earliest}] $earliest $earliest_pin]
puts $out [format "insertion_ns %.4f" $latest]
puts $out "insertion_pin $latest_pin"
puts $out [format "skew_ns %.4f" [expr {$latest - $earliest}]]
puts $out "earliest_pin $earliest_pin"
close $out
file rename -force $result.tmp $result
say [format "done, %d s" [seconds $start]]
