# Partition boundary nets

# Buffer each slow partition input beside its pin
# The partition's timing views take every input edge as sharp, and a slow
# edge moves the partition's sample point by about a quarter of its
# transition. Each partition input whose transition exceeds 0.12 ns gets a
# sg13g2_buf_8 in the strip, 12 um below its pin, for the next legalization
# to place. The reroute can slow an edge further, and at a limit of 0.15 ns
# u_part1/coef_data[10] reached 0.153 ns after it, 50.4 ps from flat timing
# (record r20). The sample inputs come straight from the north edge and are
# left as they are.
proc sharpen_partition_inputs {} {
  step "buffering slow partition inputs"
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Find the slow inputs before any edit, since an edited net loses its
  # parasitics until they are estimated again
  set slow {}
  foreach pin [get_pins -of_objects [get_cells u_part*] -filter "direction == input && name != clk"] {
    if {[string match smp_* [get_property $pin lib_pin_name]]} continue
    if {[get_property $pin slew_max] <= 0.12} continue
    lappend slow [list [get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name]]
  }

  set count 0
  set number 1
  foreach entry $slow {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y

    # Take the next name that an earlier stage has not used
    incr count
    while {[$block findInst part_input_$number] ne "NULL" ||
           [$block findNet part_input_${number}_net] ne "NULL"} {
      incr number
    }
    set name part_input_$number
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation $x [expr {[[$inst getBBox] yMin] - 12 * $dbu}]
    $buffer setPlacementStatus PLACED
  }
  puts "$count partition inputs buffered"
}

# Keep repair off the sample wires
# Each runs from the north edge to its buffer in the rows above the
# partition, and on to the partition's pin. The top has no other rows there,
# so a hold buffer on one would be placed in the strip and the wire would
# detour by over 2 mm.
proc hold_sample_wires {} {
  set count 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {![string match smp* [$term getName]]} continue
    set net [$term getNet]
    $net setDoNotTouch 1
    incr count
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set pin [expr {[$iterm isInputSignal] ? "X" : "A"}]
      [[$inst findITerm $pin] getNet] setDoNotTouch 1
      incr count
    }
  }
  puts "$count sample wires left to the router"
}

# Protect the gates that the partitions drive
# The partition's abstract carries no antenna data, and a partition output
# joins the top's net only on its pin's metal. The kit's antenna deck,
# crediting only real diodes, found 24 top gates on such nets over the
# ratio of 200, up to 382.8 (record r20), which the flow's check cannot
# see. Each top gate on a net that a partition output drives gets a
# sg13g2_antennanp beside it, for the next legalization to place.
proc protect_partition_loads {} {
  step "protecting the gates that the partitions drive"
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pae_part"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [[$cell getMaster] isBlock] ||
            [[$cell getMaster] getName] eq "sg13g2_antennanp"} continue
        # A sample wire is held from repair, and joins its diode all the same
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        set diode [odb::dbInst_create $block $master partition_load_diode_[incr count]]
        [$diode findITerm A] connect $net
        $net setDoNotTouch $held
        $diode setLocation {*}[$cell getLocation]
        $diode setPlacementStatus PLACED
      }
    }
  }
  puts "$count gates driven by the partitions protected"
}
