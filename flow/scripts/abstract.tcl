# Abstract and timing views

source flow/scripts/load.tcl
read_stage $::env(STAGE)
set_kit_rules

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

    # Extract the routed wires for the view's corner
    # A view from a placed database, which only the top's synthesis reads,
    # takes placement estimates.
    set ::clock_tree_built 1
    read_constraints
    if {$::env(STAGE) eq "final"} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    } else {
      estimate_parasitics -placement
    }
    set corner $::env(CORNER)
    step "writing ${design}_$corner.lib"
    write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
      $build/${design}_$corner.lib
  }
  spef {
    step "writing $design.spef"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$design.spef
  }
  sdc {
    # Write the mode's constraints with every value resolved
    set ::clock_tree_built 1
    set mode $::env(MODE)
    read_constraints $mode
    step "writing ${design}_$mode.sdc"
    write_sdc -digits 4 $build/${design}_$mode.sdc
  }
  default {
    error "abstract: unknown view $::env(VIEW)"
  }
}
