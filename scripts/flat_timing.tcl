# Flat timing of tarn_tda with the routed tda_chain in all four places, one mode and corner per session
# FLAT_STEP selects the work: estimate (openroad, placed top), time (sta), table (tclsh).

set step $::env(FLAT_STEP)
set out $::env(FLAT_OUT)
set instances {u_chain_dl0 u_chain_dl1 u_chain_ul0 u_chain_ul1}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

proc contents {path} {
  set handle [open [need $path]]
  set text [read $handle]
  close $handle
  return $text
}

# findings
set not_measured {}
set not_met {}
proc not_measured {message} { lappend ::not_measured $message }
proc not_met {message} { lappend ::not_met $message }

# Slack lines beyond the first 20 go only to the collected summary.
proc verdict {} {
  foreach message $::not_measured { puts "flat_timing: FAIL $message" }
  foreach message [lrange $::not_met 0 19] { puts "flat_timing: FAIL $message" }
  if {[llength $::not_met] > 20} {
    puts "flat_timing: FAIL and [expr {[llength $::not_met] - 20}] more slack figures, listed in summary.txt"
  }
  if {[llength $::not_measured] + [llength $::not_met] > 0} { exit 1 }
}

# session figures
# A slack passes only when it is positive as written, to the picosecond, because the requirements
# ask for positive port slack in every placed context. So 0.000 fails, as does -0.000.
proc session_figures {session mode corner} {
  set rows {}
  foreach line [split [contents $session/summary.txt] "\n"] {
    if {[string trim $line] eq ""} continue
    set pattern {^(\w+) (\w+) (setup|hold) worst (-?\d+\.\d{3}) total (-?\d+\.\d{3})$}
    if {![regexp $pattern $line -> line_mode line_corner check worst total]
        || $line_mode ne $mode || $line_corner ne $corner} {
      not_measured "$mode $corner: unparsed line in $session/summary.txt: '$line'"
      continue
    }
    lappend rows [list $check $worst $total]
    if {!($worst > 0)} { not_met "$mode $corner: worst $check slack $worst ns, not positive" }
    if {$total < 0} { not_met "$mode $corner: total negative $check slack $total ns" }
  }
  foreach check {setup hold} {
    set count [llength [lsearch -all -index 0 -exact $rows $check]]
    if {$count != 1} { not_measured "$mode $corner: $session/summary.txt has $count $check lines, not 1" }
  }
  return $rows
}

