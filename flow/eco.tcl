# Timing ECO on the routed layout of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_corner_stage drt
set block [ord::get_db_block]

# Time on the router's extraction. Setup is judged with the scan enable held
# at 0, because the flops' data setup arcs are conditioned on it, and hold
# with it free, so that the shift paths count too.
read_built_constraints
set_wire_values
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/drt.spef
}
report_corners routed
set setup_short [expr {[worst_slack -max -corner ss] < $eco_setup_margin}]
unset_case_analysis [get_ports $scan_enable_port]
time_scan_inputs_for_hold
set hold_short [expr {[worst_slack -min -corner ff] < $eco_hold_margin}]
puts [format "flow: eco setup %s, hold %s with the scan enable free (%.1f ps)" \
  [expr {$setup_short ? "short" : "met"}] [expr {$hold_short ? "short" : "met"}] [worst_slack -min -corner ff]]

# Record each cell's master and place, to find the nets that the repair touches.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$setup_short || $hold_short} {
    set before [cell_states]

    # repair setup at SS and hold at FF on the extracted wires
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
    global_route -start_incremental
    set_dont_use $setup_repair_dont_use
    set_case_analysis 0 [get_ports $scan_enable_port]
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_repair_passes
    unset_case_analysis [get_ports $scan_enable_port]
    repair_timing -hold -hold_margin $eco_hold_margin

    # Mend slew and capacitance after the hold repair, because a delay cell
    # that it puts on a ring input can drive the wire to the input register.
    # The 20% margins cover sign-off's extraction, which read 0.365 ns where
    # the router's own read just over the 0.32 ns limit.
    repair_design -slew_margin 20 -cap_margin 20

    # Let the last setup pass take SLVT cells. The few paths left short here
    # gain more from a faster flavor than from sizing, and the layout uses
    # about 4% SLVT cells against the 25% limit.
    unset_dont_use $setup_repair_dont_use
    set_case_analysis 0 [get_ports $scan_enable_port]
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_repair_passes
    detailed_placement
    check_placement

    # Take the wires off every net of a new, resized or moved cell, so that
    # the router connects its pins again.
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
    puts "flow: eco changed $changed cells and unrouted [dict size $nets] nets"

    # route the touched nets again
    global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt
    set_thread_count $route_threads
    lassign [split $route_signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $flow_dir/eco_violations.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  } else {
    puts "flow: eco has nothing to repair"
    file delete $flow_dir/eco_violations.rpt
    if {[file exists $flow_dir/drt_violations.rpt]} {
      file copy $flow_dir/drt_violations.rpt $flow_dir/eco_violations.rpt
    }
  }

  # count the router's violations and the nets left open
  set violations 0
  if {[file exists $flow_dir/eco_violations.rpt]} {
    set stream [open $flow_dir/eco_violations.rpt]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*violation type} $line]} {
        incr violations
      }
    }
    close $stream
  }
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
  save_stage eco

  # time on a fresh extraction, with the scan enable held as in use
  extract_parasitics -ext_model_file $rc_rules
  write_spef $flow_dir/eco.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $flow_dir/eco.spef
  }

  # Repair again on the fresh extraction while setup or hold is short, up to
  # the number of rounds that the settings give.
  if {$round == $eco_rounds} {
    break
  }
  set_case_analysis 0 [get_ports $scan_enable_port]
  set round_setup [worst_slack -max -corner ss]
  set setup_short [expr {$round_setup < $eco_setup_margin}]
  unset_case_analysis [get_ports $scan_enable_port]
  set round_hold [worst_slack -min -corner ff]
  set hold_short [expr {$round_hold < $eco_hold_margin}]
  if {!$setup_short && !$hold_short} {
    break
  }
  puts [format "flow: eco round %d from setup %.1f ps and hold %.1f ps" [expr {$round + 1}] $round_setup $round_hold]
}
set_case_analysis 0 [get_ports $scan_enable_port]
report_corners extracted
set func_setup [worst_slack -max -corner ss]
set func_hold [worst_slack -min -corner ff]
unset_case_analysis [get_ports $scan_enable_port]
set free_hold [worst_slack -min -corner ff]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts "flow: $slew_violations slew and $capacitance_violations capacitance violations"
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_insertion clk ss extracted
report_insertion ring_clk ss extracted
count_cells

# figures for the routed check
set stream [open $flow_dir/route_figures.txt w]
puts $stream [format "worst slack max %.2f" $func_setup]
puts $stream [format "worst slack min %.2f" [expr {min($func_hold, $free_hold)}]]
puts $stream "router violations $violations"
puts $stream "unrouted nets $open_nets"
puts $stream "slew violations $slew_violations"
puts $stream "capacitance violations $capacitance_violations"
close $stream
