# Delay chains of the tree builder rebuilt from delay cells
# The builder balances latency with chains of its root buffer (sg13g2_buf_8), about 0.1 ns a
# stage at the slow corner, and every stage on an ungated branch toggles in every cycle. Each chain
# keeps its last buffer, which drives the branch, and the stages before it become delay cells
# with a few buffers for the remainder. A delay cell gives as much as six buffer stages, and its
# delay tracks the buffers' from slow to fast within 1%.

proc clock_pin_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get [dict get $times [lindex [dict keys $times] 0]] $corner]]
}

# The chains as lists of instances, from the builder's naming of its delay buffers
proc delay_chains {pattern} {
  set members {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} { dict set members $inst 1 }
  }
  set chains {}
  dict for {inst unused} $members {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $members [$driver getInst]] && [llength [$net getITerms]] == 2} continue
    set chain [list $inst]
    while 1 {
      set output [[lindex $chain end] findITerm X]
      set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
      if {[llength $loads] != 1 || ![dict exists $members [[lindex $loads 0] getInst]]} break
      lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains $chain
  }
  return $chains
}

# Stages of the delay cell and of the buffer that come nearest both corners' delay
proc delay_stages {delay} {
  set best {0 0}
  set best_error inf
  for {set cells 0} {$cells * [dict get $::cts(delay_cell_delay) slow] <= [dict get $delay slow] + 0.2} {incr cells} {
    for {set buffers 0} {$buffers <= 8} {incr buffers} {
      set error 0.0
      foreach corner {slow fast} {
        set made [expr {$cells * [dict get $::cts(delay_cell_delay) $corner] + $buffers * [dict get $::cts(delay_buffer_delay) $corner]}]
        set error [expr {max($error, abs($made - [dict get $delay $corner]))}]
      }
      if {$error < $best_error - 1e-6} {
        set best [list $cells $buffers]
        set best_error $error
      }
    }
  }
  return $best
}

# Replaces the cells between a chain's input net and its output net
proc build_delay_chain {number input output cells stages} {
  foreach inst $cells {
    set net [[$inst findITerm X] getNet]
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    if {$net ne $output} { odb::dbNet_destroy $net }
  }
  lassign [[lindex [$output getITerms] 0] getAvgXY] found x y
  set net $input
  set made {}
  set masters [concat [lrepeat [lindex $stages 0] $::cts(delay_cell)] [lrepeat [lindex $stages 1] $::cts(delay_buffer)]]
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $::block $master clk_delay_${number}_[llength $made]]
    $inst setLocation [expr {$x - [$master getWidth]}] $y
    $inst setPlacementStatus PLACED
    if {[llength $made] == [llength $masters] - 1} {
      set next $output
    } else {
      set next [odb::dbNet_create $::block clk_delay_net_${number}_[llength $made]]
      $next setSigType CLOCK
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net } elseif {[$iterm isOutputSignal]} { $iterm connect $next }
    }
    set net $next
    lappend made $inst
  }
  return $made
}

proc rebuild_delay_chains {pattern} {
  set chains [delay_chains $pattern]
  sta::worst_slack_cmd max
  set plans {}
  set before 0
  foreach chain $chains {
    incr before [llength $chain]
    if {[llength $chain] < 2} continue
    set head [lindex $chain 0]
    set output [[[lindex $chain end-1] findITerm X] getNet]
    set end_pin [[lindex $chain end] getName]/X
    set delay {}
    set end {}
    foreach corner {slow fast} {
      dict set end $corner [clock_pin_arrival $end_pin $corner]
      dict set delay $corner [expr {[dict get $end $corner] - [clock_pin_arrival [$head getName]/A $corner]}]
    }
    lappend plans [list [[$head findITerm A] getNet] [lrange $chain 0 end-1] $output $end_pin $delay $end]
  }

  # first from the stage delays, then with each chain's measured error taken off, a buffer at a time
  set built {}
  foreach plan $plans {
    lassign $plan input old output end_pin delay end
    set stages [delay_stages $delay]
    if {[tcl::mathop::+ {*}$stages] == 0} { lset stages 1 1 }
    lappend built [build_delay_chain [llength $built] $input $output $old $stages]
  }
  set step [dict get $::cts(delay_buffer_delay) slow]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set worst {slow 0.0 fast 0.0}
    set changed 0
    foreach plan $plans number [lsearch -all [lrepeat [llength $plans] x] x] {
      lassign $plan input old output end_pin delay end
      set error {}
      foreach corner {slow fast} {
        dict set error $corner [expr {[clock_pin_arrival $end_pin $corner] - [dict get $end $corner]}]
        if {abs([dict get $error $corner]) > abs([dict get $worst $corner])} { dict set worst $corner [dict get $error $corner] }
      }
      if {$round == 3} continue
      set cells [lindex $built $number]
      set names [lmap inst $cells {[$inst getMaster] getName}]
      set stages [list [llength [lsearch -all -exact $names $::cts(delay_cell)]] [llength [lsearch -all -exact $names $::cts(delay_buffer)]]]
      if {abs([dict get $error slow]) < 0.6 * $step} continue
      set aim {}
      foreach corner {slow fast} {
        dict set aim $corner [expr {[lindex $stages 0] * [dict get $::cts(delay_cell_delay) $corner] + [lindex $stages 1] * [dict get $::cts(delay_buffer_delay) $corner] - [dict get $error $corner]}]
      }
      set stages [delay_stages $aim]
      if {[tcl::mathop::+ {*}$stages] == 0} { lset stages 1 1 }
      lset built $number [build_delay_chain $number $input $output $cells $stages]
      incr changed
    }
    set cells [llength [concat {*}$built]]
    puts [format "delay chains: round %d, %d chains of %d buffers as %d cells, worst change at a chain end %+.3f ns slow, %+.3f ns fast, %d chains changed" \
      $round [llength $plans] $before $cells [dict get $worst slow] [dict get $worst fast] $changed]
    if {!$changed} break
  }
}
