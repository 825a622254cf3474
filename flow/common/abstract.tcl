# Abstract views of the placed partition for the top: LEF, and Liberty for each corner
# Each corner's timing model is written in a session of its own. With several corners loaded,
# every view would get the slow corner's clock-to-output and hide hold at the top.

source $::env(PROJECT_DIR)/flow/common/open.tcl

set views_dir $::env(BUILD_DIR)/views
file mkdir $views_dir
write_abstract_lef -bloat_occupied_layers $views_dir/$design(top).lef

foreach corner {slow typ fast} {
  set ::env(CORNER) $corner
  set ::env(VIEWS) $views_dir
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(PROJECT_DIR)/flow/common/timing_model.tcl >@ stdout 2>@ stderr
}
