# tda_chain macro placement: both delay-line SRAMs side by side on the south core edge, pins north

source $::env(PROJECT_DIR)/flow/common/open.tcl

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macros(master)} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2} {
  error "expected 2 instances of $macros(master), found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# The pins are on the macro's bottom edge in R0, so MX turns them north towards the logic.
set core [$block getCoreArea]
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set row_width [expr {2 * $sram_width + $macros(gap)}]
set x [on_grid [expr {[microns [$core xMin]] + ([microns [$core dx]] - $row_width) / 2}] 0.48]
set y [microns [$core yMin]]
foreach sram $srams {
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MX -exact
  $sram setPlacementStatus LOCKED
  puts [format "macros: %s at (%.2f, %.2f) MX" [$sram getName] $x $y]
  set x [expr {$x + $sram_width + $macros(gap)}]
}

# keep-out
# Rows are cut around each SRAM, so no cell sits in the halo.
source $::env(PROJECT_DIR)/flow/common/rows.tcl
cut_rows_around [concat {*}[lmap sram $srams {list $sram $macros(halo)}]]

write_db $::env(OUTPUT)
