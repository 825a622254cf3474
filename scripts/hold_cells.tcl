# Hold buffers and delay cells of a routed level, what they cost the worst setup paths, and the hold slack each leaves

package require json

proc fail {message} {
  puts stderr "hold_cells: $message"
  exit 1
}

foreach name {LEVEL BUILD PROJECT_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set build [file normalize $::env(BUILD)]
set project [file normalize $::env(PROJECT_DIR)]
if {[catch {source $project/flow/$level/settings.tcl} message]} {
  fail "settings of $level: $message"
}

# inputs
# A stage database names the cells that existed after that stage, so the first one that holds a
# cell is the stage that added it.
set stages [list placement 10_detail_place.odb cts 13_cts.odb global_route 14_global_route.odb \
  detail_route 15_detail_route.odb eco 16_eco.odb final final/$design(top).odb]
foreach {stage file} $stages {
  if {![file exists $build/$file]} {
    fail "no $stage database $build/$file"
  }
}
set corners {slow fast}
foreach corner $corners {
  if {![info exists design(${corner}_libs)]} {
    fail "no $corner corner in flow/$level/settings.tcl"
  }
  foreach lib $design(${corner}_libs) {
    if {![file exists $lib]} {
      fail "no $corner Liberty $lib"
    }
  }
  set spef($corner) $build/final/$design(top)_$corner.spef
  if {![file exists $spef($corner)]} {
    fail "no $corner SPEF $spef($corner)"
  }
}
foreach mode {sdc sdc_shift} {
  if {![file exists $project/$design($mode)]} {
    fail "no constraints $project/$design($mode)"
  }
}

# The delay cells of the clock tree's rebuilt delay chains (clk_delay_*) are clock-tree cells.
proc is_hold_cell {name master} {
  return [expr {[regexp {^hold[0-9]+$} $name] || ([string match sg13g2_dlygate* $master] && ![string match clk_delay_* $name])}]
}

# stage of each cell
set added [dict create]
foreach {stage file} $stages {
  if {$stage eq "final"} continue
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $build/$file
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[is_hold_cell $name [[$inst getMaster] getName]] && ![dict exists $added $name]} {
      dict set added $name $stage
    }
  }
  odb::dbDatabase_destroy $stage_db
}

# final database, extracted parasitics and func constraints
define_corners {*}$corners
foreach corner $corners {
  foreach lib $design(${corner}_libs) {
    read_liberty -corner $corner $lib
  }
}
read_db $build/final/$design(top).odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach corner $corners {
  read_spef -corner $corner $spef($corner)
}
set ::clock_tree_built 1
read_sdc $project/$design(sdc)
set_propagated_clock [all_clocks]

# hold cells by stage
set cells {}
set hold_names [dict create]
set stage_count [dict create]
set stage_area [dict create]
foreach {stage file} $stages {
  dict set stage_count $stage 0
  dict set stage_area $stage 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![is_hold_cell $name [$master getName]]} continue
  set stage final
  if {[dict exists $added $name]} {
    set stage [dict get $added $name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend cells [list $name [$master getName] $stage $area]
  dict set hold_names $name 1
  dict incr stage_count $stage
  dict set stage_area $stage [expr {[dict get $stage_area $stage] + $area}]
}
set total_area [tcl::mathop::+ 0.0 {*}[dict values $stage_area]]

puts "hold_cells: $level, [llength $cells] hold cells, [format %.1f $total_area] um2 (final/$design(top).odb, extracted slow and fast)"
foreach {stage file} $stages {
  if {[dict get $stage_count $stage] == 0 && $stage in {placement final}} continue
  puts [format "  %-13s %5d cells %9.1f um2" $stage [dict get $stage_count $stage] [dict get $stage_area $stage]]
}

# worst setup paths
# The report's JSON gives every point's arrival, so a cell's delay on the path is the step from its
# input to its output.
sta::redirect_string_begin
report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format json
set report [sta::redirect_string_end]
if {[catch {json::json2dict $report} parsed] || ![dict exists $parsed checks]} {
  fail "the setup report did not parse"
}
set paths {}
set seen [dict create]
foreach check [dict get $parsed checks] {
  set endpoint [dict get $check endpoint]
  if {[dict exists $seen $endpoint]} continue
  dict set seen $endpoint 1
  set points [dict get $check source_path]
  set start [dict get [lindex $points 0] arrival]
  if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]]} {
    set start [dict get [lindex [dict get $check source_clock_path] end] arrival]
  }
  set path_delay [expr {[dict get $check data_arrival_time] - $start}]
  set delays {}
  set crossed {}
  set previous ""
  foreach point $points {
    set instance [dict get $point instance]
    if {$previous ne "" && [dict exists $hold_names $instance] && [dict get $previous instance] eq $instance} {
      lappend delays [expr {([dict get $point arrival] - [dict get $previous arrival]) * 1e9}]
      lappend crossed $instance
    }
    set previous $point
  }
  lappend paths [list $endpoint [expr {[dict get $check slack] * 1e9}] [expr {$path_delay * 1e9}] $delays $crossed]
  if {[llength $paths] == 100} break
}
if {![llength $paths]} {
  fail "no setup path at the slow corner"
}

