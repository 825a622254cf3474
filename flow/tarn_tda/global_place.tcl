# Global placement of the top: the common stage, with the placer also driven by its estimate of
# routing congestion
# The residue unit's divider crowds the spine beside the two table SRAMs, and a placement driven
# by timing alone left global routing with overflow there. The partitions keep the common stage
# unchanged, so the option is added here around its one placement command.

rename global_placement placement_command
proc global_placement {args} {
  placement_command -routability_driven {*}$args
}

source $::env(PROJECT_DIR)/flow/common/global_place.tcl
