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
# Setup comes from the slow sessions and hold from the fast ones. A dash is a pin that no
# constrained path crosses in that mode (case analysis, tie cells).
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
  set kind [string trim [exec cat $out/func_slow/done]]
  set summary [open $out/summary.txt w]
  puts $summary "Flat timing of tarn_tda, top parasitics $kind"
  if {$kind eq "estimate"} {
    puts $summary "ESTIMATE: the top is placed, not routed; its wires come from placement and clocks are ideal"
  }
  puts $summary ""
  puts $summary [format "%-6s %-5s %-6s %9s %9s" mode corner check "WNS ns" "TNS ns"]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set handle [open $out/${mode}_$corner/summary.txt]
      foreach line [split [string trim [read $handle]] "\n"] {
        lassign $line -> -> check -> worst -> total
        puts $summary [format "%-6s %-5s %-6s %9.3f %9.3f" $mode $corner $check $worst $total]
      }
      close $handle
    }
  }

  set table [open $out/ports.tsv w]
  puts $table "mode\tport\tdirection\t[join [lmap i $instances {string cat $i _setup_slow}] \t]\t[join [lmap i $instances {string cat $i _hold_fast}] \t]"
  foreach mode {func shift} {
    array unset slack
    array unset direction_of
    set order {}
    foreach {corner column} {slow setup fast hold} {
      set handle [open $out/${mode}_$corner/ports.tsv]
      gets $handle
      while {[gets $handle line] >= 0} {
        lassign [split $line \t] instance port direction setup hold
        if {![info exists direction_of($port)]} { lappend order $port }
        set direction_of($port) $direction
        if {$column eq "setup"} {
          set slack($port,$instance,$column) $setup
        } else {
          set slack($port,$instance,$column) $hold
        }
      }
      close $handle
    }
    if {[llength $order] == 0} { fail "$mode: the port table is empty" }
    foreach port $order {
      set row [list $mode $port $direction_of($port)]
      foreach column {setup hold} {
        foreach instance $instances { lappend row $slack($port,$instance,$column) }
      }
      puts $table [join $row \t]
    }

    # worst bit of each group
    puts $summary ""
    puts $summary "$mode: worst slack of the paths through each port group, setup at slow / hold at fast (ns)"
    puts $summary [format "%-36s %s" "ports" [join [lmap i $instances {format %-15s $i}] " "]]
    foreach {label patterns} $groups {
      set cells {}
      set found 0
      foreach instance $instances {
        set setup -
        set hold -
        foreach port $order {
          set bus [regsub {\[\d+\]$} $port {}]
          set match 0
          foreach pattern $patterns { if {[string match $pattern $bus]} { set match 1 } }
          if {!$match} continue
          incr found
          set setup [worse $setup $slack($port,$instance,setup)]
          set hold [worse $hold $slack($port,$instance,hold)]
        }
        lappend cells [format "%-15s" "$setup / $hold"]
      }
      if {$found == 0} { fail "$mode: no partition pin matches $label" }
      puts $summary [format "%-36s %s" $label [join $cells " "]]
    }
  }
  close $table
  close $summary
  puts [exec cat $out/summary.txt]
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
set handle [open $session/unannotated_all.txt]
set listing [read $handle]
close $handle
set unannotated {}
foreach name [split $listing "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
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

set handle [open $session/done w]
puts $handle [expr {$estimate ? "estimate" : "extracted"}]
close $handle
