# Scan replacement: every flop becomes its mux-D twin
# This runs before the power grid, because scan_replace crashes on IHP once the grid is built.
# The scan pins stay open until the chains are stitched after global placement.

source $::env(PROJECT_DIR)/flow/common/open.tcl

scan_replace

set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "scan: $scan_flops scan flops, $plain plain flops left"
if {$plain} {
  error "scan: $plain flops have no scan twin"
}

write_db $::env(OUTPUT)
