# Abstract and timing views

source flow/scripts/load.tcl
read_stage $::env(STAGE)
set_kit_rules

# Extract the routed wires at one corner
# OpenRCX keeps its parasitics from the timer, so a session that times them
# must read the SPEF back. Sign-off extracts with the same rules and scales
# every capacitance to the corner in the SPEF's unit, and so does this.
proc write_corner_spef {corner file} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  step "writing [file tail $file]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $file

  # Set the capacitance unit
  set in [open $file]
  set text [read $in]
  close $in
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "abstract: no *C_UNIT 1 PF line in $file"
  }
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

# Find the earliest and latest clock arrival at a pin for one edge
# The arrival counts from the clock port's own, so that it is the latency
# through the tree. An empty list means that the edge does not reach it.
proc clock_arrivals {pin edge} {
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    set best ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "clk $mark \\(clock prop\\)" [$path tag]]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
          set best $time
        }
      }
    }
    $paths finish
    if {$best eq ""} {
      return {}
    }
    lappend found $best
  }
  return $found
}

# Widen the view's clock tree paths to every sink of the tree
# write_timing_model takes its clock tree paths from the registers alone.
# The memories' clock pins hang on the same tree, and at the slow corner
# their falling edge arrived 0.08 ns after every register's, so that the
# view gave a falling max clock tree path 103 ps short of flat timing
# (record r20). The paths are measured here without derates, as the model
# is: the registers' figures must agree with the model's within 1 ps, and
# the view then takes the figures over registers and memories together.
proc widen_clock_tree_paths {file} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  sta::find_timing_cmd 1
  set source [sta::get_port_pin [get_ports clk]]
  set registers [all_registers -edge_triggered -clock_pins]
  set memories [get_pins -quiet -hier "*/A_CLK */B_CLK */A_BIST_CLK */B_BIST_CLK"]
  if {![llength $memories]} {
    error "abstract: no memory clock pin found"
  }
  set in [open $file]
  set text [read $in]
  close $in
  foreach edge {rise fall} {
    set start [clock_arrivals $source $edge]
    if {![llength $start]} {
      error "abstract: no $edge arrival at the clock port"
    }
    set start [lindex $start 0]
    foreach {group pins} [list registers $registers all [concat $registers $memories]] {
      set times {}
      foreach pin $pins {
        lappend times {*}[clock_arrivals $pin $edge]
      }
      if {![llength $times]} {
        error "abstract: no $edge clock arrival at the $group"
      }
      dict set figures $group $edge min [expr {[tcl::mathfunc::min {*}$times] - $start}]
      dict set figures $group $edge max [expr {[tcl::mathfunc::max {*}$times] - $start}]
    }
    foreach side {min max} {
      set table [expr {$edge eq "rise" ? "cell_rise" : "cell_fall"}]
      # Each brace of a table is matched as one character other than a space.
      set number {[-+.0-9eE]+}
      set pattern "(timing_type : ${side}_clock_tree_path;\\s*(?:cell_rise\\(scalar\\) \\S\\s*values\\(\"$number\"\\);\\s*\\S\\s*)?"
      append pattern "$table\\(scalar\\) \\S\\s*values\\(\")($number)(\"\\))"
      if {[regexp -all $pattern $text] != 1 || ![regexp $pattern $text -> head model]} {
        error "abstract: $file has no single $side clock tree path $table"
      }
      set measured [dict get $figures registers $edge $side]
      if {abs($measured - $model) > 0.001} {
        error [format "abstract: the registers' %s %s clock tree path is %.5f ns, the model's %.5f ns" \
          $edge $side $measured $model]
      }
      set widened [dict get $figures all $edge $side]
      regsub $pattern $text [format "\\1%.5f\\3" $widened] text
      puts [format "%s %s clock tree path: registers %.5f ns, with the memories %.5f ns" \
        $edge $side $measured $widened]
    }
  }
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

