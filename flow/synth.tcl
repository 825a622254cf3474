# Synthesis for both levels, run by the ORFS synthesis step in place of its own script

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
set top $::env(DESIGN_NAME)
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# Each inferred gate's test pin is tied to test_mode, threading a port down to every module that holds one.
# A module that already has an input test_mode keeps it.
proc cells_of {module selection} {
  set found {}
  foreach line [split [tee -q -s result.string select -list "=$module/$selection"] "\n"] {
    if {[string first / $line] > 0 && [string first " " $line] < 0} { lappend found $line }
  }
  return $found
}

proc connect_test_pins {top cell pin port} {
  set modules [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"]
  set needed {}
  foreach module $modules {
    if {[llength [cells_of $module t:$cell]]} { lappend needed $module }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach module $modules {
      if {$module in $needed} continue
      foreach child $needed {
        if {[llength [cells_of $module t:$child]]} {
          lappend needed $module
          set grown 1
          break
        }
      }
    }
  }
  if {[llength $needed] && ![llength [cells_of $top i:$port]]} {
    error "$top has no input $port for its clock gates"
  }
  foreach module $needed {
    set has_port [llength [cells_of $module i:$port]]
    set gates [cells_of $module t:$cell]
    set instances {}
    foreach child $needed { lappend instances {*}[cells_of $module t:$child] }

    # Selections name a module only from the design's root, so they are taken before entering it.
    yosys cd $module
    if {!$has_port} { add -input $port 1 }
    foreach gate $gates { connect -port [lindex [split $gate /] end] $pin $port }
    foreach instance $instances { connect -port [lindex [split $instance /] end] $port $port }
    yosys cd
  }
  log "connected $pin of $cell to $port in [llength $needed] modules"
}

# hardened blocks
# The netlist reader of OpenROAD takes no parameters on an instance, and a hardened block is built
# from its own defaults anyway, so overrides on its instances are dropped with a warning.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump [tee -q -s result.string dump =*/t:$module]
  foreach name [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump]] {
    if {[string match "*parameter*" $name]} continue
    puts "Warning: dropping parameter $name on instances of the hardened block $module"
    setparam -unset $name =*/t:$module
  }
}

# coarse
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  convert_liberty_areas
  # A hardened block has no cell area here. It stays a separate module whatever its cost.
  foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
    rtlil::set_attr -mod -uint $module gate_cost_equivalent 0
  }
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$extra_map
} else {
  synth -flatten -run :fine {*}$extra_map
}

# fine
synth -top $top -run fine: {*}$extra_map
chformal -remove
delete t:\$print
renames -wire
opt -purge

# clock gates
# Registers sharing a plain enable get one sg13g2_slgcp_1. They are made under a placeholder name first
# so that the kit's gates instantiated in the RTL, whose test pins are already connected, are left alone.
clockgate -pos tda_inferred_gate GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
connect_test_pins $top tda_inferred_gate SCE test_mode
chtype -set sg13g2_slgcp_1 t:tda_inferred_gate
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:sg13g2_slgcp_1

# registers
# Flip-flops keep their wires' names bit by bit ahead of mapping, so that a register-by-register
# comparison with the RTL pairs them by name.
splitnets
yosys rename -wire t:*DFF*
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
