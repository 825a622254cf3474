# Detailed placement

source $::env(PROJECT_DIR)/flow/common/open.tcl

detailed_placement -max_displacement $detail_place(max_displacement)
optimize_mirroring
check_placement -verbose

# supplies of the cells that this stage added
global_connect

write_db $::env(OUTPUT)
