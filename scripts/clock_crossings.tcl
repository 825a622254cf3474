# Paths between ungated and gated clock sinks and the clock gates' enable checks, one context and corner per session
# CROSSING_STEP time runs in openroad, or in sta through flat_timing.tcl (FLAT_EXTRA); table runs in tclsh.

proc fail {message} {
  puts "clock_crossings: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

set classes {ungated_to_gated gated_to_ungated enable_ungated_gate enable_gated_gate}
set class_label(ungated_to_gated) "ungated register -> gated register"
set class_label(gated_to_ungated) "gated register -> ungated register"
set class_label(enable_ungated_gate) "enable of an ungated clock gate"
set class_label(enable_gated_gate) "enable of a gated clock gate"
set sink_counts {ungated_registers gated_registers unclocked_registers ungated_gates gated_gates ungated_macros
  gated_macros delaybuf_ungated delaybuf_gated dlygate_clock other_loads}

# collected summaries
if {$::env(CROSSING_STEP) eq "table"} {
  set out $::env(CROSSING_OUT)
  set contexts $::env(CROSSING_CONTEXTS)
  set corners {slow fast}

  proc number {text where} {
    if {![string is double -strict $text]} { fail "$where: '$text' is not a number" }
    return $text
  }
  proc count {text where} {
    if {![string is integer -strict $text]} { fail "$where: '$text' is not a count" }
    return $text
  }
  proc lines_of {path} {
    set handle [open [need $path]]
    set text [string trim [read $handle]]
    close $handle
    if {$text eq ""} { return {} }
    return [split $text "\n"]
  }
  proc slack_text {value} {
    if {$value eq "-"} { return - }
    return [format %+.3f $value]
  }

  set crossing_rows {}
  set network_rows {}
  foreach context $contexts {
    array unset figure
    array unset worst
    array unset sinks
    set groups {}
    foreach corner $corners {
      set session $out/$context/$corner
      if {![file exists $session/done]} { fail "$context $corner: the session did not finish" }
      foreach line [lines_of $session/sinks.tsv] {
        set where "$session/sinks.tsv: $line"
        if {[llength $line] != 3} { fail "$where: three fields expected" }
        lassign $line group name value
        if {$group ni $groups} { lappend groups $group }
        set value [count $value $where]
        if {[info exists sinks($group,$name)] && $sinks($group,$name) != $value} {
          fail "$context: $group $name is $sinks($group,$name) at one corner and $value at the other"
        }
        set sinks($group,$name) $value
      }
      foreach line [lines_of $session/crossings.tsv] {
        set where "$session/crossings.tsv: $line"
        set fields [split $line \t]
        if {[llength $fields] != 5} { fail "$where: five fields expected" }
        lassign $fields group class check endpoints slack
        if {$class ni $classes || $check ni {setup hold}} { fail "$where: unknown class or check" }
        if {([count $endpoints $where] == 0) != ($slack eq "-")} { fail "$where: endpoints and slack disagree" }
        set figure($group,$class,$corner,$check) [list $endpoints \
          [expr {$slack eq "-" ? "-" : [number $slack $where]}]]
      }
      foreach line [lines_of $session/worst.tsv] {
        set where "$session/worst.tsv: $line"
        set fields [split $line \t]
        if {[llength $fields] != 6} { fail "$where: six fields expected" }
        lassign $fields group class check slack endpoint startpoint
        number $slack $where
        lappend worst($group,$class,$corner,$check) [list $slack $endpoint $startpoint]
      }
    }

    # summary of the context
    set handle [open $out/$context/summary.txt w]
    puts $handle "Clock crossings, $context, func mode, extracted parasitics; slack in ns"
    foreach group $groups {
      puts $handle ""
      puts $handle "$group"
      foreach name $sink_counts {
        if {![info exists sinks($group,$name)]} { fail "$context: $group has no $name count" }
        puts $handle [format "  %-20s %6d" $name $sinks($group,$name)]
      }
      lappend network_rows [list $context $group $sinks($group,ungated_registers) $sinks($group,gated_registers) \
        $sinks($group,ungated_gates) $sinks($group,gated_gates) $sinks($group,delaybuf_ungated) \
        $sinks($group,delaybuf_gated) $sinks($group,dlygate_clock)]
      foreach class $classes {
        set row [list $context $group $class]
        set endpoints {}
        foreach corner $corners {
          foreach check {setup hold} {
            if {![info exists figure($group,$class,$corner,$check)]} {
              fail "$context: no $class $check figure for $group at $corner"
            }
            lassign $figure($group,$class,$corner,$check) count slack
            lappend endpoints $count
            lappend row [slack_text $slack]
          }
        }
        set endpoints [lsort -unique -integer $endpoints]
        puts $handle ""
        puts $handle "  $class_label($class): [join $endpoints /] endpoints"
        lappend crossing_rows [linsert $row 3 [join $endpoints /]]
        foreach corner $corners {
          foreach check {setup hold} {
            lassign $figure($group,$class,$corner,$check) count slack
            puts $handle "    $check $corner: $count endpoints, worst [slack_text $slack]"
            if {![info exists worst($group,$class,$corner,$check)]} continue
            foreach item $worst($group,$class,$corner,$check) {
              lassign $item slack endpoint startpoint
              puts $handle [format "      %8s  %-58s from %s" [slack_text $slack] $endpoint $startpoint]
            }
          }
        }
      }
    }
    close $handle
  }

  # port skew and insertion delay
  set clock_rows {}
  foreach line [lines_of $out/clock.tsv] {
    set fields [split $line \t]
    if {[llength $fields] != 2} { fail "$out/clock.tsv: $line" }
    lassign $fields name value
    lappend clock_rows [list $name [number $value "$out/clock.tsv: $line"]]
  }

  # hold cells by the stage that added them
  set stages {placement cts global_route detail_route eco final}
  set hold_rows {}
  foreach level $::env(CROSSING_LEVELS) {
    set path $out/hold_cells_$level.log
    array unset added
    set total ""
    foreach line [lines_of $path] {
      if {[regexp {^hold_cells: (\S+), (\d+) hold cells, ([0-9.]+) um2} $line -> name cells area]} {
        if {$name ne $level} { fail "$path: $line" }
        set total [list $cells $area]
      } elseif {$total ne "" && [regexp {^  (\S+) +(\d+) cells +([0-9.]+) um2$} $line -> stage cells]} {
        if {$stage ni $stages} { fail "$path: unknown stage in '$line'" }
        set added($stage) $cells
      }
    }
    if {$total eq ""} { fail "$path: no hold-cell count" }
    set row [list $level]
    foreach stage $stages {
      lappend row [expr {[info exists added($stage)] ? $added($stage) : 0}]
    }
    if {[tcl::mathop::+ {*}[lrange $row 1 end]] != [lindex $total 0]} { fail "$path: the stages do not add up" }
    lappend hold_rows [concat $row $total]
  }

  # summary, RST simple tables
  proc simple_table {handle header rows} {
    set widths {}
    foreach column $header { lappend widths [string length $column] }
    foreach row $rows {
      set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    puts $handle $rule
    foreach row [concat [list $header $rule] $rows] {
      if {$row eq $rule} { puts $handle $rule; continue }
      puts $handle [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    }
    puts $handle $rule
  }

  set handle [open $out/summary.txt w]
  puts $handle "Worst slack (ns) of each crossing class in func mode, with the endpoints that have a path of the"
  puts $handle "class (setup/hold where the counts differ)."
  puts $handle ""
  simple_table $handle {context group class endpoints "setup slow" "hold slow" "setup fast" "hold fast"} $crossing_rows
  puts $handle ""
  puts $handle "Clock sinks and delay cells (delaybuf_* ahead of every clock gate and behind one, dlygate* on clock nets)."
  puts $handle ""
  simple_table $handle {context group "ungated regs" "gated regs" "ungated gates" "gated gates" \
    "delaybuf ahead" "delaybuf behind" "dlygate"} $network_rows
  puts $handle ""
  simple_table $handle {figure value} $clock_rows
  puts $handle ""
  puts $handle "Hold cells (hold* and dlygate*) by the stage that added them."
  puts $handle ""
  simple_table $handle [concat level $stages cells um2] $hold_rows
  close $handle
  puts [exec cat $out/summary.txt]
  exit 0
}

# design, when not loaded by flat_timing.tcl
set context $::env(CROSSING_CONTEXT)
set corner $::env(CROSSING_CORNER)
set session $::env(CROSSING_SESSION)
file mkdir $session
if {$context ne "flat"} {
  source $::env(PROJECT_DIR)/flow/$::env(CROSSING_LEVEL)/settings.tcl
  foreach lib $design(${corner}_libs) {
    read_liberty [need $lib]
  }
  read_db [need $::env(CROSSING_DATABASE)]
  set ::clock_tree_built 1
  read_sdc [need $::env(PROJECT_DIR)/$design(sdc)]
  set_propagated_clock [all_clocks]
  read_spef [need $::env(CROSSING_SPEF)]
}

# clock network
# The walk starts at every clock source and follows wires and combinational arcs. A load with a
# clock-to-output arc is a sink, and a clock gate's CLK pin hands its GCLK on as gated.
set clock_gate_pattern sg13g2_*lgcp_*
set instances {u_chain_dl0 u_chain_dl1 u_chain_ul0 u_chain_ul1}
sta::worst_slack_cmd max

proc group_of {name} {
  global context instances
  if {$context eq "flat"} {
    set first [lindex [split $name /] 0]
    if {$first in $instances} { return $first }
    return top
  }
  return $::env(CROSSING_LEVEL)
}

set visited [dict create]
set registers(ungated) {}
set registers(gated) {}
set gate_enables(ungated) {}
set gate_enables(gated) {}
set class_of [dict create]
set counts [dict create]
set delay_cells {}
set sink_list {}
set stack {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend stack [list $source 0]
  }
}
if {![llength $stack]} { fail "$context $corner: no clock source" }

while {[llength $stack]} {
  lassign [lindex $stack end] driver gated
  set stack [lrange $stack 0 end-1]
  set state [expr {$gated ? "gated" : "ungated"}]
  foreach vertex [$driver vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} continue
      set load [$edge to_pin]
      if {[dict exists $visited [get_full_name $load]]} continue
      dict set visited [get_full_name $load] 1
      if {[$load is_top_level_port]} {
        dict incr counts "[group_of ""] other_loads"
        lappend sink_list [list [group_of ""] other $state [get_full_name $load]]
        continue
      }
      set instance [$load instance]
      set name [get_full_name $instance]
      set master [[$instance cell] name]
      set group [group_of $name]

      if {[string match $clock_gate_pattern $master]} {
        if {[$load port_name] ne "CLK"} { fail "$context $corner: the clock reaches $name/[$load port_name]" }
        dict incr counts "$group ${state}_gates"
        lappend sink_list [list $group gate $state $name]
        set enable [$instance find_pin GATE]
        set gated_clock [$instance find_pin GCLK]
        if {$enable eq "NULL" || $gated_clock eq "NULL"} { fail "$context $corner: $name has no GATE or GCLK pin" }
        lappend gate_enables($state) $enable
        lappend stack [list $gated_clock 1]
        continue
      }

      set sink 0
      set outputs {}
      foreach load_vertex [$load vertices] {
        set arcs [$load_vertex out_edge_iterator]
        while {[$arcs has_next]} {
          set arc [$arcs next]
          switch -- [$arc role] {
            "Reg Clk to Q" - "Latch En to Q" { set sink 1 }
            combinational { lappend outputs [$arc to_pin] }
          }
        }
        $arcs finish
      }
      if {$sink} {
        if {[string match sg13g2_* $master]} {
          dict incr counts "$group ${state}_registers"
          lappend registers($state) $instance
          dict set class_of $name $state
          lappend sink_list [list $group register $state $name]
        } else {
          dict incr counts "$group ${state}_macros"
          lappend sink_list [list $group macro $state $name]
        }
      } elseif {[llength $outputs]} {
        set leaf [lindex [split $name /] end]
        if {[string match delaybuf_* $leaf]} {
          dict incr counts "$group delaybuf_$state"
          lappend delay_cells [list $group $state $name $master]
        }
        if {[string match sg13g2_dlygate* $master]} {
          dict incr counts "$group dlygate_clock"
          lappend delay_cells [list $group $state $name $master]
        }
        foreach output [lsort -unique $outputs] {
          lappend stack [list $output $gated]
        }
      } else {
        dict incr counts "$group other_loads"
        lappend sink_list [list $group other $state "$name/[$load port_name]"]
      }
    }
    $edges finish
  }
}

