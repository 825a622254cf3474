# Register clock arrivals of the top's own tree, grouped by the clock gate above each register
#
# The tree builder balances a gated branch against the free ones from its own estimate, and
# the top's gated branches came out up to 0.74 ns apart on extracted wiring (run C17). These
# procedures give each group's arrivals, and the cells between the gate and the own tree's
# root, so that the tree stage can even the groups out and each later stage can report them.

# The clock gate above a register clock pin, or "free" for a register on no gate: the walk
# goes up through buffers and delay cells and stops at the first gate or at the own tree's root.
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return free }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return free }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::cts(clock_gate) $master]} { return [$inst getName] }
    set input NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getSigType] ni {POWER GROUND}} {
        set input $candidate
        break
      }
    }
    if {$input eq "NULL"} { return free }
    set net [$input getNet]
  }
  error "gate_arrivals: no root above [[$iterm getInst] getName] within 64 cells"
}

# {group {corner {arrival ...}}} over the top's own registers (the partitions are not sinks of
# the own tree), with a clock gate's own clock pin counted in its parent's group
proc gate_groups {} {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne $::cts(clock)} continue
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} { error "gate_arrivals: [get_full_name $pin] has no database pin" }
      set group [gate_above $iterm]
      dict for {corner time} $corners {
        set times [expr {[dict exists $groups $group $corner] ? [dict get $groups $group $corner] : {}}]
        dict set groups $group $corner [concat $times [sta::time_sta_ui $time]]
      }
    }
  }
  if {![dict size $groups]} { error "gate_arrivals: no register arrivals of $::cts(clock)" }
  # The event tables' clock pins, each an item of its own: their data come from the top's
  # registers, with a hold time of 0.45 ns at the slow corner, and the tree builder delays them
  # with chains of its own (run V18 missed hold at a table by 0.59 ns after the repair).
  set tables 0
  set ::gate_tables [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::cts(table)} continue
    set iterm [$inst findITerm $::cts(table_clock_pin)]
    if {$iterm eq "NULL"} { error "gate_arrivals: [$inst getName] has no pin $::cts(table_clock_pin)" }
    set pin [get_pins [$inst getName]/$::cts(table_clock_pin)]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $::cts(clock)]} { error "gate_arrivals: no arrival of $::cts(clock) at [get_full_name $pin]" }
    dict for {corner time} [dict get $times $::cts(clock)] {
      dict set ::gate_tables [$inst getName] $corner [sta::time_sta_ui $time]
    }
    incr tables
  }
  if {!$tables} { error "gate_arrivals: no $::cts(table) in the design" }
  return $groups
}

