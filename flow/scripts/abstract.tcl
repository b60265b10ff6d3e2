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

    # Write the view with an ideal edge at every input
    # The arcs are scalars. An edge of 0.1 ns at the clock pin, which the
    # top's trunk delivers at slow, put the clock tree paths 30 ps above flat
    # timing (32 ps below with the ideal edge) and moved the clock-to-output
    # arcs further from it.
    step "writing ${design}_$corner.lib"
    write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
      $build/${design}_$corner.lib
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
