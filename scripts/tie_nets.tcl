# Tie cells outside the spare clusters of a routed level, and its longest tie nets by routed length
#   DATABASE=final/LEVEL.odb [SPARES=spares.csv] openroad -no_init -exit scripts/tie_nets.tcl
# A spare cluster's own tie (named in the spare list) is counted apart, as the tie target leaves it out.

proc fail {message} {
  puts "tie_nets: FAIL $message"
  exit 1
}
if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  fail "no readable database (DATABASE)"
}
set spare_names {}
if {[info exists ::env(SPARES)]} {
  if {![file readable $::env(SPARES)]} {
    fail "no readable spare list $::env(SPARES)"
  }
  set handle [open $::env(SPARES)]
  foreach line [split [read $handle] "\n"] {
    set name [lindex [split $line ","] 0]
    if {$name ne ""} {
      dict set spare_names $name 1
    }
  }
  close $handle
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

set ties 0
set spare_ties 0
set rows {}
set tie_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
  if {[dict exists $spare_names [$inst getName]]} {
    incr spare_ties
    continue
  }
  incr ties
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getWire] eq "NULL"} {
      fail "tie net [$net getName] has no routing"
    }
    dict set tie_nets [$net getName] [list $master [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]]
  }
}
if {$ties == 0} {
  fail "no tie cells in $::env(DATABASE)"
}

# routed lengths, from the router's own report
set table [file tempfile table_path tie_nets.csv]
close $table
report_wire_length -net [dict keys $tie_nets] -detailed_route -file $table_path > /dev/null
set handle [open $table_path]
set lines [split [string trim [read $handle]] "\n"]
close $handle
file delete $table_path
foreach line [lrange $lines 1 end] {
  lassign $line tool name length pins
  if {$tool ne "drt:" || ![dict exists $tie_nets $name] || ![string is double -strict $length]} {
    fail "unparsed line of the wire-length report: $line"
  }
  lassign [dict get $tie_nets $name] master loads
  lappend rows [list $length $name $master $loads]
}
if {[llength $rows] != [dict size $tie_nets]} {
  fail "[llength $rows] routed lengths for [dict size $tie_nets] tie nets"
}
puts [format "tie_nets: %s: %d ties outside the spare clusters, %d in them" [file tail $::env(DATABASE)] $ties $spare_ties]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
  lassign $row length name master loads
  puts [format "tie_nets:   %-22s %-13s %2d loads  %7.1f um routed" $name $master $loads $length]
}
