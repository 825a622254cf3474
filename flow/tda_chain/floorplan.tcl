# tda_chain floorplan: the committed outline, with the size that the synthesized cells would give
# at the target utilization printed beside it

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

# cell area
# Flops are counted at their scan twin's size, since scan replacement comes after the core is fixed.
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {$macro_width + [microns [$master getWidth]]}]
    set macro_height [expr {max($macro_height, [microns [$master getHeight]])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core size
# The width is a multiple of two Metal4 pitches, so the middle of the pin edge lies on a track,
# and the height a multiple of the row height.
set row_height 3.78
set pitch 0.48
set core_area [expr {($cell_area * $floorplan(repair_growth) + $macro_area) / $floorplan(utilization)}]
set width [expr {sqrt($core_area * $floorplan(aspect))}]
set width [expr {max($width, $macro_width + $floorplan(macro_room))}]
set width [expr {ceil($width / (2 * $pitch)) * 2 * $pitch}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2, core from synthesis %.2f x %.2f um" \
  $cell_area $macro_area $width $height]

# The outline is a committed figure once released (floorplan(core_size)); it is computed again only
# when the placed utilization moves by more than half a point from the mission's figure.
if {[info exists floorplan(core_size)]} {
  lassign $floorplan(core_size) width height
  if {abs($width / (2 * $pitch) - round($width / (2 * $pitch))) > 1e-6 || abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    error "floorplan: committed core $width x $height um is off the pitch or row grid"
  }
}
set die_width [expr {$width + 2 * $floorplan(margin_x)}]
set die_height [expr {$height + 2 * $floorplan(margin_y)}]
puts [format "floorplan: core %.2f x %.2f um (%.2f:1), die %.2f x %.2f um, synthesized utilization %.2f%%" \
  $width $height [expr {$width / $height}] $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $floorplan(margin_x) $floorplan(margin_y) [expr {$floorplan(margin_x) + $width}] [expr {$floorplan(margin_y) + $height}]]

# tracks
# The cells' pins lie on a 0.48 um grid across and 0.42 um along the rows. The platform's tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $::env(OUTPUT)
