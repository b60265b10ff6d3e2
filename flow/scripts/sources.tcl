# Partition supply sources

# Write the feed points of the partition's IR analysis
# The top feeds each TopMetal1 strap only at its two ends, where its own
# straps continue it over the channels, so the points sit 3 um inside the
# north and south edges on the strap's center line.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set inset [expr {int(3.0 * $dbu)}]
set out [open $::env(SOURCES) w]
puts $out "# Written by flow/scripts/sources.tcl (make sources-part) from the partition's power grid"
puts $out "\[power\]"
foreach name {VDD VSS} {
  set points {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach y [list [expr {[$die yMin] + $inset}] [expr {[$die yMax] - $inset}]] {
        lappend points [format {["TopMetal1", %.2f, %.2f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  if {![llength $points]} {
    error "sources: $name has no TopMetal1 strap from edge to edge"
  }
  puts $out "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  puts "sources: [llength $points] points on $name"
}
close $out
