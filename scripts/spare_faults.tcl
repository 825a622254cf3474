# A faulty copy of a database for the spare check: FAULT=cluster takes out one cluster, FAULT=open
# takes one spare input off its tie, FAULT=tiehigh takes out the cluster's tie-high. For the scan
# check, FAULT=clocked puts the cluster's first spare flop on the clock net of the nearest register,
# as an ECO register that nobody named.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set cluster $::env(CLUSTER)

if {$::env(FAULT) eq "cluster"} {
  foreach net [$block getNets] {
    if {[string match "spare_${cluster}_*" [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match "spare_${cluster}_*" [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[string match "spare_${cluster}_*" [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  if {$removed == 0} {
    error "spare_faults: no cluster $cluster"
  }
  puts "spare_faults: cluster $cluster removed, $removed cells"
} elseif {$::env(FAULT) eq "open"} {
  set inst [$block findInst "spare_${cluster}_nand2_1_1"]
  if {$inst eq "NULL"} {
    error "spare_faults: no spare_${cluster}_nand2_1_1"
  }
  set net [[$inst findITerm B] getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  [$inst findITerm B] disconnect
  $net setDoNotTouch 1
  $inst setDoNotTouch 1
  puts "spare_faults: spare_${cluster}_nand2_1_1/B left open"
} elseif {$::env(FAULT) eq "tiehigh"} {
  set inst [$block findInst "spare_${cluster}_tiehi_1"]
  if {$inst eq "NULL"} {
    error "spare_faults: no spare_${cluster}_tiehi_1"
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  puts "spare_faults: spare_${cluster}_tiehi_1 removed"
} elseif {$::env(FAULT) eq "clocked"} {
  set inst [$block findInst "spare_${cluster}_sdfrbpq_1_1"]
  if {$inst eq "NULL"} {
    error "spare_faults: no spare_${cluster}_sdfrbpq_1_1"
  }
  lassign [$inst getLocation] x y
  set nearest inf
  set clock NULL
  foreach other [$block getInsts] {
    if {[string match spare_* [$other getName]] || ![string match sg13g2_sdf* [[$other getMaster] getName]]} continue
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [$other getLocation] ox oy
    set distance [expr {hypot($ox - $x, $oy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set clock $net
    }
  }
  set iterm [$inst findITerm CLK]
  set tie [$iterm getNet]
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  $iterm connect $clock
  puts "spare_faults: spare_${cluster}_sdfrbpq_1_1/CLK on [$clock getName]"
} else {
  error "spare_faults: FAULT must be cluster, open, tiehigh or clocked"
}
write_db $::env(OUTPUT)
