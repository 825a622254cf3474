# Diodes at the partitions' pins and at the event tables' inputs, sourced by the global-route stage

source $::env(PROJECT_DIR)/flow/common/diodes.tcl

# partition diodes
# The partitions' abstract has no antenna values, so the router judges no wire into or out of
# them. A diode beside each partition pin covers the gates on both sides of the edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $global_route(partition)} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    edge_diode partition $iterm [$inst getBBox]
  }
}
set partition_diodes $::diodes
puts "global_route: $partition_diodes partition diodes"

# event table diodes
# The table's LEF counts up to 14 um2 of its own Metal2 behind an input (69 times the gate area
# on an address pin), which the router's antenna check leaves out. A route that reaches its
# driver only over TopMetal1, across the table's Metal5 straps, then leaves the gate without
# protection below TopMetal1, so every table input gets a diode outside its pin edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $global_route(table)} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    edge_diode table $iterm [$inst getBBox]
  }
}
puts "global_route: [expr {$::diodes - $partition_diodes}] event table diodes"