set through 0
set sums {}
set shares {}
set largest_cell 0.0
foreach path $paths {
  lassign $path endpoint slack path_delay delays
  if {![llength $delays]} continue
  incr through
  set sum [tcl::mathop::+ {*}$delays]
  lappend sums [list $sum $endpoint]
  lappend shares [expr {$sum / $path_delay}]
  set largest_cell [tcl::mathfunc::max $largest_cell {*}$delays]
}
puts "setup, [llength $paths] worst endpoints at slow in func: $through pass through hold cells"
if {$through} {
  set total [tcl::mathop::+ {*}[lmap item $sums {lindex $item 0}]]
  set worst [lindex [lsort -real -decreasing -index 0 $sums] 0]
  puts [format "  hold-cell delay per path: sum %.3f ns, mean %.3f ns, largest %.3f ns (%s), largest cell %.3f ns" \
    $total [expr {$total / $through}] {*}$worst $largest_cell]
  puts [format "  share of the path delay: mean %.1f %%, largest %.1f %%" \
    [expr {100.0 * [tcl::mathop::+ {*}$shares] / $through}] [expr {100.0 * [tcl::mathfunc::max {*}$shares]}]]
}

# Worst hold slack at each corner of the paths through a pin, in the constraints now read
proc corner_hold_slack {pin} {
  get_property $pin slack_min
  set worst [dict create]
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set iterator [$vertex path_iterator $edge min]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack > 1e6} continue
        if {![dict exists $worst $corner] || $slack < [dict get $worst $corner]} {
          dict set worst $corner $slack
        }
      }
      $iterator finish
    }
  }
  return $worst
}

# delay and hold slack of each cell
# A cell's delay is its larger early arc delay at each corner. Its slack is the worst of both modes.
set cell_delay [dict create]
foreach cell $cells {
  set name [lindex $cell 0]
  set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction==input"] 0]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set delay 0.0
    foreach vertex [$input vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        foreach arc [$edge timing_arcs] {
          set delay [expr {max($delay, [sta::time_sta_ui [$edge arc_delay $arc $scene min]])}]
        }
      }
      $edges finish
    }
    dict set cell_delay $name $corner $delay
  }
}

set cell_slack [dict create]
foreach mode {func shift} sdc [list $design(sdc) $design(sdc_shift)] {
  if {$mode ne "func"} {
    read_sdc $project/$sdc
    set_propagated_clock [all_clocks]
  }
  foreach cell $cells {
    set name [lindex $cell 0]
    set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0]
    dict for {corner slack} [corner_hold_slack $output] {
      if {![dict exists $cell_slack $name $corner] || $slack < [lindex [dict get $cell_slack $name $corner] 0]} {
        dict set cell_slack $name $corner [list $slack $mode]
      }
    }
  }
}

# table
set table_path $build/reports/hold_cells.txt
file mkdir [file dirname $table_path]
set handle [open $table_path w]
puts $handle "# hold cells of final/$design(top).odb on its extracted slow and fast SPEF, func and shift"
puts $handle "# delay: larger early arc delay; slack: worst hold slack through the cell over both modes (mode in brackets)"
puts $handle [format "%-14s %-22s %-13s %7s %7s %7s %-9s %7s %-9s %s" cell master stage area delay_s slack_s "" delay_f slack_f removable]
set removable 0
set removable_area 0.0
set removable_stage [dict create]
foreach cell [lsort -index 0 -dictionary $cells] {
  lassign $cell name master stage area
  set fits 1
  set columns {}
  foreach corner $corners {
    set delay [dict get $cell_delay $name $corner]
    if {[dict exists $cell_slack $name $corner]} {
      lassign [dict get $cell_slack $name $corner] slack mode
      if {$slack <= $delay} {
        set fits 0
      }
      lappend columns [format %7.3f $delay] [format "%7.3f %-9s" $slack "($mode)"]
    } else {
      lappend columns [format %7.3f $delay] [format "%7s %-9s" none ""]
    }
  }
  if {$fits} {
    incr removable
    set removable_area [expr {$removable_area + $area}]
    dict incr removable_stage $stage
  }
  puts $handle [format "%-14s %-22s %-13s %7.1f %s %s %s %s %s" $name $master $stage $area {*}$columns [expr {$fits ? "yes" : "no"}]]
}
puts $handle ""
puts $handle "# $through of the [llength $paths] worst setup endpoints at slow in func pass through hold cells"
puts $handle [format "%-60s %8s %8s %8s %s" endpoint slack path hold "hold cells and their delays"]
foreach path $paths {
  lassign $path endpoint slack path_delay delays crossed
  set sum [tcl::mathop::+ 0.0 {*}$delays]
  set listed [join [lmap name $crossed delay $delays {format "%s %.3f" $name $delay}] ", "]
  puts $handle [format "%-60s %8.3f %8.3f %8.3f %s" $endpoint $slack $path_delay $sum $listed]
}
close $handle

set by_stage [join [lmap {stage count} $removable_stage {string cat "$stage $count"}] ", "]
puts [format "removable: %d of %d cells (%.1f um2) leave more hold slack than their own delay at both corners in both modes (%s)" \
  $removable [llength $cells] $removable_area $by_stage]
puts "table: $table_path"
