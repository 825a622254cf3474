# Utilization of placed and routed databases: cells without fill or decap, plus macros, over the core
# DATABASES="a.odb b.odb ..." [PARTITION=tda_chain] openroad -no_init -exit scripts/utilization.tcl

if {![info exists ::env(DATABASES)] || [llength $::env(DATABASES)] == 0} {
  error "utilization: no databases given (DATABASES)"
}

set partition_master [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "tda_chain"}]
set failed 0
foreach path $::env(DATABASES) {
  set db [odb::dbDatabase_create]
  if {![file readable $path] || [catch {odb::read_db $db $path}]} {
    puts "utilization: $path: cannot be read"
    incr failed
    continue
  }
  set chip [$db getChip]
  set block [expr {$chip eq "NULL" ? "NULL" : [$chip getBlock]}]
  if {$block eq "NULL" || [llength [$block getRows]] == 0} {
    puts "utilization: $path: no block or no rows"
    incr failed
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  set box [$block getCoreArea]
  set core [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]

  # spare cells, from the list beside the database or one folder up
  set spares {}
  foreach list [list [file join [file dirname $path] spares.csv] [file join [file dirname [file dirname $path]] spares.csv]] {
    if {[file readable $list]} {
      set handle [open $list]
      gets $handle
      while {[gets $handle line] >= 0} {
        dict set spares [lindex [split $line ,] 0] 1
      }
      close $handle
      break
    }
  }
  set spare_area 0.0

  # Fill and decap are spacer cells, and taps and end caps stay out as well. Antenna diodes and
  # tie cells count as cells.
  set cell_area 0.0
  set cell_count 0
  set sram_area 0.0
  set partition_area 0.0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      if {[$master getName] eq $partition_master} {
        set partition_area [expr {$partition_area + $size}]
        incr partitions
      } else {
        set sram_area [expr {$sram_area + $size}]
      }
    } elseif {$type eq "CORE_SPACER" || [string match ENDCAP* $type] || $type eq "CORE_WELLTAP"} {
      continue
    } else {
      set cell_area [expr {$cell_area + $size}]
      incr cell_count
      if {[dict exists $spares [$inst getName]]} {
        set spare_area [expr {$spare_area + $size}]
      }
    }
  }

  set line [format "%-9s %-22s core %9.0f um2  SRAMs %7.0f um2  cells %7.0f um2 (%d)" \
    [$block getName] [file tail $path] $core $sram_area $cell_area $cell_count]
  if {$partitions > 0} {
    set own [expr {($cell_area + $sram_area) / ($core - $partition_area)}]
    append line [format "  partitions %d x %.0f um2  utilization %.1f%%  own %.1f%% (cells and SRAMs over the core less the partitions)" \
      $partitions [expr {$partition_area / $partitions}] \
      [expr {100 * ($cell_area + $sram_area + $partition_area) / $core}] [expr {100 * $own}]]
  } else {
    append line [format "  utilization %.1f%%" [expr {100 * ($cell_area + $sram_area) / $core}]]
    if {[dict size $spares] > 0} {
      append line [format ", %.2f%% without the %.0f um2 of spares" \
        [expr {100 * ($cell_area - $spare_area + $sram_area) / $core}] $spare_area]
    }
  }
  puts $line
}

if {$failed > 0} {
  puts "utilization: FAIL, $failed of [llength $::env(DATABASES)] databases not measured"
  exit 1
}
