# Setup repair

# Repair setup, then remove rebuffer chains
# repair_timing can string rebuffer cells in series on a critical path and
# then fail on it. The chains are removed, never with an empty list, since
# remove_buffers then strips every buffer, the clock tree too, and the paths
# are repaired again by sizing alone.
proc repair_setup_paths {{parasitics -placement}} {
  step "repairing setup"
  repair_timing -setup -repair_tns 100

  set chained {}
  foreach inst [get_cells -hier *rebuffer*] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set source [get_cells -of_objects $driver]
        if {[string match *rebuffer* [get_name $source]]} {
          lappend chained $inst $source
        }
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "[llength $chained] rebuffer cells in chains"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics $parasitics
    repair_timing -setup -skip_buffering -repair_tns 100
  }
}
