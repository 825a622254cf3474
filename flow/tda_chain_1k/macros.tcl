# tda_chain_1k macro placement: the delay-line SRAM on the south core edge, pins north

source $::env(PROJECT_DIR)/flow/common/open.tcl

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macros(master)} {
    lappend srams $inst
  }
}
if {[llength $srams] != 1} {
  error "expected 1 instance of $macros(master), found [llength $srams]"
}
set sram [lindex $srams 0]

# The pins are on the macro's bottom edge in R0, so MX turns them north towards the logic.
set core [$block getCoreArea]
set sram_width [microns [[$sram getMaster] getWidth]]
set free [expr {[microns [$core dx]] - $sram_width}]
set x [on_grid [expr {[microns [$core xMin]] + $macros(position) * $free}] 0.48]
set y [microns [$core yMin]]
place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MX -exact
$sram setPlacementStatus LOCKED
puts [format "macros: %s at (%.2f, %.2f) MX, %.2f um of free width to the west" [$sram getName] $x $y [expr {$x - [microns [$core xMin]]}]]

# keep-out
source $::env(PROJECT_DIR)/flow/common/rows.tcl
cut_rows_around [list $sram $macros(halo)]

write_db $::env(OUTPUT)
