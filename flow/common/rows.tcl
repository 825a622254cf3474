# Row cutting around macros, each with its own keep-out
# cut_rows takes one halo for every macro and leaves row pieces inside a partition where two
# halos overlap, so the rows are cut here instead.

proc cut_rows_around {keep_outs} {
  set block [ord::get_db_block]
  set boxes {}
  foreach {inst halo} $keep_outs {
    set box [$inst getBBox]
    set grow [expr {round($halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  set removed 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set blocked {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < [$rbox yMax] && $y1 > [$rbox yMin] && $x0 < [$rbox xMax] && $x1 > [$rbox xMin]} {
        lappend blocked [list $x0 $x1]
      }
    }
    if {![llength $blocked]} continue

    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set y [$rbox yMin]
    set orient [$row getOrient]
    set free_from [$rbox xMin]
    set end [$rbox xMax]
    odb::dbRow_destroy $row
    incr removed
    set piece 0
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span x0 x1
      set stop [expr {$free_from + (($x0 - $free_from) / $width) * $width}]
      if {$stop - $free_from >= $width} {
        odb::dbRow_create $block ${name}_$piece $site $free_from $y $orient HORIZONTAL \
          [expr {($stop - $free_from) / $width}] $width
        incr piece
      }
      set restart [expr {$free_from + (($x1 - $free_from + $width - 1) / $width) * $width}]
      set free_from [expr {max($free_from, $restart)}]
    }
    if {$end - $free_from >= $width} {
      odb::dbRow_create $block ${name}_$piece $site $free_from $y $orient HORIZONTAL \
        [expr {($end - $free_from) / $width}] $width
    }
  }
  puts "rows: cut $removed rows around [llength $boxes] macros"
}