# registers that no clock reaches (spare flops, tied clock pins)
foreach pin [all_registers -clock_pins] {
  if {[dict exists $visited [get_full_name $pin]]} continue
  set name [get_full_name [$pin instance]]
  if {![string match sg13g2_* [[[$pin instance] cell] name]]} continue
  dict incr counts "[group_of $name] unclocked_registers"
  lappend sink_list [list [group_of $name] register unclocked $name]
}

if {![llength $registers(gated)] || ![llength $registers(ungated)]} {
  fail "$context $corner: [llength $registers(ungated)] ungated and [llength $registers(gated)] gated registers found, both classes expected"
}

set groups [lsort -unique [lmap item $sink_list {lindex $item 0}]]
set handle [open $session/sinks.tsv w]
foreach group $groups {
  foreach name $::sink_counts {
    set value 0
    if {[dict exists $counts "$group $name"]} { set value [dict get $counts "$group $name"] }
    puts $handle "$group $name $value"
  }
}
close $handle
set handle [open $session/sinks.txt w]
foreach item [lsort -index 3 -dictionary $sink_list] { puts $handle [join $item \t] }
close $handle
set handle [open $session/delay_cells.txt w]
foreach item [lsort -index 2 -dictionary $delay_cells] { puts $handle [join $item \t] }
close $handle
puts "clock_crossings: $context $corner: [llength $registers(ungated)] ungated and [llength $registers(gated)] gated registers,\
  [llength $gate_enables(ungated)] ungated and [llength $gate_enables(gated)] gated clock gates, [llength $delay_cells] delay cells"

