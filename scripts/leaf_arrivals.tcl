# Clock arrival at every register behind one leaf net of the top's tree, one corner per session
# Run with LEAF_DATABASE, LEAF_SPEF, LEAF_CORNER (slow or fast) and LEAF_NET. Registers behind a
# buffer or clock gate of the leaf are listed too, since a new sink slows the whole leaf.

source $::env(PROJECT_DIR)/flow/tarn_tda/settings.tcl
set corner $::env(LEAF_CORNER)
foreach lib $design(${corner}_libs) {
  read_liberty $lib
}
read_db $::env(LEAF_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/$design(sdc)
set_propagated_clock [all_clocks]
read_spef $::env(LEAF_SPEF)
sta::worst_slack_cmd max

set block [ord::get_db_block]
set leaf [$block findNet $::env(LEAF_NET)]
if {$leaf eq "NULL"} {
  puts "leaf_arrivals: FAIL no net $::env(LEAF_NET)"
  exit 1
}

proc arrival {pin_name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $times $::cts(clock)]} {
    return ""
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $times $::cts(clock)]] 0]]
}

# sinks of the leaf, and one level of buffers and clock gates behind it
set sinks 0
set pending [list $leaf]
set depth 0
while {[llength $pending] && $depth < 2} {
  set next {}
  foreach net $pending {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {$net eq $leaf} {
        incr sinks
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^sg13g2_s?df} $master]} {
        set time [arrival $name]
        puts [format "register %-50s %s" $name [expr {$time eq "" ? "no arrival" : [format "%.4f" $time]}]]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend next [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[string match sg13g2_slgcp* $master]} {
        lappend next [[$inst findITerm GCLK] getNet]
      }
    }
  }
  set pending $next
  incr depth
}
puts "leaf $::env(LEAF_NET) at $corner: $sinks sinks"
