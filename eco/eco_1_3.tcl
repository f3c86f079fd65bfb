# Release 1.3 ECO on the routed layout of release 1.2: revision field and
# spare-cell groups

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set eco_dir [flow_env ECO_DIR build/eco13/flow]
set start_spef [flow_env ECO_START_SPEF $flow_dir/final.spef]
set capture_sdc [flow_env ECO_CAPTURE_SDC constraints/qnt_capture.sdc]
file mkdir $eco_dir

# release number in BCD, the value of ID's low byte
set revision 0x13

# Every register must lie within this Manhattan distance, in microns, of a
# spare group's tie cell (specification, section Spare cells).
set spare_reach 30.0

# open release 1.2's routed layout at both corners, timed in capture mode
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

# Free sites: runs of fill cells that abut, in each row. A new cell takes
# sites from a run, and the fill there is taken out.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bin_size [dbu 2.0]
proc collect_free_runs {} {
  set fills {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst [$inst getOrient]]
  }
  set ::free_rows {}
  dict for {y cells} $fills {
    set runs {}
    set start ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1 inst orient
      if {$start ne "" && $x0 == $end} {
        set end $x1
        lappend members $inst
        continue
      }
      if {$start ne ""} {
        lappend runs [list $start $end $run_orient $members]
      }
      set start $x0
      set end $x1
      set run_orient $orient
      set members [list $inst]
    }
    if {$start ne ""} {
      lappend runs [list $start $end $run_orient $members]
    }
    dict set ::free_rows $y $runs
  }
  set ::free_row_ys [lsort -integer [dict keys $::free_rows]]

  # free area in bins of a few microns, to find open ground for the groups
  set ::free_bins {}
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  dict for {y runs} $::free_rows {
    foreach run $runs {
      lassign $run x0 x1
      for {set x $x0} {$x < $x1} {incr x $::bin_size} {
        set piece [expr {min($x1, ($x / $::bin_size + 1) * $::bin_size) - $x}]
        dict incr ::free_bins "[expr {$x / $::bin_size}],[expr {$y / $::bin_size}]" [expr {$piece * $height}]
      }
    }
  }
  set count 0
  dict for {y runs} $::free_rows {
    incr count [llength $runs]
  }
  puts "eco: [llength $::free_row_ys] rows with free sites, $count runs of fill"
}

# Put the instances side by side into the nearest run that takes their
# width, at the site nearest the target (database units), and take out the
# fill that they cover.
proc place_in_free_sites {insts target_x target_y} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set best ""
  set best_distance ""
  foreach y $::free_row_ys {
    set dy [expr {abs($y - $target_y)}]
    if {$best_distance ne "" && $dy >= $best_distance} {
      continue
    }
    set index 0
    foreach run [dict get $::free_rows $y] {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($target_x - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
        set distance [expr {abs($x - $target_x) + $dy}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best [list $y $index $x]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "eco: no free sites for [[lindex $insts 0] getName]"
  }
  lassign $best y index x
  set runs [dict get $::free_rows $y]
  lassign [lindex $runs $index] x0 x1 orient members
  set next_x $x
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $next_x $y
    $inst setPlacementStatus PLACED
    incr next_x [[$inst getMaster] getWidth]
  }

  # take out the fill under the cells and split the run
  set left {}
  set right {}
  foreach fill $members {
    set box [$fill getBBox]
    if {[$box xMax] <= $x} {
      lappend left $fill
    } elseif {[$box xMin] >= $x + $width} {
      lappend right $fill
    } else {
      lappend ::removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    }
  }
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x $orient $left]
  }
  if {$x1 > $x + $width} {
    lappend pieces [list [expr {$x + $width}] $x1 $orient $right]
  }
  dict set ::free_rows $y [lreplace $runs $index $index {*}$pieces]
  set height [[[lindex $insts 0] getMaster] getHeight]
  dict incr ::free_bins "[expr {$x / $::bin_size}],[expr {$y / $::bin_size}]" [expr {-$width * $height}]
  return [list $x $y]
}

set removed_fill {}
collect_free_runs

# Revision field

# Find the packet register bits that decode a read of ID, and the ring reset.
set registers [ring_registers u_ring]
set zero_bits {}
foreach bit {47 46 45 44 43 42 41 39 38 37 36 35 34 33 32} {
  lappend zero_bits [register_inverted_output $registers "in_data\[$bit\]"]
}
set valid_n [register_inverted_output $registers in_valid]
set reset_select [$block findInst u_reset_ring.u_select]
if {$reset_select eq "NULL"} {
  error "eco: no ring reset select u_reset_ring.u_select"
}
set ring_reset [[$reset_select findITerm Y] getNet]
puts "eco: found the packet register, in_valid and the ring reset [$ring_reset getName]"

