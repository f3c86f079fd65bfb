# Capture-mode hold repair on the routed layout of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_corner_stage $capture_start
set block [ord::get_db_block]

# Time capture on the router's extraction. There scan_en comes from the
# tester against the mean clock arrival, and both reset pins reach the
# registers through the bypass, so their hold paths exist in this mode alone.
set sdc_file $capture_sdc
read_built_constraints
set_wire_values
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/$capture_start.spef
}
report_corners capture

# Record each cell's master and place, to find the nets that the repair touches.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
global_route -start_incremental

# Put the scan enables that hang on the scan_en port's own net behind one
# buffer. They see the tester's edge first, and the sign-off check wants a
# buffer at every port that switches, which scan_en does in capture.
set port_net [[$block findBTerm $scan_enable_port] getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    lappend port_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $port_loads] > 0} {
  # The stitch stage keeps the pass-through nets untouched; lift that for this edit.
  set kept [$port_net isDoNotTouch]
  $port_net setDoNotTouch 0
  insert_buffer -buffer_cell $capture_port_buffer -load_pins [get_pins $port_loads] \
    -buffer_name ${scan_enable_port}_port_buffer -net_name ${scan_enable_port}_port_net
  $port_net setDoNotTouch $kept
}
puts "flow: [llength $port_loads] scan enables moved behind a buffer at the $scan_enable_port port"

# Repair setup at SS first. Only this mode times the scan enable's tree
# against the tester's budget, and the func repairs, which hold scan_en at
# 0, leave that tree as the placement repairs built it.
repair_timing -setup -setup_margin $capture_setup_margin -max_passes $eco_repair_passes
report_corners capture_setup

# Repair the ends that miss hold at SS or FF, to the margin, mend what the
# hold cells do to slew, route the changed nets again and extract. Ends that
# meet are left alone, because capture also checks hold on the crossings,
# which func leaves out.
proc repair_capture_hold {before} {
  global flow_dir route_threads route_signal_layers rc_rules capture_hold_margin
  set block [ord::get_db_block]
  repair_timing -hold -hold_margin $capture_hold_margin -hold_missed_only
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  check_placement

  # Take the wires off every net of a new, resized or moved cell, and route them again.
  set after [cell_states]
  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: capture changed $changed cells and unrouted [dict size $nets] nets"
  global_route -end_incremental -congestion_report_file $flow_dir/capture_congestion.rpt
  set_thread_count $route_threads
  lassign [split $route_signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $flow_dir/capture_violations.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

  # time capture on a fresh extraction
  extract_parasitics -ext_model_file $rc_rules
  write_spef $flow_dir/capture.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $flow_dir/capture.spef
  }
  report_corners extracted_capture
}
repair_capture_hold $before

# Repair once more on the extracted wires if an end still misses. The new
# wires at the scan_en port buffer have read over 13 ps less hold delay once
# routed than the repair's estimate of them.
if {min([worst_slack -min -corner ss], [worst_slack -min -corner ff]) < 0} {
  set before [cell_states]
  global_route -start_incremental
  repair_capture_hold $before
}

# count the router's violations and the nets left open
set violations 0
set stream [open $flow_dir/capture_violations.rpt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*violation type} $line]} {
    incr violations
  }
}
close $stream
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "flow: $violations router violations"
puts "flow: $open_nets unrouted nets"
save_stage capture
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
count_cells
set stream [open $flow_dir/capture_figures.txt w]
puts $stream [format "worst slack max %.2f" [worst_slack -max -corner ss]]
puts $stream [format "worst slack min %.2f" [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]]
puts $stream "router violations $violations"
puts $stream "unrouted nets $open_nets"
close $stream
