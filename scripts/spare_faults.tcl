# A faulty copy of a database for the spare check: FAULT=cluster takes out one cluster, FAULT=open
# takes one spare input off its tie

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
} else {
  error "spare_faults: FAULT must be cluster or open"
}
write_db $::env(OUTPUT)
