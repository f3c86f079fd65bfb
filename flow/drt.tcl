# Detailed route of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_corner_stage grt

# route in detail
set_thread_count $route_threads
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $flow_dir/drt_violations.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# count the router's violations
set violations 0
if {[file exists $flow_dir/drt_violations.rpt]} {
  set stream [open $flow_dir/drt_violations.rpt]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*violation type} $line]} {
      incr violations
    }
  }
  close $stream
}
puts "flow: $violations router violations"

# Save before extraction, which drops the router's patches.
save_stage drt

# time on extracted wires at both corners
read_built_constraints
set_wire_values
extract_parasitics -ext_model_file $rc_rules
write_spef $flow_dir/drt.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/drt.spef
}
report_corners extracted
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_insertion clk ss extracted
report_insertion ring_clk ss extracted
count_cells
