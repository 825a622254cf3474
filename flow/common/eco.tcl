# ECO on the routed database: slew, load and hold misses that only the extracted wiring shows

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/corners.tcl
set_dont_use $eco(dont_use)
set_routing_layers -signal Metal2-$eco(top_layer) -clock Metal2-$eco(top_layer)
set_thread_count $::env(NUM_CORES)

# extracted parasitics
set eco_dir $::env(BUILD_DIR)/eco
file mkdir $eco_dir
read_extracted $eco_dir $design(top)
slack_line "eco: extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/eco_hold_before.rpt

# Every net's pins with their cells and places, to count the nets that the repair changes
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]
set cells_before [llength [$block getInsts]]

# slew and load misses, with margin
# The resizer judges a net by its Steiner tree, but the misses here are on nets that detailed
# routing took around a crowded channel mouth, several times their Steiner length. So the nets
# are found on the extracted wiring, with the slow corner's capacitance raised by a margin, and
# each gets a stronger driver: the largest buffer in place of a buffer, or a buffer beside any
# other driver. A new route of the same length then stays within the limits.
set handle [open $eco_dir/$design(top).spef]
set spef [read $handle]
close $handle
set scale [expr {[dict get $design(capacitance_scale) slow] * $eco(capacitance_margin)}]
regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" spef
set handle [open $eco_dir/$design(top)_margin.spef w]
puts -nonewline $handle $spef
close $handle
unset spef
read_spef -corner slow $eco_dir/$design(top)_margin.spef
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -corner slow
set checks [sta::redirect_string_end]
set weak [dict create]
set macro_inputs [dict create]
set section ""
set slew_pins 0
foreach line [split $checks "\n"] {
  if {[regexp {^(max|min) (slew|capacitance|fanout)$} $line section]} continue
  if {$section ni {"max slew" "max capacitance"}} continue
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
  if {$section eq "max slew"} {
    incr slew_pins
  }
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  if {$eco(macro_input_buffers) && $section eq "max slew" && [[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
    dict set macro_inputs $pin_name $net
    continue
  }
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    dict set weak [get_full_name $driver] $net
  }
}
if {$slew_pins != [sta::max_slew_violation_count]} {
  error "eco: read $slew_pins slew misses from the report, but the timer counts [sta::max_slew_violation_count]"
}
set resized 0
set buffered 0
dict for {driver net} $weak {
  set iterm [sta::sta_to_db_pin [get_pins $driver]]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match $eco(buffers) $master]} {
    if {$master ne $eco(strong_buffer)} {
      replace_cell [$inst getName] $eco(strong_buffer)
      incr resized
    }
  } else {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net $net -buffer_cell $eco(driver_buffer) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_driver
    incr buffered
  }
}

# An SRAM input's slew limit is a quarter of a cell's. Where its driver sits far away, the wire
# to it changes with every route, and a buffer at the pin drives only a short wire whatever way
# the rest of the net takes.
dict for {pin_name net} $macro_inputs {
  lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found x y
  insert_buffer -net $net -load_pins [get_pins $pin_name] -buffer_cell $eco(driver_buffer) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_macro_input
  incr buffered
}
puts "eco: [dict size $weak] weak drivers, [dict size $macro_inputs] macro inputs, $resized buffers resized, $buffered buffers added"
read_spef -corner slow $eco_dir/$design(top)_slow.spef

# setup, hold, then fanout
# A new full route moves setup by up to 0.4 ns either way, so setup is repaired here with margin.
global_route -start_incremental
repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 -max_utilization $eco(max_utilization)
repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $eco(max_utilization)

# Hold buffers can raise a driver's fanout over the limit, so the resizer's own repair comes last.
# It works on placement parasitics, after the timing repair's incremental routes are closed: on
# those routes it stopped on a net that it could not trace (RSZ-0074, run D2's partition), and every
# signal net is routed again below in any case.
global_route -end_incremental -allow_congestion
estimate_parasitics -placement
repair_design -max_utilization $eco(max_utilization)
detailed_placement -max_displacement $eco(max_displacement)
check_placement -verbose

# wires
# The incremental global route closed with the timing repairs in place. In the top's crowded channel
# mouths it can leave an overflow that the detailed router refuses (DRT-0352), and the router
# reads some untouched wires back as diagonal (DRT-1010). So every signal wire is taken off, and
# the whole design is routed again from a new global route, which must end without overflow.
set touched 0
dict for {name terms} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    incr touched
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $touched nets changed"
foreach {layer adjustment} $eco(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $eco(congestion_iterations) -congestion_report_file $reports/eco_congestion.rpt -verbose

# routing
set markers [route_clean eco $eco(end_iteration) $eco(diode) $eco(antenna_rounds) $eco(antenna_margin)]
global_connect

write_db $::env(OUTPUT)
puts "eco: $markers router markers"
if {$markers > 0} {
  error "eco: $markers markers left, see $reports/eco_drc.rpt"
}
