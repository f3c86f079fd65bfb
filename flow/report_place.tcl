# Placement report of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
open_stage place
set block [ord::get_db_block]

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
}
puts [format "report: die %.3f x %.3f um, core %.3f x %.3f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
puts [format "report: %d instances, utilization %.2f %% (cells, taps and macros over the core)" \
  $cells [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]]
report_design_area

# time at the slow corner in functional mode
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_timing_derate -early [expr {1.0 - $derate_percent / 100.0}]
set_timing_derate -late [expr {1.0 + $derate_percent / 100.0}]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_wns
report_tns
report_wns -min
report_tns -min

# route globally for the congestion
global_route -allow_congestion -congestion_report_file $flow_dir/place_congestion.rpt -verbose