# crossings
# One path per endpoint. Endpoints are sorted into groups by name, so in the flat design a path
# from the top into a partition counts with that partition.
proc start_class {name} {
  global class_of
  set cell [join [lrange [split $name /] 0 end-1] /]
  if {[dict exists $class_of $cell]} { return "[dict get $class_of $cell] $name" }
  return $name
}

set limit 1000000
set figures [open $session/crossings.tsv w]
set listing [open $session/worst.tsv w]
foreach class $classes {
  switch $class {
    ungated_to_gated { set selection [list -from $registers(ungated) -to $registers(gated)] }
    gated_to_ungated { set selection [list -from $registers(gated) -to $registers(ungated)] }
    enable_ungated_gate { set selection [list -to $gate_enables(ungated)] }
    enable_gated_gate { set selection [list -to $gate_enables(gated)] }
  }
  foreach {check side} {setup max hold min} {
    if {[lindex $selection end] eq ""} {
      set ends {}
    } else {
      set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count $limit \
        -endpoint_path_count 1 -sort_by_slack]
    }
    if {[llength $ends] >= $limit} { fail "$context $corner: $class $check reached $limit paths" }
    array unset found
    foreach group $groups { set found($group) {} }
    foreach end $ends {
      set endpoint [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} { fail "$context $corner: $class $check slack '$slack' at $endpoint" }
      lappend found([group_of $endpoint]) [list $slack $endpoint [get_full_name [get_property $end startpoint]]]
    }
    foreach group $groups {
      set sorted [lsort -real -index 0 $found($group)]
      set worst -
      if {[llength $sorted]} { set worst [format %.4f [lindex $sorted 0 0]] }
      puts $figures [join [list $group $class $check [llength $sorted] $worst] \t]
      foreach item [lrange $sorted 0 9] {
        lassign $item slack endpoint startpoint
        puts $listing [join [list $group $class $check [format %.4f $slack] $endpoint [start_class $startpoint]] \t]
      }
    }
    puts "clock_crossings: $context $corner: $class $check [llength $ends] endpoints"
  }
}
close $figures
close $listing

set handle [open $session/done w]
puts $handle $context
close $handle
exit 0
