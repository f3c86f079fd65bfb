# Spare groups and fill of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

# The groups go into free sites of the routed layout after the last repair,
# so that no later repair buffers a tie net or moves a spare or a register,
# and the reach is measured on the registers' final places. This stage then
# fills the rows and writes the final views in place of the finish stage.
open_corner_stage $spares_start
set block [ord::get_db_block]
read_built_constraints
set_wire_values

# measure the cells and the utilization before the change
set core [$block getCoreArea]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
proc utilization {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100.0 * $area / $::core_area}]
}
set cells_before [count_cells]
set utilization_before [utilization]
puts [format "flow: spares start from %d cells at %.2f %% utilization" $cells_before $utilization_before]

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
global_route -start_incremental

# Free sites: the gaps between the placed cells of each row, since the rows
# hold no fill yet. A new cell takes sites from a gap.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set bin_size [dbu $spare_bin]
proc collect_free_runs {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y cells} $taken {
    dict set taken $y [lsort -integer -index 0 $cells]
  }
  set ::free_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set start [$box xMin]
    set end [$box xMax]
    set orient [$row getOrient]
    set runs {}
    if {[dict exists $::free_rows $y]} {
      set runs [dict get $::free_rows $y]
    }
    set cursor $start
    set cells {}
    if {[dict exists $taken $y]} {
      set cells [dict get $taken $y]
    }
    foreach cell $cells {
      lassign $cell x0 x1
      if {$x1 <= $start || $x0 >= $end} {
        continue
      }
      if {$x0 > $cursor} {
        lappend runs [list $cursor $x0 $orient]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < $end} {
      lappend runs [list $cursor $end $orient]
    }
    dict set ::free_rows $y $runs
  }
  set ::free_row_ys [lsort -integer [dict keys $::free_rows]]

  # free area in bins of a few microns, to find open ground for the groups
  set ::free_bins {}
  set count 0
  dict for {y runs} $::free_rows {
    foreach run $runs {
      lassign $run x0 x1
      for {set x $x0} {$x < $x1} {set x [expr {($x / $::bin_size + 1) * $::bin_size}]} {
        set piece [expr {min($x1, ($x / $::bin_size + 1) * $::bin_size) - $x}]
        dict incr ::free_bins "[expr {$x / $::bin_size}],[expr {$y / $::bin_size}]" [expr {$piece * $::row_height}]
      }
      incr count
    }
  }
  puts "flow: [llength $::free_row_ys] rows with free sites, $count gaps"
}

# Take width sites of one gap from x on, and split the gap.
proc take_sites {y index x width} {
  set runs [dict get $::free_rows $y]
  lassign [lindex $runs $index] x0 x1 orient
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x $orient]
  }
  if {$x1 > $x + $width} {
    lappend pieces [list [expr {$x + $width}] $x1 $orient]
  }
  dict set ::free_rows $y [lreplace $runs $index $index {*}$pieces]
  dict incr ::free_bins "[expr {$x / $::bin_size}],[expr {$y / $::bin_size}]" [expr {-$width * $::row_height}]
}

# Put instances side by side in a gap at x of row y, in the row's orientation.
proc place_row {insts y index x} {
  lassign [lindex [dict get $::free_rows $y] $index] x0 x1 orient
  set width 0
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation [expr {$x + $width}] $y
    $inst setPlacementStatus PLACED
    incr width [[$inst getMaster] getWidth]
  }
  take_sites $y $index $x $width
}

proc total_width {insts} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  return $width
}

# Put the instances side by side into the nearest gap that takes their
# width, at the site nearest the target (database units).
proc place_in_free_sites {insts target_x target_y} {
  set width [total_width $insts]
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
    error "flow: no free sites for [[lindex $insts 0] getName]"
  }
  lassign $best y index x
  place_row $insts $y $index $x
  return [list $x $y]
}

collect_free_runs

# Find a net by its name, or make it.
proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Revision pairs

# A metal-only change of the revision moves a bit's net from one tie cell
# of its pair to the other, so the open cell goes beside the one that drives
# the bit. Placement put the two apart, each near its own net's pins.
proc loaded_output {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return $net
    }
  }
  return ""
}

