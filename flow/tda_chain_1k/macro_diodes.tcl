# Diodes at the SRAM's signal inputs (release 2.0's script), and beside every load of an input port,
# sourced by the global-route stage after hold repair

source $::env(PROJECT_DIR)/flow/tda_chain/macro_diodes.tcl

# The input diode of each port sits where legalization found room, often tens of um from the pin.
# A load that hold repair puts at the pin edge can then reach that diode only over Metal5: in run
# M1 hold4353 on cfg_wdata[17] read a cumulative ratio of 205 against 200 in the strict antenna
# check, with its diode 60 um away, and the router's check passed it. A diode beside each load
# sits on the load's own branch.
set port_diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq [$::diode_master getName]} continue
    lassign [$iterm getAvgXY] found x y
    place_diode port $x $y $net
    incr port_diodes
  }
}
puts "global_route: $port_diodes input port load diodes"
