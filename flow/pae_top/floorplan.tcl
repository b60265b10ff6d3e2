# Top floorplan

set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set halo 10.0

# Measure the partition from its view
set part_master [[ord::get_db] findMaster pae_part]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]
set parts {}
foreach inst [get_cells -hier * -filter "ref_name == pae_part"] {
  lappend parts [get_full_name $inst]
}
set parts [lsort -dictionary $parts]
if {[llength $parts] != 4} {
  error "floorplan: [llength $parts] partitions found, 4 expected"
}

# Size the die
# Four partitions and their spacing set the width, and the height is a fifth
# of it. The strip along the south side of the core takes what the core
# needs to leave the top's cells 50% of its free area, the area outside the
# partitions and their halos. The bands, outside the core, take the rest of
# the height and must not come out narrower than the IR estimate allows.
source flow/scripts/outline.tcl
set die_width [expr {ceil((2 * $margin_x + $part_count * $part_width + ($part_count - 1) * $part_spacing) \
  / $site_width) * $site_width}]
set die_height [expr {round($die_width / $top_aspect * 200) / 200.0}]
set core_width [expr {$die_width - 2 * $margin_x}]
set part_xs {}
set blocked 0.0
for {set index 0} {$index < $part_count} {incr index} {
  set x [expr {round(($margin_x + $index * ($part_width + $part_spacing)) * 200) / 200.0}]
  lappend part_xs $x
  set west [expr {max($x - $halo, $margin_x)}]
  set east [expr {min($x + $part_width + $halo, $die_width - $margin_x)}]
  set blocked [expr {$blocked + ($east - $west) * ($part_height + $halo)}]
}
set strip_height [expr {($cell_area / $top_utilization + $blocked) / $core_width - $part_height}]
# The core starts and ends on the row grid, as initialize_floorplan snaps it.
# The strip takes the nearest whole row, which keeps the cells within half a
# row of their 50%.
set core_bottom [expr {ceil($band_least / $row_height) * $row_height}]
set core_top [expr {$core_bottom + round(($strip_height + $part_height) / $row_height) * $row_height}]
set strip_bottom $core_bottom
set strip_top [expr {$core_top - $part_height}]
puts [format "die %.2f x %.2f um (%.3f:1), partitions %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $part_width $part_height]
puts [format "strip %.2f um, free area %.0f um2, top cells %.0f um2, bands %.2f and %.2f um" \
  [expr {$strip_top - $strip_bottom}] [expr {$core_width * ($core_top - $core_bottom) - $blocked}] \
  $cell_area $core_bottom [expr {$die_height - $core_top}]]
if {$die_height - $core_top < $band_least} {
  error [format "floorplan: the top's cells (%.0f um2) leave a north band of %.2f um, %.0f um needed; \
    set top_cell_area in flow/scripts/outline.tcl and run the partition again" $cell_area \
    [expr {$die_height - $core_top}] $band_least]
}

# Reach three rows into the north band
# The rows above each partition's sample pins hold the sample ports'
# buffers. The band keeps 93.8 um, and its bars need 90.
set port_rows 3
set core_top [expr {$core_top + $port_rows * $row_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $core_bottom [expr {$die_width - $margin_x}] $core_top]
make_cell_tracks

# Place the partitions west to east below the port rows
set part_bottom $strip_top
foreach name $parts x $part_xs {
  place_macro -macro_name $name -location [list $x $part_bottom] -orientation R0 -exact
}

# Keep cells off the partitions and their halos
foreach name $parts {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu_halo [expr {int($halo * $dbu)}]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $dbu_halo}] \
    [expr {[$box yMin] - $dbu_halo}] [expr {[$box xMax] + $dbu_halo}] [$box yMax]
}

# Keep rows to the strip
# Rows in the channels between the partitions would leave rails that no
# strap reaches.
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {double([$box yMax]) / $dbu > $strip_top - $halo} {
    odb::dbRow_destroy $row
  }
}

# Pin windows
# Each partition's sample pins sit in its north channel, midway across it,
# and its scan pins in the south channel below.
set windows {}
foreach x $part_xs {
  set center_x [expr {$x + $part_width / 2}]
  lappend windows [list [expr {round(($center_x - 60) / $site_width) * $site_width}] \
    [expr {round(($center_x + 60) / $site_width) * $site_width}]]
}

# Place the pins
# Each sample stream enters above its partition. On the south edge the core
# clock and reset sit at the center, the fabric to the west, the result
# stream to the east, and each partition's scan pins below it.
set center [expr {$die_width / 2}]
set index 0
foreach window $windows {
  lassign $window x1 x2
  set_io_pin_constraint -pin_names [get_ports smp${index}_*] -region top:${x1}-${x2}
  set chain_ports {}
  for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
    lappend chain_ports [get_ports scan_in\[$bit\]] [get_ports scan_out\[$bit\]]
  }
  set_io_pin_constraint -pin_names $chain_ports -region bottom:${x1}-${x2}
  incr index
}
# The clock pin stands alone, 4 um clear of the others, because its wire
# is twice the minimum width and spacing.
set_io_pin_constraint -pin_names [get_ports clk] \
  -region bottom:[expr {$center - 1}]-[expr {$center + 1}]
set_io_pin_constraint -pin_names [get_ports {rst_n scan_en test_mode scan_in[16] scan_in[17]
  scan_in[18] scan_in[19]}] -region bottom:[expr {$center - 40}]-[expr {$center - 5}]
set_io_pin_constraint -pin_names [get_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}] \
  -region bottom:[expr {$center + 5}]-[expr {$center + 40}]
# The fabric group sits east of the first partition's scan pins, where the
# register file and the configuration crossing settle: left to itself the
# placer puts them below the first partition, whatever their pins.
lassign [lindex $windows 0] x1 x2
set_io_pin_constraint -pin_names [get_ports {hclk hresetn ahb_*}] \
  -region bottom:[expr {$x2 + 40}]-[expr {$x2 + 390}]
set_io_pin_constraint -pin_names [get_ports {res_*}] \
  -region bottom:[expr {$center + 50}]-[expr {$center + 500}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks
