# Hand-off copy of a level's SDC with the port reference written out
# The project's SDC takes its port reference from the sign-off command's helper, which a chip
# team does not have. This copy names the register clock pin that the helper picks on the final
# database at the slow corner, so that it loads in any OpenSTA session.

source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
foreach lib $design(slow_libs) {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set chosen [array names ::clock_arrival::chosen]
if {[llength $chosen] != 1} {
  error "resolve_sdc: expected one reference pin in $::env(SDC), found [llength $chosen]"
}
set reference [lindex [split [lindex $chosen 0] ,] 1]
set escaped [string map {[ \\[ ] \\]} $reference]
set handle [open $::env(SDC)]
set constraints [read $handle]
close $handle
set pattern {source /opt/signoff/sdc.tcl\nset outside \[at_mean_arrival clk\]}
set written "# The reference register is the one whose clock arrives nearest the mean at the slow corner\n# of the final database.\nset outside \[list -clock clk -reference_pin \[get_pins {$escaped}\]\]"
if {[regsub $pattern $constraints $written constraints] != 1} {
  error "resolve_sdc: $::env(SDC) has no port reference to resolve"
}
set handle [open $::env(RESOLVED) w]
puts -nonewline $handle $constraints
close $handle
puts "resolve_sdc: $::env(RESOLVED) references $reference"
