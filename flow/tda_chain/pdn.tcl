# tda_chain power grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps as the supply pins

source $::env(PROJECT_DIR)/flow/common/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The rails join the TopMetal1 straps directly. Metal5 runs across like the rails, so it carries
# straps only over the SRAMs and is left to signals elsewhere.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(topmetal1_width) -pitch $pdn(topmetal1_pitch) -offset [expr {$pdn(topmetal1_pitch) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supply pins run upright on Metal4, VDD! only in a band along the pin edge,
# so the Metal5 straps over them are closer than the core's.
define_pdn_grid -name sram -macro -cells $pdn(sram_master) -halo $pdn(sram_halo) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $pdn(metal5_width) -pitch $pdn(sram_metal5_pitch) -offset $pdn(sram_metal5_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
