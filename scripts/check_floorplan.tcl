# Floorplan and scan targets on a placed database and the flow settings
# Run by check_floorplan.sh LEVEL DATABASE. Every failed item is printed, and the exit code is 1.

set level $::env(LEVEL)
set project $::env(PROJECT_DIR)
source $project/flow/$level/settings.tcl
read_db $::env(DATABASE)

# A derivative level builds release 2.0's module and is held to that module's targets.
set module $design(top)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc item {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

# targets
# Utilization is measured after placement repair, before the clock tree. The core is fixed from an
# estimate of repair growth, so we allow 2 points either way, about 4% of the cell area.
set utilization_target 0.53
set utilization_tolerance 0.02
set ratio_target 1.5
set ratio_tolerance 0.1
set channel_limit 60.0
set top_layer(tda_chain) Metal5
set top_layer(tarn_tda) TopMetal1

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
# Spare cells are ECO reserve and are left out of the target, but shown beside it.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$module eq "tda_chain"} {
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set with_spares [expr {($cell_area + $macro_area + $spare_area) / $core_area}]
  item [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f%% without spares, %.1f%% with them (target %.0f%% +- %.0f)" [expr {100 * $utilization}] \
    [expr {100 * $with_spares}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
  item [expr {$floorplan(utilization) == $utilization_target}] "flow setting floorplan(utilization) = $floorplan(utilization)"
}

# outline
set width [microns [$die dx]]
set height [microns [$die dy]]
set ratio [expr {$width / $height}]
# The block's outline is held to 1.5:1. The partition is wider, so that two of them side by side over
# the spine give the block its ratio. Its own shape follows its flow setting.
if {$module eq "tarn_tda"} {
  item [expr {abs($ratio - $ratio_target) <= $ratio_tolerance}] [format "outline %.2f x %.2f um, %.2f:1 (target %.1f:1 +- %.1f)" $width $height $ratio $ratio_target $ratio_tolerance]
} else {
  set core_ratio [expr {[$core dx] / double([$core dy])}]
  item [expr {abs($core_ratio - $floorplan(aspect)) <= 0.05 && $floorplan(aspect) >= $ratio_target && $floorplan(aspect) <= 1.9}] \
    [format "core %.2f:1, outline %.2f x %.2f um (flow setting %.2f:1, between %.1f and 1.9 for the block's %.1f:1)" $core_ratio $width $height $floorplan(aspect) $ratio_target $ratio_target]
}
item [expr {[on_grid $width 0.96] && [on_grid $height 3.78]}] "outline on the grid (width a multiple of 2 x 0.48 um, height of 3.78 um)"

# routing layers
foreach stage {global_place repair timing} {
  item [expr {[set ${stage}(top_layer)] eq $top_layer($module)}] "flow setting ${stage}(top_layer) = [set ${stage}(top_layer)] (limit $top_layer($module))"
}
set limits [open $project/signoff/$level.limits.toml]
set locked [regexp -line {^top_layer\s*=\s*"(\w+)"} [read $limits] -> locked_layer]
close $limits
item [expr {$locked && $locked_layer eq $top_layer($module)}] "locked routing limit [expr {$locked ? $locked_layer : {missing}}]"
set highest [[ord::get_db_tech] findLayer $top_layer($module)]
set too_high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$highest getRoutingLevel]} { incr too_high }
  }
}
item [expr {$too_high == 0}] "no signal wire above $top_layer($module) ($too_high found)"

# macros and keep-outs
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
proc keep_out_clear {inst halo} {
  set box [$inst getBBox]
  set grow [expr {round($halo * $::dbu) - 1}]
  set x0 [expr {[$box xMin] - $grow}]
  set y0 [expr {[$box yMin] - $grow}]
  set x1 [expr {[$box xMax] + $grow}]
  set y1 [expr {[$box yMax] + $grow}]
  set inside 0
  foreach row [$::block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} { incr inside }
  }
  return $inside
}

