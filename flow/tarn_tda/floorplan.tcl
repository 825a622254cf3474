# tarn_tda floorplan: two partitions above a spine of top logic and two below it

source $::env(PROJECT_DIR)/flow/common/open.tcl

# netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $design(macro_lefs) {
  read_lef $lef
}
read_verilog $::env(INPUT)
link_design $design(top)
read_sdc $design(sdc)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ABC buffers
# Without a list remove_buffers takes every buffer. Before the clock tree that is only ABC's.
remove_buffers

# top cell area, flops at their scan twin's size
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set cell_area 0.0
set table_area 0.0
set table_height 0.0
set partition {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $floorplan(partition)} {
    set partition $master
  } elseif {[$master isBlock]} {
    set table_area [expr {$table_area + $area}]
    set table_height [expr {max($table_height, [microns [$master getHeight]])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]

# die
# The spine runs the full width and holds the top's cells and both event tables at its utilization.
# Its height is a whole number of rows, and the die's sides multiples of the row and the Metal4 pitch.
set row_height 3.78
set width [expr {2 * $partition_width + $floorplan(channel) + 2 * $floorplan(margin_x)}]
set spine_width [expr {$width - 2 * $floorplan(margin_x)}]
set spine [expr {($cell_area * $floorplan(repair_growth) / $floorplan(spine_utilization) + $table_area) / $spine_width}]
set spine [expr {max($spine, $table_height + $floorplan(spine_min_rows) * $row_height)}]
set spine [expr {ceil($spine / $row_height) * $row_height}]

# The release 1.0 outline is kept: its spine is set in rows, and the utilization that it gives is printed.
if {[info exists floorplan(spine_rows)]} {
  puts [format "floorplan: spine of %.2f um from the utilization, held at %d rows" $spine $floorplan(spine_rows)]
  set spine [expr {$floorplan(spine_rows) * $row_height}]
  puts [format "floorplan: spine utilization %.3f with repair growth" \
    [expr {$cell_area * $floorplan(repair_growth) / ($spine * $spine_width - $table_area)}]]
}
set height [expr {2 * $partition_height + $spine + 2 * $floorplan(margin_y)}]
puts [format "floorplan: top cells %.0f um2 with scan flops, tables %.0f um2, partition %.2f x %.2f um" \
  $cell_area $table_area $partition_width $partition_height]
puts [format "floorplan: spine %.2f um high, channel %.2f um, die %.2f x %.2f um (%.2f:1)" \
  $spine $floorplan(channel) $width $height [expr {$width / $height}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $floorplan(margin_x) $floorplan(margin_y) [expr {$width - $floorplan(margin_x)}] [expr {$height - $floorplan(margin_y)}]]

# tracks
# The cells' pins lie on a 0.48 um grid across and 0.42 um along the rows. The platform's tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $::env(OUTPUT)
