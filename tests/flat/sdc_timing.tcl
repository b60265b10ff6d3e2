# Constraint timing session

set level $::env(SDC_LEVEL)
set result $::env(SDC_RESULT)
set label $::env(SDC_LABEL)

proc say {text} {
  puts "sdc $::label: $text"
  flush stdout
}

proc fail {text} {
  say "ERROR $text"
  exit 2
}

proc run {what command} {
  if {[catch {uplevel #0 $command} message]} {
    fail "$what: $message"
  }
}

file delete $result

# Read the hand-off netlist with its abstracts
# The LEF masters let the mean-arrival procedure tell macros from registers, as
# in the flow's own session.
foreach file [split $::env(SDC_LEFS) ","] {
  say "reading $file"
  run "LEF" [list read_lef $file]
}
define_corners slow fast
foreach corner {slow fast} {
  foreach file [split $::env(SDC_LIBERTY_[string toupper $corner]) ","] {
    say "reading $file for $corner"
    run "Liberty" [list read_liberty -corner $corner $file]
  }
}
say "reading $::env(SDC_NETLIST)"
run "netlist" [list read_verilog $::env(SDC_NETLIST)]
run "link" [list link_design $level]

# Read the parasitics, then the constraints
# The flow resolves the port budgets with the parasitics in place, so they
# come first here too.
foreach corner {slow fast} {
  set spef $::env(SDC_SPEF_[string toupper $corner])
  say "reading $spef for $corner"
  run "SPEF" [list read_spef -corner $corner $spef]
}
set ::clock_tree_built 1
foreach file [split $::env(SDC_FILES) ","] {
  say "reading $file"
  run "SDC" [list read_sdc $file]
}

# Record the slack of every port and of each corner
set out [open $result.tmp w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $out [format "wns %s %s %.4f" $corner $side [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
  }
  puts $out [format "tns %s max %.4f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
# A port held by case analysis has no timed path, and the slack that the
# timer keeps for it depends on the order of the commands, so only its value
# is recorded.
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set logic [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$logic in {0 1}} {
    puts $out "port $name constant $logic"
    incr ports
    continue
  }
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      set slack none
    } else {
      set slack [format %.4f $slack]
    }
    puts $out "port $name $property $slack"
  }
  incr ports
}
close $out
file rename -force $result.tmp $result
say "$ports ports recorded"