# A read of ID is a valid unicast read packet at hop 0, not executed, with
# address 0x00, outside the ring reset: every zero bit's inverted output is 1.
set cell_prefix eco13_
set gates {}
lappend gates [list id_zero_0 AND5x1 A "\$zero_n(0)" B "\$zero_n(1)" C "\$zero_n(2)" D "\$zero_n(3)" E "\$zero_n(4)" \
  Y id_zero_0]
lappend gates [list id_zero_1 AND5x1 A "\$zero_n(5)" B "\$zero_n(6)" C "\$zero_n(7)" D "\$zero_n(8)" E "\$zero_n(9)" \
  Y id_zero_1]
lappend gates [list id_zero_2 AND5x1 A "\$zero_n(10)" B "\$zero_n(11)" C "\$zero_n(12)" D "\$zero_n(13)" \
  E "\$zero_n(14)" Y id_zero_2]
lappend gates {id_live NOR2xp33 A $valid_n B $ring_reset Y id_live}
lappend gates {id_read AND4x1 A id_zero_0 B id_zero_1 C id_zero_2 D id_live Y id_read}
lappend gates {id_read_n INVx1 A id_read Y id_read_n}
for {set index 0} {$index < 15} {incr index} {
  set zero_n($index) [lindex $zero_bits $index]
}
add_gates $cell_prefix $gates
set id_read [$block findNet ${cell_prefix}net_id_read]
set id_read_n [$block findNet ${cell_prefix}net_id_read_n]

# Make each bit's tie pair under the wrapper's RTL names, and put a select
# in front of the data pin of that bit of the forwarded packet.
set revision_cells {}
set select_cells {}
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "u_ring.u_revision.g_bit\\\[$bit\\\]"
  set bit_net [new_net "u_ring.revision\\\[$bit\\\]"]
  set value [expr {($revision >> $bit) & 1}]
  set high [add_cell $prefix.u_high TIEHIx1_ASAP7_75t_R [expr {$value ? [list H $bit_net] : {}}]]
  set low [add_cell $prefix.u_low TIELOx1_ASAP7_75t_R [expr {$value ? {} : [list L $bit_net]}]]
  lappend revision_cells [list $high $low]

  set register [dict get $registers "out_data_q\[$bit\]"]
  set data_pin [$register findITerm D]
  set old_data [$data_pin getNet]
  set selected [new_net ${cell_prefix}net_read_$bit]
  set select [add_cell ${cell_prefix}read_$bit AO22x1_ASAP7_75t_R \
    [list A1 $id_read A2 $bit_net B1 $id_read_n B2 $old_data Y $selected]]
  $data_pin disconnect
  $data_pin connect $selected
  lappend select_cells $select
}
puts [format "eco: revision 0x%02X on 8 tie pairs, a select on out_data_q\[7:0\]" $revision]

# Place each select at its register, so that the old data net keeps its
# length, the decode near its pins, and each tie pair side by side next to
# its select, all in free sites.
for {set bit 0} {$bit < 8} {incr bit} {
  set select [lindex $select_cells $bit]
  lassign [[dict get $registers "out_data_q\[$bit\]"] getLocation] x y
  $select setLocation $x $y
  $select setPlacementStatus PLACED
}
set decode_cells [eco_cells ${cell_prefix}id_]
place_near_pins $decode_cells
set logic_cells [concat $decode_cells $select_cells]
foreach inst $logic_cells {
  lassign [$inst getLocation] x y
  place_in_free_sites [list $inst] $x $y
}
foreach pair $revision_cells select $select_cells {
  lassign [$select getLocation] x y
  place_in_free_sites $pair $x $y
}
puts "eco: placed [llength $logic_cells] decode and select cells and 8 tie pairs"

# Spare groups

# Each group: one tie-low cell whose net takes every input of the group, and
# spare gates and flip-flops with open outputs.
set spare_mix {
  tie TIELOx1 ff0 SDFHx1 ff1 SDFHx1 xor XOR2xp5 mux AO22x1 buf BUFx4 hold HB4xp67 aoi AOI21xp5 oai OAI21xp5
  nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2x1 nor1 NOR2x1 inv0 INVx1 inv1 INVx1
}
set output_pins {Y H L QN Q}

# Spare cells in crowded rows make the router move the wires of their
# neighbours. Take the most open ground within a few microns of the target,
# measured as free area in the bins around each candidate bin.
proc open_ground {target_x target_y} {
  set radius 3
  set center_x [expr {$target_x / $::bin_size}]
  set center_y [expr {$target_y / $::bin_size}]
  set best ""
  for {set bin_x [expr {$center_x - $radius}]} {$bin_x <= $center_x + $radius} {incr bin_x} {
    for {set bin_y [expr {$center_y - $radius}]} {$bin_y <= $center_y + $radius} {incr bin_y} {
      set steps [expr {abs($bin_x - $center_x) + abs($bin_y - $center_y)}]
      if {$steps > $radius} {
        continue
      }
      set free 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
          if {[dict exists $::free_bins $key]} {
            incr free [dict get $::free_bins $key]
          }
        }
      }
      set score [list $free [expr {-$steps}]]
      if {$best eq "" || [lindex $score 0] > [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])} {
        set best [list {*}$score $bin_x $bin_y]
      }
    }
  }
  lassign $best free steps bin_x bin_y
  return [list [expr {$bin_x * $::bin_size + $::bin_size / 2}] [expr {$bin_y * $::bin_size + $::bin_size / 2}]]
}

