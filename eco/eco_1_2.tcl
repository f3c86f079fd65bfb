# Release 1.2 ECO on the routed layout of release 1.1: hold cells on the
# three port paths that the capture mode times and release 1.1 leaves short

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set eco_dir [flow_env ECO_DIR build/eco12/flow]
set start_spef [flow_env ECO_START_SPEF $flow_dir/final.spef]
set capture_sdc [flow_env ECO_CAPTURE_SDC constraints/qnt_capture.sdc]
file mkdir $eco_dir

# hold margin in ps that each new cell must give at both corners, on the
# start's extraction, so that sign-off's own extraction keeps it positive
set hold_target 20.0
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# open release 1.1's routed layout at both corners, timed in capture mode
open_corner_stage final
set block [ord::get_db_block]
set sdc_file $capture_sdc
read_built_constraints
set_wire_values
foreach corner {ss ff} {
  read_spef -corner $corner $start_spef
}
set start_cells [cell_places]

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
global_route -start_incremental

set cell_prefix eco12_

# Scan enable pins that hang on the scan_en port's own net, with no buffer
# between: capture times scan_en from the tester, and these see it first.
proc port_scan_enables {port} {
  set net [[ord::get_db_block] findNet $port]
  if {$net eq "NULL"} {
    error "eco: no net $port"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set cell [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(INV|BUF|HB)} $cell]} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

# The data pin of the first stage of a reset synchronizer.
proc first_stage_data {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    if {[string match "$unit.stage1_n*" $name] && [[$inst getMaster] isSequential]} {
      lappend found [$inst findITerm D]
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] first stages found in $unit"
  }
  return $found
}

# Put a hold cell between a net and the given load pins.
proc add_hold_cell {name loads} {
  set net [[lindex $loads 0] getNet]
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      error "eco: the loads of $name are on different nets"
    }
  }
  set new_net [new_net $::cell_prefix${name}_net]
  # The flow keeps its port nets untouched; lift that for this edit alone.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set inst [add_cell $::cell_prefix$name [lindex $::hold_cells 0]_ASAP7_75t_R [list A $net Y $new_net]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  $net setDoNotTouch $kept
  $new_net setDoNotTouch $kept
  return $inst
}

# hold slack of a pin at one corner, in ps
proc pin_hold_slack {pin corner} {
  set paths [find_timing_paths -path_delay min -to $pin -corner $corner]
  if {[llength $paths] == 0} {
    error "eco: no hold path to $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

# Take the smallest hold cell that gives the target at both corners.
proc size_hold_cell {inst pins} {
  foreach cell $::hold_cells {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    $inst swapMaster $master
    set worst 1.0e6
    foreach pin $pins {
      foreach corner {ss ff} {
        set worst [expr {min($worst, [pin_hold_slack $pin $corner])}]
      }
    }
    if {$worst >= $::hold_target} {
      puts [format "eco: %s is %s, hold %.1f ps" [$inst getName] $cell $worst]
      return
    }
  }
  error "eco: no hold cell gives [$inst getName] its target"
}

set enables [port_scan_enables scan_en]
if {[llength $enables] == 0} {
  error "eco: no scan enable on the scan_en port's net"
}
set changes [list \
  scan_en_hold $enables \
  ring_reset_hold [first_stage_data u_reset_ring] \
  core_reset_hold [first_stage_data u_reset_core]]
set new_cells {}
foreach {name loads} $changes {
  set pins [lmap iterm $loads { get_pins "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }]
  set inst [add_hold_cell $name $loads]
  lappend new_cells $inst
  set new_cell_pins([$inst getName]) $pins
}

# Put each hold cell at the middle of its loads, so that the port's driver,
# not the small hold cell, drives the long wire; then legalize it into free
# sites, with no start cell moved.
proc place_at_loads {cells} {
  foreach inst $cells {
    set net [[$inst findITerm Y] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {$count == 0} {
      error "eco: [$inst getName] has no load"
    }
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $inst setPlacementStatus PLACED
  }
}
place_at_loads $new_cells
foreach inst $new_cells {
  size_hold_cell $inst $new_cell_pins([$inst getName])
}
set removed_fill [clear_fill_around $new_cells 3.0 2]
lock_cells_except $new_cells
detailed_placement
unlock_cells
check_moved $start_cells $new_cells
puts "eco: placed [llength $new_cells] new cells, [llength $removed_fill] fill cells taken out"

# route the nets that gained or lost pins, and the new ones
set touched [eco_nets $new_cells]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
set_thread_count $route_threads
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_dir/eco_violations.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# put back the fill that fits, and fill the rest of the gaps
set restored [restore_fill $removed_fill $new_cells]
filler_placement -prefix ECO12_FILL_ $fill_masters
global_connect
check_placement
puts "eco: [llength $restored] fill cells put back"

# record the change
set violations [count_router_violations $eco_dir/eco_violations.rpt]
set open_nets [count_open_nets]
puts "eco: $violations router violations"
puts "eco: $open_nets unrouted nets"
set stream [open $eco_dir/eco_changes.txt w]
puts $stream "cells added [llength $new_cells]"
puts $stream "fill removed [llength $removed_fill]"
puts $stream "fill put back [llength $restored]"
puts $stream "nets rerouted [llength $touched]"
puts $stream "router violations $violations"
puts $stream "unrouted nets $open_nets"
close $stream

# write the database, the DEF and the netlist
set flow_dir $eco_dir
save_stage final
write_netlist_without_physical $eco_dir/final.v

# time capture and func on a fresh extraction
extract_parasitics -ext_model_file $rc_rules
write_spef $eco_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $eco_dir/final.spef
}
report_corners capture
foreach inst $new_cells {
  foreach pin $new_cell_pins([$inst getName]) {
    foreach corner {ss ff} {
      puts [format "eco: %s hold at %s %.1f ps" [get_full_name $pin] $corner [pin_hold_slack $pin $corner]]
    }
  }
}
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts "eco: $slew_violations slew and $capacitance_violations capacitance violations"
count_cells

# capture figures for the routed check; eco/eco_1_2_func.tcl adds func's
set stream [open $eco_dir/capture_figures.txt w]
puts $stream [format "worst slack max %.2f" [worst_slack -max -corner ss]]
puts $stream [format "worst slack min %.2f" [worst_slack -min -corner ff]]
puts $stream "router violations $violations"
puts $stream "unrouted nets $open_nets"
puts $stream "slew violations $slew_violations"
puts $stream "capacitance violations $capacitance_violations"
close $stream
