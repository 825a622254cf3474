# Settings, slow-corner libraries and the previous stage's database

source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

foreach lib $design(slow_libs) {
  read_liberty $lib
}

if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
  read_sdc $design(sdc)
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Rounds a length in microns down to a multiple of the grid.
proc on_grid {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
