# Writes the register trial of the metal-only ECO: a free spare flop becomes a copy of REGISTER and
# takes over the D pin of LOAD, one of its loads
# Run with LEVEL, INPUT (final database), REGISTER and LOAD (register names as in the RTL),
# PATCH (file to write), BUILD_DIR and PROJECT_DIR; the top also needs PARTITION_VIEWS.

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/corners.tcl
set final_dir [file dirname $::env(INPUT)]
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$design(top)_$corner.spef
}
set leaf_sinks 7
set reach 120.0

# A register's cell carries its RTL name, escaped, with a suffix from synthesis.
proc find_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ($plain eq $name || [string first "$name\$" $plain] == 0)} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco_register_patch: $name matches [llength $found] registers"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The first cell up the tree that is no buffer or inverter: a clock gate, or the root's driver
proc gate_of {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return port
}

proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# the register, its load and its clock
set register [find_register $::env(REGISTER)]
set load [find_register $::env(LOAD)]
set q_net [[$register findITerm Q] getNet]
set d_net [[$register findITerm D] getNet]
# The load's D may sit behind repair buffers and hold delay cells (release 2.0: a hold cell and a
# buf_8). The copy drives the load's D directly, so only non-inverting cells may lie between.
set net [[$load findITerm D] getNet]
set between {}
while {$net ne $q_net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+)$} [[[$driver getInst] getMaster] getName]]} {
    error "eco_register_patch: D of $::env(LOAD) is not reached from Q of $::env(REGISTER) through buffers and delay cells"
  }
  lappend between [[$driver getInst] getName]
  set net [[[$driver getInst] findITerm A] getNet]
}
puts "eco_register_patch: between Q of $::env(REGISTER) and D of $::env(LOAD): [expr {[llength $between] ? [join $between {, }] : {nothing}}]"
set reset_driver [driver_of [[$register findITerm RESET_B] getNet]]
if {$reset_driver eq "NULL" || [[[$reset_driver getInst] getMaster] getName] ne "sg13g2_tiehi"} {
  error "eco_register_patch: RESET_B of $::env(REGISTER) is not tied high"
}
set gate [gate_of [[$register findITerm CLK] getNet]]
puts "eco_register_patch: [$register getName] -> [$load getName], behind $gate, D net [$d_net getName] with [llength [$d_net getITerms]] pins"

# leaves behind the same gate with a free slot
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  set sinks 0
  set other 0
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} $master]} {
      incr registers
      incr sinks
    } elseif {[string match sg13g2_antenna* $master]} {
      incr sinks
    } else {
      incr other
    }
    lappend points [place_of $iterm]
  }
  if {$registers && !$other && $sinks <= $leaf_sinks && [gate_of $net] eq $gate} {
    lappend leaves [list [$net getName] $sinks $points]
  }
}
puts "eco_register_patch: [llength $leaves] leaves behind $gate with at most $leaf_sinks sinks"

# free spare flops with their cluster's tie-high
set candidates {}
set d_place [place_of [driver_of $d_net]]
set load_place [place_of [$load findITerm D]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_} $name -> cluster] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [$clock getSigType] eq "CLOCK"} continue
  set tie_high [$block findInst spare_${cluster}_tiehi_1]
  if {$tie_high eq "NULL"} continue
  set clock_place [place_of [$inst findITerm CLK]]
  set nearest inf
  foreach leaf $leaves {
    foreach point [lindex $leaf 2] {
      if {[distance $point $clock_place] < $nearest} {
        set nearest [distance $point $clock_place]
        set chosen_leaf $leaf
      }
    }
  }
  if {$nearest > $reach} continue
  set wire [expr {[distance $d_place [place_of [$inst findITerm D]]] + [distance $load_place [place_of [$inst findITerm Q]]] + $nearest}]
  lappend candidates [list $wire $name [lindex $chosen_leaf 0] [lindex $chosen_leaf 1] $nearest [$tie_high getName]]
}
if {![llength $candidates]} {
  error "eco_register_patch: no free spare flop within $reach um of a leaf behind $gate"
}
lassign [lindex [lsort -real -index 0 $candidates] 0] wire spare leaf sinks leaf_distance tie_high
set hold [get_property [get_pins [$load getName]/D] slack_min]
set setup [get_property [get_pins [$load getName]/D] slack_max]
puts [format "eco_register_patch: %s, leaf %s (%d sinks, %.1f um), %s, about %.0f um of new wire" \
  $spare $leaf $sinks $leaf_distance $tie_high $wire]
puts [format "eco_register_patch: before the patch setup %.3f ns and hold %.3f ns at %s/D" $setup $hold [$load getName]]

# The tie-high's output is open on a fresh database; a later patch may find it on a net already.
set tie_net [[[$block findInst $tie_high] findITerm L_HI] getNet]
set handle [open $::env(PATCH) w]
puts $handle "# Register trial of the metal-only ECO on $design(top): $spare becomes a copy of $::env(REGISTER)"
puts $handle "# and drives D of $::env(LOAD). Written by scripts/eco_register_patch.tcl from [file tail $::env(INPUT)]."
puts $handle [format "# Before the patch: setup %.3f ns and hold %.3f ns at that pin." $setup $hold]
puts $handle ""
puts $handle "eco_net eco_register_copy"
if {$tie_net eq "NULL"} {
  puts $handle "eco_net eco_register_reset_hold"
  puts $handle "eco_connect $tie_high L_HI eco_register_reset_hold"
  puts $handle "eco_use $tie_high \"holds RESET_B of $spare high\""
  set tie_name eco_register_reset_hold
} else {
  set tie_name [$tie_net getName]
}
puts $handle ""
puts $handle "# a leaf behind the register's own clock gate, $sinks sinks before"
puts $handle [list eco_connect $spare CLK $leaf]
puts $handle [list eco_connect $spare RESET_B $tie_name]
puts $handle [list eco_connect $spare D [$d_net getName]]
puts $handle [list eco_connect $spare Q eco_register_copy]
puts $handle [list eco_use $spare "register copy of $::env(REGISTER), off the scan chains"]
puts $handle [list eco_move_pin [$load getName] D eco_register_copy]
close $handle
puts "eco_register_patch: wrote $::env(PATCH)"
