# Metal-only ECO on a released database: a patch reconnects spare cells, and only the nets that it
# touches are routed again. No cell is added, removed, moved or resized, so every base layer stays.

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/corners.tcl
set_routing_layers -signal Metal2-$eco(top_layer) -clock Metal2-$eco(top_layer)
set_thread_count $::env(NUM_CORES)
foreach {layer adjustment} $eco(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# cells and places before the patch
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set before [cell_places]

# patch commands
# A patch names nets and pins only. Tie nets and spares are dont_touch, so each change lifts the
# flag for its own edit and sets it again.
set touched [dict create]
set used_spares {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "metal_eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco: no net $name"
  }
  return $net
}

proc edit_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      lappend held $other [$other isDoNotTouch]
      $other setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
  touch $old
  touch $net
}

# Connects a pin of a spare cell to a net, taking it off its tie.
proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || ![string match spare_* $inst_name]} {
    error "metal_eco: $inst_name is not a spare cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $inst_name has no pin $pin"
  }
  edit_pin $iterm [find_net $net_name]
  if {$inst_name ni $::used_spares} {
    lappend ::used_spares $inst_name
  }
}

# Moves one input pin of a placed cell to another net, as when one load of a net gets a new driver.
proc eco_move_pin {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "metal_eco: $inst_name has no input pin $pin"
  }
  edit_pin $iterm [find_net $net_name]
}

# What a used spare now does, for the used-spare list
set spare_uses [dict create]

proc eco_use {inst_name use} {
  if {$inst_name ni $::used_spares} {
    error "metal_eco: $inst_name is described but not connected by the patch"
  }
  dict set ::spare_uses $inst_name $use
}

# Moves every load of a net to another net, the driver staying where it is.
proc eco_move_loads {from_name to_name} {
  set from [find_net $from_name]
  set to [find_net $to_name]
  set loads [lmap iterm [$from getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads] && ![llength [$from getBTerms]]} {
    error "metal_eco: net $from_name has no load"
  }
  foreach iterm $loads {
    edit_pin $iterm $to
  }
  foreach bterm [$from getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $to
    }
  }
  return [llength $loads]
}

# patch
global_route -start_incremental
puts "metal_eco: patch $::env(PATCH)"
source $::env(PATCH)

# The patch may change connections only.
set after [cell_places]
if {$after ne $before} {
  set changed [lmap name [dict keys $after] {expr {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] ? [continue] : $name}}]
  error "metal_eco: the patch changed cells: [lrange $changed 0 9]"
}
if {[dict size $before] != [dict size $after]} {
  error "metal_eco: the patch removed cells"
}
puts "metal_eco: [llength $used_spares] spares used: $used_spares"
puts "metal_eco: [dict size $touched] nets touched: [dict keys $touched]"
set handle [open $::env(BUILD_DIR)/used_spares.txt w]
puts $handle [join $used_spares \n]
close $handle

# used-spare list of the level, with each spare's place and use
set handle [open $::env(BUILD_DIR)/$design(top)_used_spares.csv w]
puts $handle "# Spare cells used by [file tail $::env(PATCH)], written by flow/common/metal_eco.tcl"
puts $handle "instance,cell,x,y,cluster,use"
foreach name $used_spares {
  set inst [$block findInst $name]
  regexp {^spare_(\d+)_} $name -> cluster
  set box [$inst getBBox]
  set use [expr {[dict exists $spare_uses $name] ? [dict get $spare_uses $name] : ""}]
  puts $handle [format "%s,%s,%.2f,%.2f,%s,\"%s\"" $name [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] $cluster $use]
}
close $handle

# wires of the touched nets only
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/metal_eco_congestion.rpt

# routing
# Diodes would be new cells, so an antenna miss fails the stage instead of being repaired.
set route_args [list -droute_end_iter $eco(end_iteration) -output_drc $reports/metal_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set markers 0
if {[file exists $reports/metal_eco_drc.rpt]} {
  set handle [open $reports/metal_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $reports/metal_eco_antennas.rpt]

# Extraction drops the router's patches, so the database is written first.
write_db $::env(OUTPUT)

# timing on the patched nets, extracted
set eco_dir $::env(BUILD_DIR)/metal_eco
file mkdir $eco_dir
read_extracted $eco_dir $design(top)
slack_line "metal_eco: extracted"
foreach name [dict keys $touched] {
  set net [get_nets -quiet $name]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
  report_net -digits 3 $name
}
foreach spare $used_spares {
  foreach pin [get_pins -quiet $spare/*] {
    if {[get_property $pin direction] eq "output"} {
      report_checks -path_delay max -through $pin -format full_clock_expanded -digits 3
      report_checks -path_delay min -through $pin -format full_clock_expanded -digits 3
    }
  }
}
puts "metal_eco: $markers router markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  error "metal_eco: $markers markers and $antennas antenna violations left"
}
