# Shift mode timing of the routed qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_corner_stage eco

# time the shift constraints on the wires that the route stage extracted
set ::clock_tree_built 1
read_sdc constraints/qnt_shift.sdc
set_wire_values
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/eco.spef
}
report_corners shift
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1
