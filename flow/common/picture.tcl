# Layout picture of a database: placement density, macros by name, faint signal wiring
# INPUT=db.odb PICTURE=out.png WORK=dir [WIDTH=px] [SPARES=1] openroad -no_init -exit picture.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set top [$block getName]
set work [file normalize $::env(WORK)]
file mkdir $work

# fill and decap
# Both are spacer cells that close every gap in the rows, so they are left out to keep the
# placement density visible.
set spacers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr spacers
  }
}

# macros and cells
set macros {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros --macro [$inst getName]
  } else {
    incr cells
  }
}
puts "picture: $top, $cells cells, [expr {[llength $macros] / 2}] macros, $spacers fill and decap cells left out"

# abstracts and placement
# The LEF is written from the database's own libraries, so the top shows the partition abstract
# that its flow read.
set db [ord::get_db]
odb::write_tech_lef [$db getTech] $work/$top.tech.lef
set lefs [list --lef $work/$top.tech.lef]
foreach lib [$db getLibs] {
  set lef $work/$top.[$lib getName].lef
  odb::write_macro_lef $lib $lef
  lappend lefs --lef $lef
}
write_def $work/$top.def

# drawing
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 640}]
set spares [expr {[info exists ::env(SPARES)] && $::env(SPARES) ? "--spares" : ""}]
exec $::env(PYTHON_EXE) [file dirname [info script]]/picture.py --def $work/$top.def {*}$lefs \
  {*}$macros --cells $cells --width $width {*}$spares [file normalize $::env(PICTURE)] >@ stdout 2>@ stderr
