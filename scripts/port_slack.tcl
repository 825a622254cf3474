# Worst slack through each port of the routed partition alone, in func at one corner
# PORT_CORNER is slow (setup) or fast (hold); PORT_OUT is the output table.

set corner $::env(PORT_CORNER)
set libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib} \
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib}]
set folders [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib]
foreach lib [dict get $libs $corner] folder $folders {
  read_liberty $folder/$lib
}
read_verilog build/tda_chain/final/tda_chain.v
link_design tda_chain
set ::clock_tree_built 1
read_sdc constraints/tda_chain_func.sdc
set_propagated_clock [all_clocks]
read_spef build/tda_chain/final/tda_chain_$corner.spef

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set handle [open $::env(PORT_OUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set direction [sta::port_direction $port]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay]
  }
  if {[llength $paths] == 0} {
    puts $handle "$name\t$direction\t-"
  } else {
    puts $handle [format "%s\t%s\t%.3f" $name $direction [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
close $handle
