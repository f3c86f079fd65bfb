# Global route of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_corner_stage cts

# time with the tree
read_built_constraints
set_wire_values

# route globally, signals and clocks below the grid's M8 and M9
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
global_route -congestion_report_file $flow_dir/grt_congestion.rpt -verbose

# time on the global routes
estimate_parasitics -global_routing
report_corners routed

# Repair what the routes broke, with the scan enable free as after the tree,
# and route the changed nets again.
unset_case_analysis [get_ports $scan_enable_port]
time_scan_inputs_for_hold
set_dont_use $setup_repair_dont_use
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -max_passes $tree_repair_passes
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/grt_congestion_repaired.rpt
check_placement

# report with the scan enable held again
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -global_routing
report_corners repaired
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_insertion clk ss repaired
count_cells

save_stage grt
