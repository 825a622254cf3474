# Clock arrival at the block's own registers and at the partitions' clock pins, one corner per session

set level [expr {[info exists ::env(CLOCK_LEVEL)] ? $::env(CLOCK_LEVEL) : "tarn_tda"}]
source $::env(PROJECT_DIR)/flow/$level/settings.tcl
set corner $::env(CLOCK_CORNER)

foreach lib $design(${corner}_libs) {
  read_liberty $lib
}
read_db $::env(CLOCK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/$design(sdc)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# own registers
# The partitions and the event tables are macros, so they are left out of the register list.
set times {}
dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if {$clock ne $cts(clock)} continue
  dict for {pin corners} $sinks {
    dict for {name time} $corners {
      lappend times [sta::time_sta_ui $time]
    }
  }
}
if {![llength $times]} {
  puts "clock_insertion: FAIL no register of $cts(clock) found"
  exit 1
}
set times [lsort -real $times]
puts [format "registers %d %.6f %.6f %.6f" [llength $times] [lindex $times 0] \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]

# partition clock pins
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $cts(partition)} continue
  set pin [get_pins [$inst getName]/$cts(partition_clock_pin)]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $cts(clock)]} {
    puts "clock_insertion: FAIL no arrival at [$inst getName]/$cts(partition_clock_pin)"
    exit 1
  }
  dict for {name time} [dict get $arrivals $cts(clock)] {
    puts [format "partition %s %.6f" [$inst getName] [sta::time_sta_ui $time]]
  }
  incr found
}
if {$found != 4} {
  puts "clock_insertion: FAIL $found partitions found, 4 expected"
  exit 1
}
