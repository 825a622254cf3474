# Rebuffer chains out of the top after the clock tree stage's setup repair
# There, repair_timing strings chains of fanout-one rebuffer cells along some of the residue unit's
# paths (133 and 175 cells in chains of four or more in the two tops of commit 2e64503). Removed
# after that repair, with a second repair without buffering, the first repair on global-route
# parasitics reached +0.072 and +0.081 ns, against -0.661 and -0.481 ns with them kept (1ce4a7c).
# After the global-route and ECO repairs the chains stay: there they carry long side branches off
# critical nets, and removing them left the derivative at -1.174 ns.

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
