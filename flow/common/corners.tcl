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

# Extracted parasitics of the routed database, one SPEF for each corner, read at slow and fast
# The kit's rules are nominal. Capacitance is scaled by 1.12 for the slow corner and 0.88 for the
# fast one, as the sign-off timing does.
proc read_extracted {folder name} {
  global design platform
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/$design(rcx_rules)
  write_spef $folder/$name.spef
  set handle [open $folder/$name.spef]
  set spef [read $handle]
  close $handle
  foreach {corner scale} $design(capacitance_scale) {
    if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled]} {
      error "read_extracted: no C_UNIT line in $name.spef"
    }
    set handle [open $folder/${name}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    if {$corner in {slow fast}} {
      read_spef -corner $corner $folder/${name}_$corner.spef
    }
  }
}

# Detailed routing, then diodes and rerouting while the antenna check fails, up to a number of
# rounds. Returns the router's marker count.
proc route_clean {prefix end_iteration diode rounds margin} {
  global reports
  set route_args [list -droute_end_iter $end_iteration -output_drc $reports/${prefix}_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set round 0
  while {[check_antennas -report_file $reports/${prefix}_antennas.rpt] && $round < $rounds} {
    repair_antennas $diode -iterations 1 -ratio_margin $margin
    detailed_route {*}$route_args
    incr round
  }
  puts "$prefix: $round antenna rounds"
  set markers 0
  if {[file exists $reports/${prefix}_drc.rpt]} {
    set handle [open $reports/${prefix}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  return $markers
}
