# tarn_tda power grid: TopMetal1 and TopMetal2 straps, joined to the partitions' TopMetal1 pins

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
# TopMetal2 straps run the die's full width and end in pins on the west and east edges, where
# the block is fed at both ends of each strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(topmetal1_width) -pitch $pdn(topmetal1_pitch) -offset [expr {$pdn(topmetal1_pitch) / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(topmetal2_width) -pitch $pdn(topmetal2_pitch) -offset [expr {$pdn(topmetal2_pitch) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are TopMetal1 straps, which the top's TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -cells $pdn(partition_master) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# event tables
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -name tables -macro -cells $pdn(table_master) -halo $pdn(table_halo) -voltage_domains CORE
add_pdn_stripe -grid tables -layer Metal5 -width $pdn(metal5_width) -pitch $pdn(table_metal5_pitch) -offset $pdn(table_metal5_offset)
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