# pins
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName] [$pin getPlacementStatus]]
    }
  }
  return {}
}
proc side_of {box} {
  lassign $box x0 y0 x1 y1
  set die [$::block getDieArea]
  if {$y1 == [$die yMax]} { return north }
  if {$y0 == [$die yMin]} { return south }
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  return inside
}
proc pin_side_items {pattern side} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  set wrong {}
  foreach name $names {
    set box [pin_box $name]
    if {![llength $box] || [side_of $box] ne $side} { lappend wrong $name }
  }
  item [expr {[llength $names] > 0 && ![llength $wrong]}] \
    "[llength $names] pins $pattern on the $side edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
  return $names
}
proc centre_x {name} {
  lassign [pin_box $name] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2.0 / $::dbu}]
}

if {$module eq "tda_chain"} {
  # every pin north, in three groups, clk at the middle of the edge
  set unplaced 0
  set signal_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend signal_pins $bterm
    set box [pin_box [$bterm getName]]
    if {![llength $box] || [side_of $box] ne "north" || [lindex $box 4] ne $pins(layer)} { incr unplaced }
  }
  item [expr {$unplaced == 0}] "every pin on the north edge on $pins(layer) ([llength $signal_pins] pins, $unplaced not)"
  set middle [expr {[microns [$die xMin]] + $width / 2}]
  item [expr {abs([centre_x clk] - $middle) < 0.001}] [format "clk at the middle of the edge (%.2f um, middle %.2f um)" [centre_x clk] $middle]
  set off_track 0
  foreach bterm $signal_pins {
    if {![on_grid [expr {[centre_x [$bterm getName]] - [microns [$die xMin]]}] 0.48]} { incr off_track }
  }
  item [expr {$off_track == 0}] "pins on Metal4 tracks, so mirrored copies stay on track ($off_track off)"
  set west_end 0.0
  foreach name {in_data[0] in_valid} { set west_end [expr {max($west_end, [centre_x $name])}] }
  set east_start [centre_x {out_data[31]}]
  set control_west [centre_x clk]
  set control_east [centre_x {scan_out[0]}]
  item [expr {$west_end < $control_west && $control_east < $east_start}] \
    [format "inputs west (to %.1f um), control in the middle (%.1f to %.1f um), outputs east (from %.1f um)" $west_end $control_west $control_east $east_start]
  set free [expr {$east_start - $control_east}]
  item [expr {$free > 416.64 + 2 * 20.0}] [format "pin-free stretch of %.1f um between control and outputs for an event table with 20 um each side" $free]
  item [expr {$width - $east_start <= 150.0}] [format "outputs within 150 um of the east end (%.1f um)" [expr {$width - $east_start}]]

  # SRAMs flush with the south core edge, pins north
  # The delay line holds 1,024 words, in two 512-word SRAMs or one of 1,024 (tda_chain_1k).
  regexp {_1P_(\d+)x32_} $macros(master) -> words
  set expected [expr {1024 / $words}]
  set srams [lsearch -all -inline -exact -index 0 [lmap inst $macro_insts {list [[$inst getMaster] getName] $inst}] $macros(master)]
  item [expr {[llength $srams] == $expected}] \
    "[lindex {none one two} $expected] delay-line SRAM[expr {$expected == 1 ? "" : "s"}] ([llength $srams] found)"
  foreach entry $srams {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    item [expr {[$inst getOrient] eq "MX"}] "[$inst getName] orientation [$inst getOrient] (MX, pins north)"
    item [expr {[$box yMin] == [$core yMin]}] "[$inst getName] flush with the south core edge"
    item [expr {[$inst getPlacementStatus] in {LOCKED FIRM COVER}}] "[$inst getName] fixed ([$inst getPlacementStatus])"
    set inside [keep_out_clear $inst $macros(halo)]
    item [expr {$macros(halo) >= 10.0 && $inside == 0}] "[$inst getName] keep-out of $macros(halo) um has no rows ($inside found)"
  }
}

