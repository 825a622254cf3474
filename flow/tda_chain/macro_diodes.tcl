# Diodes at the SRAMs' signal inputs, sourced by the global-route stage after hold repair

source $::env(PROJECT_DIR)/flow/common/diodes.tcl

# The SRAM's LEF counts its own Metal2 behind an input (up to 14 um2, 69 times the gate area),
# which the router's antenna check leaves out. A branch that reaches its driver and the net's
# diodes only over Metal4 then leaves the gate unprotected up to Metal3: in run C6 a 157 um
# Metal3 branch to u_sram_low's A_ADDR[4] read a cumulative ratio of 168 in the router's check
# and 230 in the strict antenna check, whose limit is 200. A diode outside each signal input's
# pin edge sits on the branch itself. Tied inputs keep their tie's diffusion on the net, and
# clock pins keep the tree as built.
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getSigType] eq "CLOCK" || [tie_driven $net]} continue
    edge_diode sram $iterm [$inst getBBox]
    incr sram_diodes
  }
}
puts "global_route: $sram_diodes SRAM input diodes"