proc add_spare_group {number target_x target_y seed} {
  set block [ord::get_db_block]
  set name [format spare_g%02d $number]
  set tie_net [new_net ${name}_tie_net]
  set cells {}
  foreach {role cell} $::spare_mix {
    set inst [add_cell ${name}_$role ${cell}_ASAP7_75t_R {}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$role eq "tie"} {
        if {$pin eq "L"} {
          $iterm connect $tie_net
        }
      } elseif {$pin ni $::output_pins} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  lassign [open_ground $target_x $target_y] target_x target_y
  lassign [place_in_free_sites [lrange $cells 0 0] $target_x $target_y] tie_x tie_y
  foreach inst [lrange $cells 1 end] {
    place_in_free_sites [list $inst] $tie_x $tie_y
  }
  dict set ::spare_groups $name [list $tie_x $tie_y $seed $cells]
  return [list $tie_x $tie_y]
}

# Registers of the start, the spares' own flip-flops aside, by unit.
set register_places {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set box [$inst getBBox]
  lappend register_places [list [plain_name [$inst getName]] [$box xMin] [$box yMin]]
}
proc centroid {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach place $::register_places {
    lassign $place name x y
    if {[regexp $pattern $name]} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no register matches $pattern"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

# seed groups in the units where changes are likely
set seeds {
  ring {^u_ring\.}
  config {^u_cfg_rx\.}
  qp_tracker {^u_select\.u_tracker\.}
  selection {^u_select\.}
  read_control {^u_read_ctrl\.}
  port_registers {^in_}
  coefficient_input {^u_coef_in\.}
  east_registers {^u_east\.}
}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend seeds lane_$lane "^g_lane\\\[$lane\\\]\\."
}
set spare_groups {}
set group_number 0
foreach {seed pattern} $seeds {
  lassign [centroid $pattern] x y count
  add_spare_group $group_number $x $y $seed
  incr group_number
}
puts "eco: [dict size $spare_groups] spare groups seeded in units"

# Add groups at the register farthest from any group until every register
# is within reach.
set reach [dbu $spare_reach]
set distances {}
foreach place $register_places {
  lappend distances 1e12
}
proc update_distances {tie_x tie_y} {
  set updated {}
  foreach place $::register_places distance $::distances {
    lassign $place name x y
    lappend updated [expr {min($distance, abs($x - $tie_x) + abs($y - $tie_y))}]
  }
  set ::distances $updated
}
dict for {name group} $spare_groups {
  update_distances {*}[lrange $group 0 1]
}
while 1 {
  set farthest 0
  set worst -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set farthest $index
    }
    incr index
  }
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $register_places $farthest] name x y
  update_distances {*}[add_spare_group $group_number $x $y cover]
  incr group_number
}
puts [format "eco: %d spare groups, every register within %.1f um of a tie cell (limit %.1f)" \
  [dict size $spare_groups] [microns $worst] $spare_reach]

# Spare flip-flops take no clock, so the start's clock tree and every scan
# chain stay as they are.
set spare_cells {}
dict for {name group} $spare_groups {
  lappend spare_cells {*}[lindex $group 3]
}
set new_cells [concat $logic_cells [join $revision_cells] $spare_cells]
global_connect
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

# fill the sites left free
filler_placement -prefix ECO13_FILL_ $fill_masters
global_connect
check_placement

# record the change and the spare list
set violations [count_router_violations $eco_dir/eco_violations.rpt]
set open_nets [count_open_nets]
puts "eco: $violations router violations"
puts "eco: $open_nets unrouted nets"
set stream [open $eco_dir/eco_changes.txt w]
puts $stream "cells added [llength $new_cells]"
puts $stream "spare groups [dict size $spare_groups]"
puts $stream "spare cells [llength $spare_cells]"
puts $stream "fill removed [llength $removed_fill]"
puts $stream "nets rerouted [llength $touched]"
puts $stream "router violations $violations"
puts $stream "unrouted nets $open_nets"
close $stream
set stream [open $eco_dir/spares.txt w]
puts $stream "# spare groups of release 1.3: name, tie cell x and y in um, seed, cells"
dict for {name group} $spare_groups {
  lassign $group x y seed cells
  puts $stream [format "%s %.3f %.3f %s %s" $name [microns $x] [microns $y] $seed \
    [join [lmap inst $cells { $inst getName }] ,]]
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
report_checks -path_delay max -corner ss -through [get_pins ${cell_prefix}read_*/Y] -digits 1
report_checks -path_delay min -corner ff -through [get_pins ${cell_prefix}read_*/Y] -digits 1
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
