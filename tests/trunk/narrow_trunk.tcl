# Narrowed trunk for the width check

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Find the rule of the clock entry net
set net [[$block findBTerm clk] getNet]
set ndr [$net getNonDefaultRule]
if {$ndr eq "NULL"} {
  error "narrow_trunk: net [$net getName] has no non-default rule"
}

# Set the rule's width to the default width
# The database derives a path's width from its rule, so every trunk segment
# becomes a default-width wire while the routing stays as it was. LAYER
# narrows one layer only.
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[info exists ::env(LAYER)] && [$layer getName] ne $::env(LAYER)} continue
  if {[$ndr getLayerRule $layer] ne "NULL"} {
    lappend layers $layer
  }
}
if {![llength $layers]} {
  error "narrow_trunk: rule [$ndr getName] has no layer to narrow"
}
foreach layer $layers {
  set rule [$ndr getLayerRule $layer]
  set before [$rule getWidth]
  $rule setWidth [$layer getWidth]
  puts [format "narrow_trunk: rule %s on %s narrowed from %.3f to %.3f um" [$ndr getName] [$layer getName] \
    [expr {double($before) / $dbu}] [expr {double([$rule getWidth]) / $dbu}]]
}

file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
puts "narrow_trunk: wrote $::env(BAD_ODB)"
