# Release 1.4 ECO on the routed layout of release 1.3: ERROR_ADDR from
# spare cells, in metal only

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set eco_dir [flow_env ECO_DIR build/eco14/flow]
set plan_file [flow_env ECO_PLAN eco/release_1_4_plan.txt]
set start_spef [flow_env ECO_START_SPEF $flow_dir/final.spef]
set capture_sdc [flow_env ECO_CAPTURE_SDC constraints/qnt_capture.sdc]
file mkdir $eco_dir

# open release 1.3's routed layout at both corners, timed in capture mode
open_corner_stage final
set block [ord::get_db_block]
set sdc_file $capture_sdc
read_built_constraints
set_wire_values
foreach corner {ss ff} {
  read_spef -corner $corner $start_spef
}
set start_cells [cell_places]
set start_count [llength [$block getInsts]]

# Give a plain name, as the plan writes it, in the database's escaped form.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Find a cell by its plain name, or a register by its RTL name.
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL" && [dict exists $::registers $name]} {
    set inst [dict get $::registers $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Map each register's plain RTL name to its flop.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [plain_name [$inst getName]]
    regsub {\$_.*$} $name "" name
    dict set registers $name $inst
  }
}

proc register_qn {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  set net [[[dict get $::registers $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name drives no net from QN"
  }
  return $net
}

# The register's true value: the output of an inverter on its QN net, or
# behind buffers on it, the one nearest the pin that takes it.
proc register_true {name near} {
  lassign [[$near getInst] getLocation] x y
  set best ""
  set nets [list [register_qn $name]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [$inst findITerm Y] eq "NULL"} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        if {[string match BUF* $master]} {
          lappend next $output
        } elseif {[string match INV* $master]} {
          lassign [$inst getLocation] ix iy
          set distance [expr {abs($ix - $x) + abs($iy - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $output]
          }
        }
      }
    }
    set nets $next
  }
  if {$best eq ""} {
    error "eco: no inverter on the QN net of $name"
  }
  return [lindex $best 1]
}

# Ungated leaf nets of a clock: driven by a leaf buffer whose chain reaches
# the clock's port through buffers alone. Leaves that clock the ring reset's
# synchronizer are left out, since its capture boundary has almost no margin.
proc clock_leaves {clock} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "clkbuf_leaf_*_$clock" [$inst getName]]} {
      continue
    }
    lassign [clock_source_of [$inst findITerm A]] port gates
    if {$port ne $clock || $gates != 0} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set reset_sync 0
    foreach iterm [$net getITerms] {
      if {[string match "u_reset_ring.*" [[$iterm getInst] getName]]} {
        set reset_sync 1
      }
    }
    if {!$reset_sync} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The leaf whose nearest sink is nearest the pin's group. Both flip-flops of
# a group take the same leaf.
proc nearest_leaf {clock inst} {
  set group [lindex [split [$inst getName] _] 1]
  if {[dict exists $::group_leaves $group]} {
    return [dict get $::group_leaves $group]
  }
  lassign [[[ord::get_db_block] findInst spare_${group}_tie] getLocation] x y
  set best ""
  foreach net [clock_leaves $clock] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no ungated leaf of $clock"
  }
  set net [lindex $best 1]
  dict set ::group_leaves $group $net
  puts [format "eco: group %s takes clock leaf %s, nearest sink %.1f um away" $group [$net getName] \
    [microns [lindex $best 0]]]
  return $net
}

# Find or make the net that a plan signal names, for pin iterm.
proc plan_net {signal iterm} {
  set inst [$iterm getInst]
  switch -regexp -matchvar parts -- $signal {
    {^tie$} {
      set group [lindex [split [$inst getName] _] 1]
      set net [[ord::get_db_block] findNet spare_${group}_tie_net]
    }
    {^open$} {
      return ""
    }
    {^net:(.+)$} {
      set net [[ord::get_db_block] findNet [db_name [lindex $parts 1]]]
    }
    {^new:(.+)$} {
      set name [lindex $parts 1]
      if {[[ord::get_db_block] findNet $name] eq "NULL"} {
        dict set ::new_nets $name 1
      }
      set net [new_net $name]
    }
    {^qn:(.+)$} {
      set net [register_qn [lindex $parts 1]]
    }
    {^true:(.+)$} {
      set net [register_true [lindex $parts 1] $iterm]
    }
    {^clock:(.+)$} {
      set net [nearest_leaf [lindex $parts 1] $inst]
    }
    default {
      error "eco: unknown signal $signal"
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $signal"
  }
  return $net
}

# Move one pin to the net of a signal, and note both nets as touched.
proc move_pin {iterm signal} {
  set old [$iterm getNet]
  set net [plan_net $signal $iterm]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
    dict set ::touched [$net getName] $net
  }
}

