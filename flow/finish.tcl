# Fill and final views of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_stage eco
set block [ord::get_db_block]

# Fill the rows with plain filler cells. Decap cells placed after routing
# can break spacing to the wires.
filler_placement $fill_masters
global_connect
check_placement

# write the database, the DEF and the netlist
save_stage final
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types || [$master isFiller]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $flow_dir/final.v
puts "flow: wrote $flow_dir/final.v without [llength [dict keys $physical]] kinds of physical cells"
