# Netlist of one routed copy

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow common.tcl]
set layout [flow_env ABUTMENT_DEF $flow_dir/final.def]
set netlist [flow_env ABUTMENT_COPY_NETLIST build/abutment/copy.v]

# read the routed layout
if {![file exists $layout]} {
  puts "abutment: FAIL timing: no layout $layout"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout

# write it without the cells that have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "abutment: wrote $netlist from $layout, without [llength $physical] fill and tap masters"
