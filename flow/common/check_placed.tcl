# Placement gate: the run stops on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply pin.
# Sourced at the end of global placement, with the design and its SDC loaded.

set gate_faults 0

proc gate_fault {message} {
  global gate_faults
  puts "GATE-FAIL $message"
  incr gate_faults
}

# constraints that match nothing
# read_sdc reports an object that a pattern does not find as STA-0363 (port, pin, cell or net not
# found), so the SDC is read again into a log and that log is searched.
set sdc_log $::env(BUILD_DIR)/gate_sdc.log
sta::redirect_file_begin $sdc_log
read_sdc $design(sdc)
sta::redirect_file_end
set handle [open $sdc_log]
set sdc_text [read $handle]
close $handle
foreach line [split $sdc_text "\n"] {
  if {[regexp {not found|matches no|STA-0363|STA-0364|STA-0365} $line]} {
    gate_fault "constraint matches nothing: $line"
  }
}

# unconstrained endpoints and unclocked registers
set setup_log $::env(BUILD_DIR)/gate_check_setup.log
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
sta::redirect_file_end
set handle [open $setup_log]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
  foreach line [split $setup_text "\n"] {
    gate_fault "check_setup: $line"
  }
}

# macros: placed and fixed, inside the core, not overlapping each other
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    gate_fault "macro $name is $status, not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    gate_fault "macro $name lies outside the core"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      gate_fault "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies: every power and ground pin of every instance is on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      gate_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
if {$supply_pins == 0} {
  gate_fault "no supply pins found"
}

puts "placement gate: [llength [dict keys [dict create {*}$macro_boxes]]] macros, $supply_pins supply pins, $gate_faults faults"
if {$gate_faults > 0} {
  exit 1
}