# read the plan
set stream [open $plan_file]
set plan_lines [split [read $stream] "\n"]
close $stream
set group_leaves {}
set new_nets {}
set touched {}
set used_cells {}
set moved_pins 0
foreach line $plan_lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    spare {
      lassign $words kind name function
      set inst [find_instance $name]
      if {![string match spare_g* $name]} {
        error "eco: $name is not a spare cell"
      }
      foreach assignment [lrange $words 3 end] {
        if {![regexp {^([^=]+)=(.+)$} $assignment -> pin signal]} {
          error "eco: cannot read $assignment of $name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "eco: $name has no pin $pin"
        }
        move_pin $iterm $signal
        incr moved_pins
      }
      lappend used_cells [list $name $function]
    }
    pin {
      lassign $words kind place signal
      if {![regexp {^(.+)/([^/]+)$} $place -> name pin]} {
        error "eco: cannot read pin $place"
      }
      set iterm [[find_instance $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      move_pin $iterm $signal
      incr moved_pins
    }
    default {
      error "eco: cannot read plan line: $line"
    }
  }
}
puts "eco: [llength $used_cells] spare cells used, $moved_pins pins moved, [dict size $new_nets] new nets"
puts "eco: [dict size $touched] nets gain or lose pins or are new"
set stream [open $eco_dir/eco_touched.txt w]
puts $stream "# nets that release 1.4's change makes or whose pins it moves"
foreach name [lsort [dict keys $touched]] {
  puts $stream [plain_name $name]
}
close $stream

# Every spare cell's pins off the plan stay on its own tie net, and no net
# is left with a single pin.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_g* $name] || [string match *_tie $name]} {
    continue
  }
  set tie spare_[lindex [split $name _] 1]_tie_net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: $name/[[$iterm getMTerm] getName] is left open"
    }
  }
}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "eco: net $name is left with [llength [$net getITerms]] pin"
  }
}

# Estimated length of the new wiring, from the pins' bounding boxes, and the
# leaf loads
set length 0.0
dict for {name net} $touched {
  set box [odb::Rect]
  set first 1
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$first} {
      set x0 $x; set y0 $y; set x1 $x; set y1 $y
      set first 0
    } else {
      set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
    }
  }
  set length [expr {$length + [microns [expr {$x1 - $x0 + $y1 - $y0}]]}]
}
puts [format "eco: touched nets span %.0f um of pin boxes" $length]

# route the touched nets again, and nothing else by choice
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
global_route -start_incremental
dict for {name net} $touched {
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

# Nothing was added, removed or moved, fill included.
set end_count [llength [$block getInsts]]
if {$end_count != $start_count} {
  error "eco: $start_count cells at the start, $end_count now"
}
check_moved $start_cells {}

# record the change and the spares used
set violations [count_router_violations $eco_dir/eco_violations.rpt]
set open_nets [count_open_nets]
puts "eco: $violations router violations"
puts "eco: $open_nets unrouted nets"
set stream [open $eco_dir/eco_changes.txt w]
puts $stream "cells added 0"
puts $stream "spare cells used [llength $used_cells]"
puts $stream "pins moved $moved_pins"
puts $stream "new nets [dict size $new_nets]"
puts $stream "nets touched [dict size $touched]"
puts $stream "router violations $violations"
puts $stream "unrouted nets $open_nets"
dict for {group net} $group_leaves {
  puts $stream "clock leaf $group [$net getName]"
}
close $stream
set stream [open $eco_dir/spares_used.txt w]
puts $stream "# spare cells that release 1.4 uses: cell, function, pin=net"
foreach cell $used_cells {
  lassign $cell name function
  set pins {}
  foreach iterm [[find_instance $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend pins "[[$iterm getMTerm] getName]=[plain_name [$net getName]]"
    }
  }
  puts $stream "$name $function [join $pins { }]"
}
close $stream

# write the database, the DEF and the netlist
set flow_dir $eco_dir
save_stage final
write_netlist_without_physical $eco_dir/final.v

# time capture on a fresh extraction
extract_parasitics -ext_model_file $rc_rules
write_spef $eco_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $eco_dir/final.spef
}
report_corners capture
report_checks -path_delay max -corner ss -through [get_pins {spare_g*/Y spare_g*/QN}] -digits 1
report_checks -path_delay min -corner ff -through [get_pins {spare_g*/Y spare_g*/QN}] -digits 1
report_checks -path_delay min -corner ff -to [get_pins {spare_g*_ff*/SI spare_g*_ff*/SE spare_g*_ff*/D}] -digits 1
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts "eco: $slew_violations slew and $capacitance_violations capacitance violations"
count_cells

# capture figures for the routed check; the func session adds its own
set stream [open $eco_dir/capture_figures.txt w]
puts $stream [format "worst slack max %.2f" [worst_slack -max -corner ss]]
puts $stream [format "worst slack min %.2f" [worst_slack -min -corner ff]]
puts $stream "router violations $violations"
puts $stream "unrouted nets $open_nets"
puts $stream "slew violations $slew_violations"
puts $stream "capacitance violations $capacitance_violations"
close $stream