if {$module eq "tarn_tda"} {
  # ports by edge
  pin_side_items fh_* west
  pin_side_items ant_* east
  foreach pattern {vcxo_* strap_* clk rst_n scan_* test_mode} {
    pin_side_items $pattern south
  }

  # partitions
  set places {u_chain_dl0 {north west MX} u_chain_dl1 {south west R0} u_chain_ul0 {north east R180} u_chain_ul1 {south east MY}}
  set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set boxes {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      item 0 "partition $name present"
      continue
    }
    lassign $place vertical horizontal orient
    set box [$inst getBBox]
    dict set boxes $name $box
    set north [expr {[$box yMin] >= $die_mid_y}]
    set east [expr {[$box xMin] >= $die_mid_x}]
    set ok [expr {[$inst getOrient] eq $orient && $north == ($vertical eq "north") && $east == ($horizontal eq "east")}]
    item $ok "$name [expr {$north ? "north" : "south"}]-[expr {$east ? "east" : "west"}] [$inst getOrient] (target $vertical-$horizontal $orient)"
    item [expr {[$inst getPlacementStatus] in {LOCKED FIRM COVER}}] "$name fixed"
    set inside [keep_out_clear $inst $macros(partition_halo)]
    item [expr {$inside == 0}] "$name keep-out of $macros(partition_halo) um has no rows ($inside found)"
  }
  if {[dict size $boxes] == 4} {
    foreach {west east} {u_chain_dl0 u_chain_ul0 u_chain_dl1 u_chain_ul1} {
      set gap [microns [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
      item [expr {$gap > 0 && $gap <= $channel_limit}] [format "channel between $west and $east %.2f um (at most %.0f)" $gap $channel_limit]
    }
  }

  # event tables: either side of a macro-free spine centre, pins towards the middle
  set tables [lsearch -all -inline -glob [lmap inst $macro_insts {list [[$inst getMaster] getName] $inst}] RM_IHPSG13_1P_256x32*]
  item [expr {[llength $tables] == 2}] "two event-table SRAMs ([llength $tables] found)"
  set west_edge [$die xMin]
  set east_edge [$die xMax]
  foreach entry $tables {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set in_west [expr {[$box xMax] <= $die_mid_x}]
    set orient [$inst getOrient]
    # In R0 the pins are on the bottom edge. MX turns them up, R0 keeps them down.
    set faces [expr {$orient in {MX R180} ? "north" : "south"}]
    set towards [expr {([$box yMin] + [$box yMax]) / 2 >= $die_mid_y ? "south" : "north"}]
    item [expr {$faces eq $towards}] "[$inst getName] $orient, pins face $faces, towards the spine's middle"
    item [expr {[$inst getPlacementStatus] in {LOCKED FIRM COVER}}] "[$inst getName] fixed"
    if {$in_west} { set west_edge [expr {max($west_edge, [$box xMax])}] } else { set east_edge [expr {min($east_edge, [$box xMin])}] }
    set inside [keep_out_clear $inst $macros(halo)]
    item [expr {$inside == 0}] "[$inst getName] keep-out of $macros(halo) um has no rows ($inside found)"
  }
  set centre [microns [expr {$east_edge - $west_edge}]]
  # The tables can move out only to the partitions' control pins, which leaves about 320 um.
  item [expr {$centre >= 300.0}] [format "macro-free spine centre %.1f um (at least 300)" $centre]
}

# scan chains
# A chain is traced from its scan_in port through SCD pins and buffers to its scan_out port.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [loads_of $net] {
      set buffered [next_net $iterm]
      if {$buffered ne "NULL"} { lappend pending $buffered }
    }
  }
  return 0
}
proc next_net {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  # On a routed database, hold repair puts delay cells on the chains too.
  if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
    return [[$inst findITerm X] getNet]
  }
  return NULL
}
# Spare flops are ECO reserve, off every chain with their scan pins tied.
# A metal-only ECO that makes a spare flop a register names it here with its RTL name, as in
# {spare_10_sdfrbpq_1_1 u_registers.locked_last}. That stage cannot restitch a chain, so such a
# register stays off the chains, with its scan pins tied. Release 2.0 has none.
set eco_registers(tarn_tda) {}
set eco_registers(tda_chain) {}
set eco_registers(tarn_tda_1k) {}
set eco_registers(tda_chain_1k) {}
set scan_flops {}
set spare_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      lappend spare_flops $inst
      continue
    }
    lappend scan_flops $inst
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { incr stitched }
  }
}
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} { incr plain }
}
item [expr {$plain == 0 && [llength $scan_flops] > 0}] "every flop a mux-D scan flop ([llength $scan_flops] scan, $plain plain)"