# placed top: netlist and parasitics from placement
# Until the top is routed, its wires are estimated from placement. The same SPEF serves every
# corner, since set_layer_rc gives one resistance and capacitance per layer.
if {$step eq "estimate"} {
  read_liberty [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  read_liberty [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
  read_db [need $::env(FLAT_TOP_DB)]
  source [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
  write_verilog $::env(FLAT_TOP_NETLIST)
  exit 0
}

# collected table
# The table shows setup from the slow sessions and hold from the fast ones, but every figure of
# every session is judged. A dash is a pin that no constrained path crosses in that mode (case
# analysis, tie cells).
if {$step eq "table"} {
  set groups {
    "in_data, in_valid" {in_data* in_valid}
    "rst_n, carrier_en, strap_*" {rst_n carrier_en strap_*}
    "sw_strobe, sw_action" {sw_strobe sw_action*}
    "cfg_wr, cfg_rd, cfg_addr, cfg_wdata" {cfg_wr cfg_rd cfg_addr* cfg_wdata*}
    "scan_en, test_mode, scan_in" {scan_en test_mode scan_in*}
    "cfg_rdata, chain_active" {cfg_rdata* chain_active}
    "out_data, out_valid" {out_data* out_valid}
    "scan_out" {scan_out*}
  }
  proc worse {old new} {
    if {$new eq "-"} { return $old }
    if {$old eq "-" || $new < $old} { return $new }
    return $old
  }

  # session markers and overall slack
  set kinds {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set session $out/${mode}_$corner
      lappend kinds [string trim [contents $session/done]]
      set figures($mode,$corner) [session_figures $session $mode $corner]
    }
  }
  set kind [lindex $kinds 0]
  if {[llength [lsort -unique $kinds]] != 1 || $kind ni {estimate extracted}} {
    not_measured "the sessions' done markers read '[join $kinds {', '}]', not one kind of parasitics"
  }

  # pin tables of the sessions
  foreach mode {func shift} {
    set order($mode) {}
    foreach corner {slow fast} {
      set path $out/${mode}_$corner/ports.tsv
      set lines [split [contents $path] "\n"]
      if {[lindex $lines 0] ne "instance\tport\tdirection\tsetup_ns\thold_ns"} {
        not_measured "$mode $corner: $path lacks its header line"
      }
      set number 1
      foreach line [lrange $lines 1 end] {
        incr number
        if {$line eq ""} continue
        set fields [split $line \t]
        lassign $fields instance port direction setup hold
        set figure {^(-|-?\d+\.\d{3})$}
        if {[llength $fields] != 5 || $instance ni $instances || ![regexp {^\w+(\[\d+\])?$} $port]
            || $direction ni {input output} || ![regexp $figure $setup] || ![regexp $figure $hold]} {
          not_measured "$mode $corner: unparsed line $number of $path: '$line'"
          continue
        }
        if {[info exists slack($mode,$corner,$instance,$port,setup)]} {
          not_measured "$mode $corner: $instance/$port is listed twice in $path"
          continue
        }
        if {$port ni $order($mode)} { lappend order($mode) $port }
        set direction_of($mode,$port) $direction
        set slack($mode,$corner,$instance,$port,setup) $setup
        set slack($mode,$corner,$instance,$port,hold) $hold
      }
    }
    if {[llength $order($mode)] == 0} { not_measured "$mode: the pin tables of both corners are empty" }

    # completeness
    set expected [expr {[llength $instances] * [llength $order($mode)]}]
    foreach corner {slow fast} {
      set missing {}
      set complete($corner) 1
      foreach instance $instances {
        foreach port $order($mode) {
          if {![info exists slack($mode,$corner,$instance,$port,setup)]} { lappend missing $instance/$port }
        }
      }
      if {[llength $missing] > 0} {
        not_measured "$mode $corner: ports.tsv has no row for [llength $missing] of $expected instance pins, the first [lindex $missing 0]"
        set complete($corner) 0
      }
    }

    # worst bit of each group
    foreach {label patterns} $groups {
      set members {}
      foreach port $order($mode) {
        set bus [regsub {\[\d+\]$} $port {}]
        foreach pattern $patterns {
          if {[string match $pattern $bus]} {
            lappend members $port
            break
          }
        }
      }
      if {[llength $members] == 0} {
        not_measured "$mode: no partition pin matches $label"
        continue
      }
      foreach instance $instances {
        foreach corner {slow fast} {
          foreach side {setup hold} {
            set worst -
            foreach port $members {
              if {[info exists slack($mode,$corner,$instance,$port,$side)]} {
                set worst [worse $worst $slack($mode,$corner,$instance,$port,$side)]
              }
            }
            if {$worst eq "-" && $complete($corner)} {
              not_measured "$mode $corner: no timed $side path through $label of $instance"
            }
            set group_worst($mode,$label,$instance,$corner,$side) $worst
          }
        }
      }
    }
  }
  if {[llength $not_measured] > 0} { verdict }

  # pin slack in the four contexts
  foreach mode {func shift} {
    foreach side {setup hold} { set worst_pin($mode,$side) - }
    foreach corner {slow fast} {
      foreach instance $instances {
        foreach port $order($mode) {
          foreach side {setup hold} {
            set value $slack($mode,$corner,$instance,$port,$side)
            if {$value eq "-"} continue
            if {!($value > 0)} { not_met "$mode $corner: $side slack $value ns through $instance/$port, not positive" }
            if {$worst_pin($mode,$side) eq "-" || $value < [lindex $worst_pin($mode,$side) 0]} {
              set worst_pin($mode,$side) [list $value $instance/$port $corner]
            }
          }
        }
      }
    }
  }

  set summary [open $out/summary.txt w]
  puts $summary "Flat timing of tarn_tda, top parasitics $kind"
  if {$kind eq "estimate"} {
    puts $summary "ESTIMATE: the top is placed, not routed; its wires come from placement and clocks are ideal"
  }
  puts $summary ""
  puts $summary [format "%-6s %-5s %-6s %9s %9s" mode corner check "WNS ns" "TNS ns"]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach row $figures($mode,$corner) {
        lassign $row check worst total
        puts $summary [format "%-6s %-5s %-6s %9.3f %9.3f" $mode $corner $check $worst $total]
      }
    }
  }

  set table [open $out/ports.tsv w]
  puts $table "mode\tport\tdirection\t[join [lmap i $instances {string cat $i _setup_slow}] \t]\t[join [lmap i $instances {string cat $i _hold_fast}] \t]"
  foreach mode {func shift} {
    foreach port $order($mode) {
      set row [list $mode $port $direction_of($mode,$port)]
      foreach {corner side} {slow setup fast hold} {
        foreach instance $instances { lappend row $slack($mode,$corner,$instance,$port,$side) }
      }
      puts $table [join $row \t]
    }

    puts $summary ""
    puts $summary "$mode: worst slack of the paths through each port group, setup at slow / hold at fast (ns)"
    puts $summary [format "%-36s %s" "ports" [join [lmap i $instances {format %-15s $i}] " "]]
    foreach {label patterns} $groups {
      set cells [lmap instance $instances {
        format "%-15s" "$group_worst($mode,$label,$instance,slow,setup) / $group_worst($mode,$label,$instance,fast,hold)"
      }]
      puts $summary [format "%-36s %s" $label [join $cells " "]]
    }
    foreach side {setup hold} {
      lassign $worst_pin($mode,$side) value pin corner
      puts $summary "$mode: worst $side slack of any partition pin at either corner $value ns ($pin, $corner)"
    }
  }
  close $table

  puts $summary ""
  if {[llength $not_met] == 0} {
    puts $summary "PASS: every session's worst slack and every partition pin's slack in the four places is positive"
  } else {
    puts $summary "FAIL: [llength $not_met] slack figures"
    foreach message $not_met { puts $summary "  $message" }
  }
  close $summary
  puts [contents $out/summary.txt]
  verdict
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimate $::env(FLAT_ESTIMATE)
set session $out/${mode}_$corner
file mkdir $session

# libraries
set stdcell_view(slow) slow_1p08V_125C
set stdcell_view(typ) typ_1p20V_25C
set stdcell_view(fast) fast_1p32V_m40C
set sram_view(slow) slow_1p08V_125C
set sram_view(typ) typ_1p20V_25C
set sram_view(fast) fast_1p32V_m55C
read_liberty [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_view($corner).lib]

# SRAMs that the two netlists place (the derivative's partition has one 1024x32)
set srams {}
foreach netlist [list $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  set handle [open [need $netlist]]
  lappend srams {*}[regexp -all -inline -line {^\s*RM_IHPSG13_1P_\w+} [read $handle]]
  close $handle
}
foreach sram [lsort -unique [lmap sram $srams {string trim $sram}]] {
  read_liberty [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_view($corner).lib]
}

# netlists of both levels
read_verilog [need $::env(FLAT_PARTITION_NETLIST)]
read_verilog [need $::env(FLAT_TOP_NETLIST)]
link_design tarn_tda
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} { fail "$instance is not in the top netlist" }
}

