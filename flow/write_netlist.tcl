# Netlist of a layout stage

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set stage [flow_env FLOW_STAGE place]
set netlist [flow_env FLOW_STAGE_NETLIST $flow_dir/$stage.v]
open_stage $stage

# leave out taps, endcaps, fill and other cells without function
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types || [$master isFiller]} {
    dict incr physical [$master getName]
  }
}
dict for {name count} $physical {
  puts "flow: left out $count $name"
}

# write the logic
file mkdir [file dirname $netlist]
write_verilog -remove_cells [dict keys $physical] $netlist
puts "flow: wrote $netlist"