switch $::env(VIEW) {
  lef {
    step "writing $design.lef"
    write_abstract_lef -bloat_occupied_layers $build/$design.lef

    # Drop the partition's TopMetal1 obstruction
    # The partition's only TopMetal1 shapes are its supply straps, which are
    # pins. Without the obstruction the top's straps run on over them.
    if {$design eq "pae_part"} {
      set file [open $build/$design.lef]
      set lines [split [read $file] "\n"]
      close $file
      set kept {}
      set in_obs 0
      set skipping 0
      foreach line $lines {
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && $in_obs} {
          set skipping [expr {$layer eq "TopMetal1"}]
        } elseif {[regexp {^\s+END\s*$} $line]} {
          set skipping 0
        }
        if {[regexp {^\s+OBS} $line]} {
          set in_obs 1
        }
        if {!$skipping} {
          lappend kept $line
        }
      }
      set file [open $build/$design.lef w]
      puts -nonewline $file [join $kept "\n"]
      close $file
    }
  }
  liberty {
    # Leave the port drivers out, because write_timing_model would count the
    # clock port's driver into every arc
    set ::timing_view 1
    set ::clock_tree_built 1
    read_constraints
    set corner $::env(CORNER)
    if {$::env(STAGE) eq "final"} {
      set spef $build/abstract_$corner.spef
      write_corner_spef $corner $spef
      read_spef $spef
      file delete $spef
    } else {
      # A view from a placed database, which only the top's synthesis
      # reads, takes placement estimates
      estimate_parasitics -placement
    }

    # Give the clock pin the edge at which the view matches flat timing
    # With an ideal edge the view's clock tree paths, and every
    # clock-to-output arc with them, came 33 ps (slow), 19 ps (typical) and
    # 9 ps (fast) short of flat timing on record r28's top. An edge of
    # 0.09 ns, near the 0.083 ns that the top's leaf buffer drives at the slow
    # corner, put them 15 ps above it. The edges below put them within 2 ps
    # of flat timing.
    if {$design eq "pae_part"} {
      set_input_transition [dict get {slow 0.055 typ 0.035 fast 0.025} $corner] [get_ports clk]

      # Give the data inputs the middle of the edges that the top drives
      # With an ideal edge at its data inputs, the slow view's setup and hold
      # arcs came 0.49 ps short of flat timing for each ps of the pin's
      # edge, 64 ps at u_part3/smp_data[46] with its 0.130 ns (record r29).
      # An edge of 0.09 ns keeps edges from 0 to 0.18 ns within 45 ps. The
      # faster corners take it in the clock edge's proportion.
      set data_inputs [lmap port [all_inputs] {expr {[get_name $port] eq "clk" ? [continue] : $port}}]
      set_input_transition [dict get {slow 0.09 typ 0.06 fast 0.04} $corner] $data_inputs
    }
    step "writing ${design}_$corner.lib"
    write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
      $build/${design}_$corner.lib

    # Widen the partition's clock tree paths to its memories
    # The top holds no memory of its own, and the partitions' views carry
    # their internal clock tree paths, so the top's view keeps the paths of
    # its own registers.
    if {$design eq "pae_part"} {
      widen_clock_tree_paths $build/${design}_$corner.lib
    }
  }
  spef {
    write_corner_spef $::env(CORNER) $build/${design}_$::env(CORNER).spef
  }
  sdc {
    # Resolve the mode's port budgets against the final parasitics
    # The budgets count from the registers' mean clock arrival, so every
    # corner that the session loads reads its own SPEF first.
    set ::clock_tree_built 1
    set mode $::env(MODE)
    foreach corner $corners {
      read_spef -corner $corner $build/${design}_$corner.spef
    }
    read_constraints $mode
    set file $build/${design}_$mode.sdc
    step "writing [file tail $file]"
    write_sdc -digits 4 -no_timestamp $file
  }
  default {
    error "abstract: unknown view $::env(VIEW)"
  }
}