if {$stitched == 0} {
  item 0 "scan chains: not stitched yet (no SCD pin connected)"
} else {
  set lengths {}
  set seen [dict create]
  set bad {}
  for {set chain 0} {1} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$in eq "NULL"} break
    set net [$in getNet]
    set length 0
    set blocks {}
    set out_reached 0
    while {$net ne "NULL"} {
      set out_reached [reaches_port $net "scan_out\[$chain\]"]
      set next NULL
      set pending [loads_of $net]
      while {[llength $pending]} {
        set iterm [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin])} {
          set next $iterm
          break
        }
        set buffered [next_net $iterm]
        if {$buffered ne "NULL"} { lappend pending {*}[loads_of $buffered] }
      }
      if {$next eq "NULL"} break
      set inst [$next getInst]
      set pin [[$next getMTerm] getName]
      set key [$inst getName]/$pin
      if {[dict exists $seen $key]} {
        lappend bad "chain $chain loops at $key"
        break
      }
      dict set seen $key $chain
      if {$pin eq "SCD"} {
        incr length
        set net [[$inst findITerm Q] getNet]
      } else {
        # A hardened block's chain is entered at scan_in[N] and left at scan_out[N].
        lappend blocks "[$inst getName]:[string range $pin 8 end-1]"
        set net [[$inst findITerm "scan_out\[[string range $pin 8 end-1]\]"] getNet]
      }
    }
    if {!$out_reached} { lappend bad "chain $chain does not reach scan_out\[$chain\]" }
    lappend lengths $length
    if {[llength $blocks]} { puts "      chain $chain: $length own flops, then [join $blocks { }]" }
  }
  set on_chain 0
  dict for {key chain} $seen {
    if {[string match */SCD $key]} { incr on_chain }
  }
  set missing [expr {[llength $scan_flops] - $on_chain}]
  item [expr {[llength $lengths] > 0 && ![llength $bad]}] "scan chains [llength $lengths], lengths $lengths[expr {[llength $bad] ? ", [join $bad {, }]" : ""}]"
  item [expr {$missing == 0}] "every scan flop on a chain ($missing not)"
  set spares_on_chain 0
  foreach inst $spare_flops {
    if {[dict exists $seen [$inst getName]/SCD]} { incr spares_on_chain }
  }
  item [expr {$spares_on_chain == 0}] "[llength $spare_flops] spare flops, none on a chain ($spares_on_chain on one)"

  # spare flops in use: each one is a named ECO register
  set clocked {}
  foreach inst $spare_flops {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [$clock getSigType] eq "CLOCK"} {
      lappend clocked [$inst getName]
    }
  }
  set named [dict keys $eco_registers($level)]
  set unnamed [lmap name $clocked {expr {$name in $named ? [continue] : $name}}]
  item [expr {![llength $unnamed]}] "every clocked spare flop a named ECO register ([llength $unnamed] not[expr {[llength $unnamed] ? ": [lrange $unnamed 0 4]" : ""}])"
  dict for {name register} $eco_registers($level) {
    if {$name in $clocked} {
      puts "      ECO register $register is $name, off the chains: the metal-only stage cannot restitch"
    }
  }
  puts "      scanned registers [expr {[llength $scan_flops] - $missing}], ECO registers off the chains [llength [lmap name $clocked {expr {$name in $named ? $name : [continue]}}]]"
  # The partition's own chains must balance. At the block the partitions' chains are not visible.
  if {$module eq "tda_chain" && [llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    item [expr {$spread <= 1}] "chains balanced (spread $spread)"
  }
}

# clock gates held on in test mode
# Every gate's SCE pin must trace back to test_mode, through buffers at most. Spare gates are tied.
proc driven_by_port {net port} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set gates 0
set loose 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$inst getName]]} continue
  incr gates
  if {![driven_by_port [[$inst findITerm SCE] getNet] test_mode]} { incr loose }
}
item [expr {$loose == 0}] "clock gates with SCE on test_mode: [expr {$gates - $loose}] of $gates"

puts "[expr {$failures ? "FAILED" : "passed"}]: $level, $failures failed"
exit [expr {$failures ? 1 : 0}]
