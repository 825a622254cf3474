# Fill, final database, DEF, netlist and GDS, then extracted timing at both corners

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/corners.tcl
set final_dir [file dirname $::env(OUTPUT)]
set top $design(top)

# fill
# Decap cells are left out, since after routing they break Metal1 spacing (M1.b).
filler_placement $final(fill_cells)
check_placement -verbose
global_connect

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(OUTPUT)
write_def $final_dir/$top.def
write_verilog $final_dir/$top.v

# spare list for hand-off
set spare_rows {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  lassign [$inst getLocation] x y
  lappend spare_rows [list $cluster [$inst getName] [format "%s,%s,%.2f,%.2f,%s,%d" [$inst getName] \
    [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] $cluster]]
}
set handle [open $final_dir/${top}_spares.csv w]
puts $handle "# Spare cells of $top, written by flow/common/final.tcl from the final database"
puts $handle "instance,cell,x,y,orient,cluster"
foreach row [lsort -integer -index 0 [lsort -index 1 $spare_rows]] {
  puts $handle [lindex $row 2]
}
close $handle

# GDS
# KLayout takes the LEF paths of a .lyt relative to the DEF's folder and drops the vias of any LEF
# that it can't find with only a warning, so the copy here names every LEF by its full path.
set handle [open $platform/sg13g2.lyt]
set technology [read $handle]
close $handle
set lefs [concat [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef] $design(macro_lefs)]
set lef_lines [join [lmap lef $lefs {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] ""]
if {![regsub {<lef-files>[^<]*</lef-files>} $technology $lef_lines technology] ||
    ![regsub {<map-file>[^<]*</map-file>} $technology "<map-file>$platform/sg13g2.map</map-file>" technology]} {
  error "final: sg13g2.lyt has no lef-files or map-file entry"
}
set handle [open $final_dir/$top.lyt w]
puts -nonewline $handle $technology
close $handle

set ::env(GDS_ALLOW_EMPTY) $final(gds_allow_empty)
exec klayout -zz -rd design_name=$top -rd in_def=$final_dir/$top.def -rd in_files=[join $final(gds_files) " "] \
  -rd out_file=$final_dir/$top.gds -rd tech_file=$final_dir/$top.lyt -rd layer_map= -rd seal_file= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $final_dir/stream.log 2>@1
puts "final: [file size $final_dir/$top.gds] bytes of GDS"

# fixed time stamps
# KLayout writes the time into every BGNLIB and BGNSTR record and OpenROAD into the SPEF's *DATE
# line. Both are set to one fixed date, so that a rebuild gives the same files byte for byte.
puts [exec python3 $::env(PROJECT_DIR)/scripts/fixed_dates.py $final_dir/$top.gds]

# parasitics
read_extracted $final_dir $top
set spef_files [list $final_dir/$top.spef]
foreach {corner scale} $design(capacitance_scale) {
  lappend spef_files $final_dir/${top}_$corner.spef
}
puts [exec python3 $::env(PROJECT_DIR)/scripts/fixed_dates.py {*}$spef_files]

# extracted timing
slack_line "final: extracted"
clock_figures $reports/final_clock.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -setup -digits 3 > $reports/final_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/final_skew.rpt

# picture
save_image -width 600 $reports/routed_$top.png
