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
set flavors [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
  if {[$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
puts [format "report: die %.3f x %.3f um, core %.3f x %.3f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
puts [format "report: %d instances, utilization %.2f %% (cells, taps and macros over the core)" \
  $cells [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]]
set logic [expr {[dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL]}]
puts [format "report: %d logic cells, LVT %d, RVT %d, SLVT %d (%.1f %%)" $logic \
  [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] \
  [expr {100.0 * [dict get $flavors SL] / max($logic, 1)}]]
report_design_area

# time at the slow corner in functional mode
# The derates, uncertainty and case analysis come from the constraints alone,
# as sign-off reads them.
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_wns
report_tns
report_worst_slack -max -digits 1
report_wns -min
report_tns -min
report_worst_slack -min -digits 1

# count failing setup ends by unit
# A lane's ends go under lane, other ends under the first unit instance in
# their path, and ports under their bus.
set ends_file $flow_dir/place_ends.rpt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -format end -digits 1 > $ends_file
set channel [open $ends_file]
set failing [dict create]
set worst [dict create]
set group ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\S+ group (.+)$} $line -> name]} {
    set group $name
  } elseif {[regexp {^(\S+) \((.*)\)\s+\S+\s+\S+\s+(-?[\d.]+) \(VIOLATED\)} $line -> end kind slack]} {
    set end [string map {\\ {}} $end]
    if {$kind eq "output" || $kind eq "input"} {
      set unit [regsub {\[\d+\]$} $end ""]
    } elseif {[regexp {^g_lane\[} $end]} {
      set unit lane
    } elseif {![regexp {(?:^|\.)(u_\w+)} $end -> unit]} {
      set unit top
    }
    set key [list $group $unit]
    dict incr failing $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
}
close $channel
foreach key [lsort -index 1 [dict keys $failing]] {
  lassign $key group unit
  puts [format "report: failing %-10s %-20s %6d ends, worst slack %.1f" $group $unit \
    [dict get $failing $key] [dict get $worst $key]]
}
puts "report: [tcl::mathop::+ 0 {*}[dict values $failing]] failing setup ends"

# route globally for the congestion and the timing on routes
global_route -allow_congestion -congestion_report_file $flow_dir/place_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "report: timing on global routes"
report_wns
report_tns
report_worst_slack -max -digits 1
