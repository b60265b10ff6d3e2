# Netlist for scan simulation

read_db $::env(ODB)
set block [ord::get_db_block]

# Collect physical-only masters
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isFiller] || [string match ENDCAP* $type]
      || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    dict set physical [$master getName] 1
  }
}
set physical [dict keys $physical]
puts "scan: leaving out [llength $physical] physical-only masters: $physical"

# Write the netlist
# write_verilog finds the masters to leave out among the Liberty cells, so the
# kit's typical Liberty is read only when there are any.
if {[llength $physical]} {
  read_liberty $::env(CELL_LIBERTY)
  write_verilog -remove_cells $physical $::env(NETLIST)
} else {
  write_verilog $::env(NETLIST)
}
puts "scan: wrote $::env(NETLIST)"
