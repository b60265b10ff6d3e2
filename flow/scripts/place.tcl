# Placement stage

source flow/scripts/load.tcl
read_stage 3_pdn
set_kit_rules
read_constraints

# Fix the port cells behind their pins
if {[file exists flow/$design/ports.tcl]} {
  source flow/$design/ports.tcl
}

# Place the cells
# Routability mode spreads the cells at the mouths of the macro channels,
# where the port wiring meets the datapath. A level can change the settings
# in its own place_settings.tcl.
set place_args {-density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1}
if {[file exists flow/$design/place_settings.tcl]} {
  source flow/$design/place_settings.tcl
}
step "global placement"
global_placement {*}$place_args

# Free the port cells for legalization
if {[info exists ::port_cells]} {
  foreach inst $::port_cells {
    $inst setPlacementStatus PLACED
  }
}

# Stitch the chains while the flops are where they will stay
source flow/$design/scan.tcl

step "detailed placement"
detailed_placement

# Connect the supplies of the buffers that placement added
global_connect
check_cells
check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constraints

estimate_parasitics -placement
report_timing 4_place
write_stage 4_place
save_layout_image 4_place
