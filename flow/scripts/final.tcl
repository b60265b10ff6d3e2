# Final stage

source flow/scripts/load.tcl
read_stage 9_eco
set_kit_rules

# Write the database, DEF and netlist
step "writing final.odb, final.def and final.v"
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# Stream out
# The SRAMs' placeholder cells are empty in their GDS by design.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram_views/lef/$sram.lef]
set gds [list $platform/gds/sg13g2_stdcell.gds $sram_views/gds/$sram.gds]
if {$design eq "pae_top"} {
  lappend lefs $::env(PART_BUILD)/pae_part.lef
  lappend gds $::env(PART_BUILD)/final.gds
}
step "writing final.gds"
exec klayout -zz -r flow/scripts/gds.py -rd design=$design -rd def=$build/final.def \
  -rd out=$build/final.gds -rd lefs=[join [lmap file $lefs {file normalize $file}]] \
  -rd gds=[join [lmap file $gds {file normalize $file}]] \
  -rd tech=$platform/sg13g2.lyt -rd map=$platform/sg13g2.map >@ stdout 2>@ stderr
