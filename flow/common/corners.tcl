# Settings, slow and fast libraries as two corners, and the previous stage's database
# A stage that runs after the clock tree sets ::clock_tree_built to 1 first, so that the SDC's
# port budgets count from the tree's mean arrival.

source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $design(${corner}_libs) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_sdc $design(sdc)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Worst setup and hold slack at each corner, as one line for the log
proc slack_line {label} {
  set line $label
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    append line [format "  %s setup %.3f hold %.3f" $corner $setup $hold]
  }
  puts $line
}

# Register clock arrivals at each corner: earliest, mean, latest and spread
# The register list and the mean are sdc.tcl's, which the port budgets use. report_clock_skew
# counts the clock gates' enable checks too, so it reads far more than the registers' spread.
proc clock_figures {path} {
  set handle [open $path w]
  dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $sinks {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%s %s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $clock $corner \
        [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
      puts $handle $line
      puts $line
    }
  }
  close $handle
}