set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ring\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$} [plain_name [$inst getName]] -> bit side]} {
    dict set pairs $bit $side $inst
  }
}
if {[dict size $pairs] == 0} {
  error "flow: no revision tie pairs u_ring.u_revision.g_bit\[*\]"
}
set pair_gap [expr {$revision_pair_gap * $site_width}]
set moved_revision {}
set touched {}
dict for {bit sides} $pairs {
  if {[dict size $sides] != 2} {
    error "flow: revision bit $bit has only [dict keys $sides]"
  }
  set driver ""
  foreach side {high low} {
    set net [loaded_output [dict get $sides $side]]
    if {$net ne ""} {
      if {$driver ne ""} {
        error "flow: both tie cells of revision bit $bit drive loads"
      }
      set driver [dict get $sides $side]
      set driven $net
    } else {
      set open [dict get $sides $side]
    }
  }
  if {$driver eq ""} {
    error "flow: no tie cell of revision bit $bit drives a load"
  }
  set driver_box [$driver getBBox]
  set open_box [$open getBBox]
  set gap [expr {max([$driver_box xMin], [$open_box xMin]) - min([$driver_box xMax], [$open_box xMax])}]
  if {[$driver_box yMin] == [$open_box yMin] && $gap >= 0 && $gap <= $pair_gap} {
    continue
  }

  # Take a gap in the driver's row that starts or ends within the allowed
  # sites of it, or else move both cells to the nearest gap that takes them.
  set width [[$open getMaster] getWidth]
  set y [$driver_box yMin]
  set slot ""
  set index 0
  foreach run [dict get $free_rows $y] {
    lassign $run x0 x1
    if {$x1 - $x0 >= $width} {
      if {$x0 >= [$driver_box xMax] && $x0 - [$driver_box xMax] <= $pair_gap} {
        set slot [list $index $x0]
        break
      }
      if {$x1 <= [$driver_box xMin] && [$driver_box xMin] - $x1 <= $pair_gap} {
        set slot [list $index [expr {$x1 - $width}]]
        break
      }
    }
    incr index
  }
  if {$slot ne ""} {
    place_row [list $open] $y {*}$slot
    lappend moved_revision [$open getName]
  } else {
    lassign [$driver getLocation] x y
    place_in_free_sites [list $driver $open] $x $y
    lappend moved_revision [$driver getName] [$open getName]
    lappend touched $driven
  }
}
puts "flow: [llength $moved_revision] revision tie cells moved beside their pair"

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
  set radius $::spare_ground_radius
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
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "flow: no cell ${cell}_ASAP7_75t_R"
    }
    set inst [odb::dbInst_create $block $master ${name}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {($role eq "tie" && $pin eq "L") || ($role ne "tie" && $pin ni $::output_pins)} {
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
  lappend ::touched $tie_net
  return [list $tie_x $tie_y]
}

# Registers of the layout by unit, clock gates and latches included.
set register_places {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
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
    error "flow: no register matches $pattern"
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
set seeded $group_number
puts "flow: $seeded spare groups seeded in units"

# Add groups at the register farthest from every tie cell until each one is
# within reach.
set reach [dbu $spare_reach]
set distances [lrepeat [llength $register_places] 1e12]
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
set farthest_name [lindex $register_places $farthest 0]
puts [format "flow: %d spare groups, %d seeded and %d added, every register within %.2f um of a tie cell (%s, limit %.1f)" \
  [dict size $spare_groups] $seeded [expr {$group_number - $seeded}] [microns $worst] $farthest_name $spare_reach]

# hold every group to its square
set widest 0
set widest_group ""
set spare_cells {}
dict for {name group} $spare_groups {
  set cells [lindex $group 3]
  lappend spare_cells {*}$cells
  set x0 {}
  set y0 {}
  set x1 {}
  set y1 {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend x0 [$box xMin]
    lappend y0 [$box yMin]
    lappend x1 [$box xMax]
    lappend y1 [$box yMax]
  }
  set span [expr {max([tcl::mathfunc::max {*}$x1] - [tcl::mathfunc::min {*}$x0],
                      [tcl::mathfunc::max {*}$y1] - [tcl::mathfunc::min {*}$y0])}]
  if {$span > $widest} {
    set widest $span
    set widest_group $name
  }
}
puts [format "flow: widest group %s spans %.2f um (limit %.1f)" $widest_group [microns $widest] $spare_box]
if {[microns $widest] > $spare_box} {
  error "flow: spare group $widest_group spans more than $spare_box um"
}
global_connect

# route the tie nets and the nets of moved revision cells
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $flow_dir/spares_congestion.rpt
set_thread_count $route_threads
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $flow_dir/spares_violations.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# count the router's violations and the nets left open
set violations 0
if {[file exists $flow_dir/spares_violations.rpt]} {
  set stream [open $flow_dir/spares_violations.rpt]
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

# Fill the rows with plain filler cells. Decap cells placed after routing
# can break spacing to the wires.
filler_placement $fill_masters
global_connect
check_placement
set cells_after [count_cells]
set utilization_after [utilization]
puts [format "flow: spares end with %d cells at %.2f %% utilization" $cells_after $utilization_after]

# write the database, the DEF, the netlist and the spare list
save_stage final
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types || [$master isFiller]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $flow_dir/final.v
puts "flow: wrote $flow_dir/final.v without [llength [dict keys $physical]] kinds of physical cells"
set stream [open $flow_dir/spares.txt w]
puts $stream "# spare groups of release 2.0: name, tie cell x and y in um, seed, cells"
dict for {name group} $spare_groups {
  lassign $group x y seed cells
  puts $stream [format "%s %.3f %.3f %s %s" $name [microns $x] [microns $y] $seed \
    [join [lmap inst $cells { $inst getName }] ,]]
}
close $stream
puts "flow: wrote $flow_dir/spares.txt"

# time on a fresh extraction, as the ECO stage does
extract_parasitics -ext_model_file $rc_rules
write_spef $flow_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/final.spef
}
unset_case_analysis [get_ports $scan_enable_port]
time_scan_inputs_for_hold
set_case_analysis 0 [get_ports $scan_enable_port]
report_corners extracted
set func_setup [worst_slack -max -corner ss]
set func_hold [worst_slack -min -corner ff]
unset_case_analysis [get_ports $scan_enable_port]
set free_hold [worst_slack -min -corner ff]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts [format "flow: spares hold %.1f ps with the scan enable free" $free_hold]
puts "flow: $slew_violations slew and $capacitance_violations capacitance violations"
report_checks -path_delay max -corner ss -digits 1
report_checks -path_delay min -corner ff -digits 1
report_insertion clk ss extracted
report_insertion ring_clk ss extracted

# figures for the routed check and of the change
set stream [open $flow_dir/route_figures.txt w]
puts $stream [format "worst slack max %.2f" $func_setup]
puts $stream [format "worst slack min %.2f" [expr {min($func_hold, $free_hold)}]]
puts $stream "router violations $violations"
puts $stream "unrouted nets $open_nets"
puts $stream "slew violations $slew_violations"
puts $stream "capacitance violations $capacitance_violations"
close $stream
set stream [open $flow_dir/spares_figures.txt w]
puts $stream "spare groups [dict size $spare_groups]"
puts $stream "seeded groups $seeded"
puts $stream "added groups [expr {$group_number - $seeded}]"
puts $stream "spare cells [llength $spare_cells]"
puts $stream [format "farthest register %.2f um %s" [microns $worst] $farthest_name]
puts $stream [format "widest group %.2f um %s" [microns $widest] $widest_group]
puts $stream "revision cells moved [llength $moved_revision]"
puts $stream "nets routed [llength $touched]"
puts $stream "cells before $cells_before"
puts $stream "cells after $cells_after"
puts $stream [format "utilization before %.2f" $utilization_before]
puts $stream [format "utilization after %.2f" $utilization_after]
close $stream