# parasitics
read_spef [need [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]]
set partition_spef [need [string map [list CORNER $corner] $::env(FLAT_PARTITION_SPEF)]]
foreach instance $instances {
  read_spef -path $instance $partition_spef
}

# annotation
# A driver with no load pin (dummy clock loads, unread partition outputs) needs no parasitics,
# so only loaded drivers count against the limit.
report_parasitic_annotation -report_unannotated > $session/unannotated_all.txt
set listing [contents $session/unannotated_all.txt]
set unannotated {}
foreach name [split $listing "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    # A listed driver that the session cannot find counts against the limit.
    lappend unannotated $name
    continue
  }
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  lappend unannotated $name
}
set handle [open $session/unannotated.txt w]
puts $handle [join $unannotated "\n"]
close $handle
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
puts "flat_timing: $mode $corner: [llength $unannotated] loaded drivers unannotated (limit $unannotated_limit)"
if {[llength $unannotated] > $unannotated_limit} {
  fail "$mode $corner: [llength $unannotated] loaded drivers have no parasitics, over the limit of $unannotated_limit (unannotated.txt)"
}

# constraints
# The routed top has its tree, so the SDC's budgets count from the mean arrival and clocks are
# propagated. The placed top has no tree: a propagated clock would see its port drive every sink
# on one net, so the estimate keeps clocks ideal at both levels.
set ::clock_tree_built [expr {!$estimate}]
read_sdc [need constraints/tarn_tda_$mode.sdc]
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# other analysis on the same design
# FLAT_EXTRA names a Tcl file that runs here in place of the slack and port tables, and ends the session.
if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
  source [need $::env(FLAT_EXTRA)]
  fail "$mode $corner: $::env(FLAT_EXTRA) returned without ending the session"
}

# overall slack
set figures [open $session/summary.txt w]
foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e29} { fail "$mode $corner: no $check path is timed" }
  set slack [sta::time_sta_ui $slack]
  set negative [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $figures [format "%s %s %s worst %.3f total %.3f" $mode $corner $check $slack $negative]
  report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 3 > $session/$check.rpt
}
close $figures

# partition ports in each context
# Every path through the instance's pin counts, from either level, so a port's slack is that of
# the worst path across the boundary in this context.
set ports {}
foreach pin [get_pins u_chain_dl0/*] {
  set port [string range [get_full_name $pin] [string length u_chain_dl0/] end]
  if {$port eq "clk"} continue
  lappend ports $port [get_property $pin direction]
}
if {[llength $ports] == 0} { fail "$mode $corner: u_chain_dl0 has no pins" }
set table [open $session/ports.tsv w]
puts $table "instance\tport\tdirection\tsetup_ns\thold_ns"
set timed 0
foreach instance $instances {
  set timed_here 0
  foreach {port direction} $ports {
    set row [list $instance $port $direction]
    foreach side {max min} {
      set ends [find_timing_paths -through [get_pins $instance/$port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set slack -
      foreach end $ends {
        set value [get_property $end slack]
        if {$slack eq "-" || $value < $slack} { set slack [format %.3f $value] }
      }
      if {$slack ne "-"} { incr timed_here }
      lappend row $slack
    }
    puts $table [join $row \t]
  }
  if {$timed_here == 0} { fail "$mode $corner: no timed path crosses a pin of $instance" }
  incr timed $timed_here
}
close $table
puts "flat_timing: $mode $corner: [expr {[llength $ports] / 2}] partition pins per instance, $timed pin slacks"

# The marker records a complete measurement, and the exit status the verdict.
set handle [open $session/done w]
puts $handle [expr {$estimate ? "estimate" : "extracted"}]
close $handle

# overall slack judged
session_figures $session $mode $corner
verdict
