# Worst setup slack by unit

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

# open the stage at the slow corner
set stage [flow_env FLOW_STAGE place]
read_libraries
read_db $flow_dir/$stage.odb
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# time on placement, global routes or the stage's own extraction
if {$stage in {place stitch}} {
  read_sdc $sdc_file
  estimate_parasitics -placement
  set basis "placement estimate, ideal clocks"
} elseif {$stage in {cts grt}} {
  read_built_constraints
  estimate_parasitics -global_routing
  set basis "global routes, propagated clocks"
} else {
  read_built_constraints
  read_spef $flow_dir/$stage.spef
  set basis "router's extraction, propagated clocks"
}
puts "units: stage $stage, slow corner, $basis"

# Name a path's end by its unit: each lane apart, the QP tracker apart from
# the rest of selection, ports by bus and crossings by their clocks.
proc unit_of {end} {
  set end [string map {\\ {}} $end]
  if {[regexp {^g_lane\[(\d+)\]} $end -> lane]} {
    return "lane$lane"
  }
  if {[regexp {u_select\.u_tracker\.} $end]} {
    return "u_tracker"
  }
  if {[regexp {(?:^|\.)(u_\w+)} $end -> unit]} {
    return $unit
  }
  return top
}

# collect the worst end of each unit
set ends_file $flow_dir/${stage}_unit_ends.rpt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60 \
  -format end -digits 1 > $ends_file
set channel [open $ends_file]
set worst [dict create]
set count [dict create]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(\S+) \((.*)\)\s+\S+\s+\S+\s+(-?[\d.]+) } $line -> end kind slack]} {
    continue
  }
  if {$kind eq "output"} {
    set unit "port [regsub {\[\d+\]$} $end {}]"
  } else {
    set unit [unit_of $end]
  }
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $end]
  }
}
close $channel

# ports on the input side and crossings, path by path
proc worst_path {label args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    puts [format "units: %-22s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "units: %-22s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack end
  puts [format "units: %-22s %8.1f ps  %5d ends under 60 ps, worst %s" $unit $slack [dict get $count $unit] $end]
}
worst_path "from coef inputs" -from [get_ports coef_*]
worst_path "crossing clk>ring_clk" -from [get_clocks clk] -to [get_clocks ring_clk]
worst_path "crossing ring_clk>clk" -from [get_clocks ring_clk] -to [get_clocks clk]

# the QP loop in full, from the decision registers through the map bypass to
# the next block's neighbour registers, and the worst path to those registers
set loop_starts [get_cells -quiet {u_select.group_qp* u_select.write_valid* u_select.write_rows* u_select.write_columns*}]
set loop_ends [get_cells -quiet {u_select.u_tracker.left_qp* u_select.u_tracker.above_qp*}]
if {[llength $loop_starts] == 0 || [llength $loop_ends] == 0} {
  error "units: the QP loop's registers are not in the netlist"
}
worst_path "QP loop" -from $loop_starts -to $loop_ends
worst_path "to QP neighbours" -to $loop_ends
report_checks -path_delay max -from $loop_starts -to $loop_ends -fields {slew cap fanout} -digits 1 > $flow_dir/${stage}_qp_loop.rpt
report_checks -path_delay max -to $loop_ends -fields {slew cap fanout} -digits 1 >> $flow_dir/${stage}_qp_loop.rpt
puts "units: QP loop paths in $flow_dir/${stage}_qp_loop.rpt"
