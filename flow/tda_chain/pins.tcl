# tda_chain pin placement: every pin on the north edge, inputs west, control in the middle, outputs east

source $::env(PROJECT_DIR)/flow/common/open.tcl

proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# groups, west to east
set sample_in [concat [bus in_data 31 0] in_valid]
set control [concat clk rst_n carrier_en strap_carrier strap_dir sw_strobe [bus sw_action 1 0] cfg_wr cfg_rd \
  [bus cfg_addr 5 0] [bus cfg_wdata 31 0] [bus cfg_rdata 31 0] chain_active scan_en test_mode \
  [bus scan_in 3 0] [bus scan_out 3 0]]
set sample_out [concat [bus out_data 31 0] out_valid]

set placed 0
foreach group [list $sample_in $control $sample_out] {
  incr placed [llength $group]
}
if {$placed != [llength [$block getBTerms]]} {
  error "pins: the groups name $placed pins, the block has [llength [$block getBTerms]]"
}

# positions
# clk sits exactly at the middle of the edge, which lies on a Metal4 track, and every pitch is a
# whole number of tracks. A mirrored copy at the top then has its pins on the top's tracks too.
set die [$block getDieArea]
set width [microns [$die dx]]
set top [microns [$die yMax]]
set start(sample_in) $pins(end_margin)
set start(control) [expr {$width / 2}]
set start(sample_out) [expr {$width - $pins(end_margin) - ([llength $sample_out] - 1) * $pins(pitch)}]

foreach name {sample_in control sample_out} {
  set x $start($name)
  foreach pin [set $name] {
    place_pin -pin_name $pin -layer $pins(layer) -location [list $x $top] \
      -pin_size [list $pins(width) $pins(depth)] -force_to_die_boundary -placed_status
    set x [expr {$x + $pins(pitch)}]
  }
  puts [format "pins: %-10s %3d pins from x = %.2f to %.2f um" $name [llength [set $name]] $start($name) [expr {$x - $pins(pitch)}]]
}

write_db $::env(OUTPUT)
