# Scan stitching by location after global placement
# The level's flops are split into upright stripes, one chain each, and every stripe is walked in
# serpentine bands from north to south. The scan ports are declared in the RTL, their outputs
# tied low until now.

source $::env(PROJECT_DIR)/flow/common/open.tcl

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set chains $stitch(chains)
if {$count < $chains} {
  error "stitch: $count scan flops for $chains chains"
}

# own chains
set enable [port_net $stitch(enable_port)]
set band [dbu $stitch(band_height)]
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set ordered {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {-($y / $band)}]
    lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  # Tcl sorts stably, so the second sort keeps the serpentine order inside each band.
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 2 $ordered]
  set segment(own:$chain) [lmap flop $ordered {lindex $flop 0}]
}

# block chains
# Each is a list of segments: own:N is the level's own chain N, INSTANCE:N the chain N of a
# hardened block, entered at its scan_in[N] pin and left at its scan_out[N] pin.
if {[info exists stitch(join)]} {
  set joined $stitch(join)
} else {
  set joined {}
  for {set chain 0} {$chain < $chains} {incr chain} { lappend joined own:$chain }
}
set index 0
foreach segments $joined {
  set previous [port_net "$stitch(in_port)\[$index\]"]
  set length 0
  foreach entry $segments {
    lassign [split $entry :] owner number
    if {$owner eq "own"} {
      foreach inst $segment($entry) {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        incr length
      }
      continue
    }
    set inst [$block findInst $owner]
    set in [$inst findITerm "$stitch(in_port)\[$number\]"]
    $in disconnect
    $in connect $previous
    set out [$inst findITerm "$stitch(out_port)\[$number\]"]
    set previous [$out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${owner}_$stitch(out_port)_$number"]
      $out connect $previous
    }
  }
  set out [$block findBTerm "$stitch(out_port)\[$index\]"]
  $out disconnect
  $out connect $previous
  puts "stitch: chain $index, $length own flops, segments $segments"
  incr index
}

# Synthesis names the constant net of the RTL's tied-low scan outputs after the port bit, while
# the port itself sits on another net. A netlist written from the database would then drive the
# port twice, so such nets take a name of their own.
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "${name}_const"
    puts "stitch: net $name renamed ${name}_const, since port $name is on [[$bterm getNet] getName]"
  }
}

# With the chains stitched every scan pin is driven, so the placement gate can run.
source $::env(PROJECT_DIR)/flow/common/check_placed.tcl

write_db $::env(OUTPUT)