proc balance_gates {tolerance rounds {estimate placement}} {
  # Each gate's group is brought to the mean of all own registers: delay cells go in ahead of an
  # early gate's clock pin, and the tree builder's delay cells come out ahead of a late one where
  # they clock that gate alone. The figures are at the slow corner; a delay cell and a buffer
  # track each other from slow to fast within 1%.
  set cell_delay [dict get $::cts(delay_cell_delay) slow]
  set buffer_delay [dict get $::cts(delay_buffer_delay) slow]
  set added 0
  set removed 0
  set lifted 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate eq "global_routing"} {
      global_route -end_incremental -allow_congestion
    }
    estimate_parasitics -$estimate
    if {$estimate eq "global_routing"} {
      global_route -start_incremental
    }
    set groups [gate_groups]
    # the mean of all own registers; the pad lines then bring the partitions to it
    set all {}
    dict for {group corners} $groups { lappend all {*}[dict get $corners slow] }
    set target [mean $all]
    # A group more than 0.6 ns off is left alone and reported: no delay cell mends a broken
    # branch, and its registers would pull the others after it (run C23).
    set changed 0
    set items {}
    dict for {group corners} $groups {
      if {$group eq "free"} continue
      lappend items [[$::block findInst $group] findITerm $::cts(gate_clock_pin)] [mean [dict get $corners slow]]
    }
    dict for {table corners} $::gate_tables {
      lappend items [[$::block findInst $table] findITerm $::cts(table_clock_pin)] [dict get $corners slow]
    }
    foreach {clock_pin arrival} $items {
      set offset [expr {$arrival - $target}]
      if {abs($offset) <= $tolerance} continue
      if {abs($offset) > $::cts(gate_reach)} {
        puts [format "gate balance: %s left %+.3f ns off" [[$clock_pin getInst] getName] $offset]
        continue
      }
      if {$offset < 0} {
        # early: delay cells for the whole steps, a buffer for the rest
        set cells [expr {int(floor(-$offset / $cell_delay))}]
        set buffers [expr {int(round((-$offset - $cells * $cell_delay) / $buffer_delay))}]
        if {$cells + $buffers == 0} continue
        set masters [concat [lrepeat $cells $::cts(delay_cell)] [lrepeat $buffers $::cts(delay_buffer)]]
        lassign [$clock_pin getAvgXY] found x y
        set net [$clock_pin getNet]
        $clock_pin disconnect
        foreach name $masters {
          set master [[ord::get_db] findMaster $name]
          set inst [odb::dbInst_create $::block $master clk_gate_delay_${::gate_delays}]
          set next [odb::dbNet_create $::block clk_gate_delay_net_${::gate_delays}]
          $next setSigType CLOCK
          incr ::gate_delays
          $inst setLocation [expr {$x - [$master getWidth]}] $y
          $inst setPlacementStatus PLACED
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net } elseif {[$iterm isOutputSignal]} { $iterm connect $next }
          }
          set net $next
          incr added
        }
        $clock_pin connect $net
        incr changed
      } else {
        # late: delay cells that drive this gate alone, nearest the gate first
        set excess $offset
        while {$excess > 0.5 * $buffer_delay} {
          set net [$clock_pin getNet]
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
          set inst [$driver getInst]
          set master [[$inst getMaster] getName]
          if {$master eq $::cts(delay_cell)} {
            set step $cell_delay
          } elseif {[string match clk_delay_* [$inst getName]] || [string match clk_gate_delay_* [$inst getName]]} {
            set step $buffer_delay
          } else {
            break
          }
          if {$step > $excess + 0.5 * $buffer_delay} break
          set input [[$inst findITerm A] getNet]
          foreach iterm [$inst getITerms] { $iterm disconnect }
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          $clock_pin connect $input
          set excess [expr {$excess - $step}]
          incr removed
        }
        # With no delay cell of its own left, a gate late by more than a buffer's delay moves up
        # one level of the tree in a round, onto the net ahead of the buffer that drove it, where
        # that net is the tree builder's or this balance's, has room under the fanout limit and
        # its driver lies within reach. A buffer left with no load goes.
        if {$excess == $offset && $excess > $buffer_delay} {
          set net [$clock_pin getNet]
          set driver [$net getFirstOutput]
          if {$driver ne "NULL" && [string match $::cts(far_driver) [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            set upper [[$buffer findITerm A] getNet]
            set alone [expr {[llength [$net getITerms]] == 2}]
            if {$upper ne "NULL" && [liftable $upper $clock_pin] && ($alone || [sink_count $upper] < $::cts(gate_fanout))} {
              $clock_pin disconnect
              $clock_pin connect $upper
              if {$alone} {
                foreach iterm [$buffer getITerms] { $iterm disconnect }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
              }
              set excess 0.0
              incr lifted
            }
          }
        }
        if {$excess < $offset} { incr changed }
      }
    }
    puts [format "gate balance: round %d, target %.3f ns, %d gates changed" $round $target $changed]
    if {!$changed} break
    detailed_placement -max_displacement $::cts(max_displacement)
  }
  puts "gate balance: $added delay cells added, $removed removed, $lifted gates moved up a level"
}

# Whether a clock pin may move onto a net: one driven by a cell of the tree builder's, of its
# rebuilt delay chains or of this balance, within reach of the pin. The trunk, the pad lines and
# the port stay as they are.
proc liftable {net pin} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set name [[$driver getInst] getName]
  set known 0
  foreach pattern $::cts(gate_lift_drivers) {
    if {[string match $pattern $name]} { set known 1 }
  }
  if {!$known} { return 0 }
  lassign [$driver getAvgXY] found x y
  lassign [$pin getAvgXY] found pin_x pin_y
  return [expr {abs($x - $pin_x) + abs($y - $pin_y) <= $::cts(gate_lift_reach) * $::dbu}]
}

# input pins on a net
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Writes one line for each group: registers, mean, earliest and latest arrival at each corner,
# and the spread of the group means. Returns the groups.
proc report_gate_arrivals {path label} {
  set groups [gate_groups]
  set handle [open $path w]
  puts $handle "# $label: own registers by clock gate, arrivals in ns (mean, earliest, latest)"
  set lines {}
  dict for {group corners} $groups {
    set line [format "%-36s" $group]
    foreach corner {slow fast} {
      set times [dict get $corners $corner]
      append line [format "  %s %4d %.3f %.3f %.3f" $corner [llength $times] [mean $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    lappend lines [list [mean [dict get $corners slow]] $line]
  }
  foreach entry [lsort -real -index 0 $lines] {
    puts $handle [lindex $entry 1]
  }
  dict for {table corners} $::gate_tables {
    puts $handle [format "table %-30s  slow %.3f  fast %.3f" $table [dict get $corners slow] [dict get $corners fast]]
  }
  foreach corner {slow fast} {
    set means [lmap {group corners} $groups {mean [dict get $corners $corner]}]
    set line [format "%s %s: %d groups, means %.3f to %.3f ns, spread %.3f ns" $label $corner [llength $means] \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
      [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
    puts $handle "# $line"
    puts "gate arrivals: $line"
  }
  close $handle
  return $groups
}
