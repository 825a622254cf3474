# tarn_tda pin placement: fronthaul west, antenna east, the rest south in the channel below the spine

source $::env(PROJECT_DIR)/flow/common/open.tcl

proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_column {names layer x y_start pitch} {
  set y $y_start
  foreach pin $names {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] \
      -pin_size [list $::pins(depth) $::pins(width)] -force_to_die_boundary -placed_status
    set y [expr {$y - $pitch}]
  }
}

proc place_row {names layer x_start y pitch} {
  set x $x_start
  foreach pin $names {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] \
      -pin_size [list $::pins(width) $::pins(depth)] -force_to_die_boundary -placed_status
    set x [expr {$x + $pitch}]
  }
}

# groups
set west [concat [bus fh_rx_data 31 0] fh_rx_valid [bus fh_tx_data 31 0] fh_tx_valid]
set east [concat [bus ant_rx_data 31 0] ant_rx_valid [bus ant_tx_data 31 0] ant_tx_valid]
set south_in [concat [bus scan_in 7 0] scan_en test_mode [bus strap_unit_id 3 0] [bus strap_carrier_en 1 0] rst_n]
set south_out [concat vcxo_update [bus vcxo_word 15 0] [bus scan_out 7 0]]
set placed [expr {[llength $west] + [llength $east] + [llength $south_in] + 1 + [llength $south_out]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: the groups name $placed pins, the block has [llength [$block getBTerms]]"
}

# side pins on the spine, centred on the die's height
set die [$block getDieArea]
set middle_y [expr {[microns [$die dy]] / 2}]
set snap [expr {floor($middle_y / 0.42) * 0.42}]
set start [expr {$snap + ([llength $west] - 1) / 2 * $pins(side_pitch)}]
place_column $west $pins(side_layer) 0 $start $pins(side_pitch)
place_column $east $pins(side_layer) [microns [$die dx]] $start $pins(side_pitch)
puts [format "pins: west and east %d pins each, from y = %.2f down" [llength $west] $start]

# south pins in the channel, clk at the die's centre line
set centre [expr {[microns [$die dx]] / 2}]
place_row $south_in $pins(bottom_layer) [expr {$centre - [llength $south_in] * $pins(bottom_pitch)}] 0 $pins(bottom_pitch)
place_row clk $pins(bottom_layer) $centre 0 $pins(bottom_pitch)
place_row $south_out $pins(bottom_layer) [expr {$centre + $pins(bottom_pitch)}] 0 $pins(bottom_pitch)
puts [format "pins: south %d pins from x = %.2f to %.2f, clk at %.2f" \
  [expr {[llength $south_in] + 1 + [llength $south_out]}] [expr {$centre - [llength $south_in] * $pins(bottom_pitch)}] \
  [expr {$centre + [llength $south_out] * $pins(bottom_pitch)}] $centre]

write_db $::env(OUTPUT)
