# Partition power grid

# Straps and their pitch
# The partition's width and its spacing in the top split into whole pitches
# of about 75 um, so that the top's straps continue these. The floorplan
# sized the width for it.
source flow/scripts/outline.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set part_width [expr {double([[[ord::get_db_block] getDieArea] dx]) / $dbu}]
set straps [expr {round(($part_width + $part_spacing) / $strap_pitch_target)}]
set strap_pitch [expr {round(($part_width + $part_spacing) / $straps * 100) / 100.0}]
set strap_width 6.0
set strap_offset 18.0
puts [format "strap pitch %.2f um, %d a partition pitch" $strap_pitch $straps]

# Rails and TopMetal1 straps
# The straps run from edge to edge and are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary

# Extra straps between the main ones
# At the peak span the partition's VSS rails carried 1.10 times their
# current limit between straps 75 um apart (record r19). Two narrower
# straps of each supply between its main ones cut every rail span to a
# third, as in the top's strip. pdngen draws VSS at the offset and VDD half
# a pitch on.
set extra_width 4.0
foreach {net_name sixths} {VSS 2 VSS 4 VDD 1 VDD 5} {
  add_pdn_stripe -grid core -layer TopMetal1 -width $extra_width -pitch $strap_pitch \
    -offset [expr {$strap_offset + $sixths * $strap_pitch / 6.0}] -nets $net_name -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across the memories
# They cross every upright Metal4 supply pin of the macro and meet the
# TopMetal1 straps above.
define_pdn_grid -name memory -macro -cells $sram -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
