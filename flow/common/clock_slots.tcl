# Clock slots for spare flops
# Leaves are clustered at the Liberty fanout limit of 8, so a register added later by a metal-only
# ECO would find no leaf with a free load near its spare flop. The spare flops are therefore
# clocked while the tree is built, so that each gets a leaf beside it, and tied again after: each
# such leaf keeps one free load next to its cluster. A leaf buffer left with no load goes. The
# spares' tie nets are dont_touch, which is lifted only to move the clock pins.

proc reserve_clock_slots {net} {
  set slots {}
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    if {[string match *slgcp* [[$inst getMaster] getName]]} continue
    set tie_net [$clock_pin getNet]
    lappend slots [list $clock_pin $tie_net]
    set held [$tie_net isDoNotTouch]
    $tie_net setDoNotTouch 0
    $clock_pin disconnect
    $tie_net setDoNotTouch $held
    $clock_pin connect $net
  }
  puts "clock slots: [llength $slots] spare flops clocked from [$net getName] for the tree"
  return $slots
}

proc release_clock_slots {slots} {
  foreach slot $slots {
    lassign $slot clock_pin tie_net
    $clock_pin disconnect
    set held [$tie_net isDoNotTouch]
    $tie_net setDoNotTouch 0
    $clock_pin connect $tie_net
    $tie_net setDoNotTouch $held
  }
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      foreach iterm [$inst getITerms] { $iterm disconnect }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  puts "clock slots: [llength $slots] spare flops tied again, $removed clock buffers left without a load removed"
}
