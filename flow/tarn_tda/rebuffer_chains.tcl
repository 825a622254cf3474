# Rebuffer chains out of the top after each setup repair
# On the top, repair_timing strings chains of fanout-one rebuffer cells along some of the residue
# unit's paths and then fails on them: 32 buf_1 in a row, about 4 ns, on one path of a derivative
# build of commit 1ce4a7c. Each setup repair is followed by the removal of every chain of four or
# more such cells, and by a second repair without buffering.

proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  set driven [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set load [[lindex $loads 0] getInst]
    if {[string match rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      dict set next $name [$load getName]
      dict set driven [$load getName] 1
    }
  }

  set names {}
  dict for {head load} $next {
    if {[dict exists $driven $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 4} {
      lappend names {*}$chain
    }
  }
  puts "rebuffer chains: [llength $names] buffers removed"
  # remove_buffers without names would take every buffer, the clock tree's too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

rename repair_timing repair_timing_command
proc repair_timing {args} {
  repair_timing_command {*}$args
  if {"-setup" in $args && [remove_rebuffer_chains] > 0} {
    repair_timing_command {*}$args -skip_buffering
  }
}
