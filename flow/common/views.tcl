# Views of the routed partition for the top: abstract LEF, and Liberty for each corner
# Each corner's timing model is written in a session of its own. With several corners loaded,
# every view would get the slow corner's clock-to-output and hide hold at the top.

source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
read_db $::env(INPUT)

set views_dir $::env(BUILD_DIR)/views
file mkdir $views_dir
write_abstract_lef -bloat_occupied_layers $views_dir/$design(top).lef

# constraints for the views
# write_timing_model counts the clock port's driving cell into every arc, so the views are timed
# from a copy of the SDC whose driving cell leaves out the clock inputs.
set handle [open $::env(PROJECT_DIR)/$design(sdc)]
set constraints [read $handle]
close $handle
if {[regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints] != 1} {
  error "views: expected one set_driving_cell on all_inputs in $design(sdc)"
}
set handle [open $views_dir/$design(top)_views.sdc w]
puts -nonewline $handle $constraints
close $handle

foreach corner $views(corners) {
  set ::env(CORNER) $corner
  set ::env(VIEWS_SDC) $views_dir/$design(top)_views.sdc
  set ::env(SPEF) [file dirname $::env(INPUT)]/$design(top)_$corner.spef
  set ::env(VIEWS) $views_dir
  exec openroad -exit -no_init -threads $::env(NUM_CORES) $::env(PROJECT_DIR)/flow/common/routed_model.tcl >@ stdout 2>@ stderr
}
