# Spare detour trial at the QP tracker

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set trial_dir [flow_env TRIAL_DIR build/trial-qp]
set register_name [flow_env TRIAL_REGISTER {u_select.u_tracker.above_qp[6]}]
file mkdir $trial_dir

# open release 1.4's routed layout at both corners, timed in func
open_corner_stage final
set block [ord::get_db_block]
read_built_constraints
set_wire_values
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/final.spef
}
set start_cells [cell_places]
set start_count [llength [$block getInsts]]

# find the register by its RTL name
set register ""
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  regsub {\$_.*$} $name "" name
  if {$name eq $register_name && [[$inst getMaster] isSequential]} {
    set register $inst
  }
}
if {$register eq ""} {
  error "trial: no register $register_name"
}
set data_pin [$register findITerm D]
set data_net [$data_pin getNet]
set endpoint [get_pins [$register getName]/D]
lassign [$register getLocation] register_x register_y
puts [format "trial: %s is %s at (%.3f, %.3f), D on %s with %d pins" $register_name \
  [[$register getMaster] getName] [microns $register_x] [microns $register_y] [$data_net getName] \
  [llength [$data_net getITerms]]]
foreach iterm [$data_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
    puts "trial: driver [plain_name [$driver getName]] [[$driver getMaster] getName]/[[$iterm getMTerm] getName]"
  }
}

# time the input before the change, on release 1.4's own extraction
report_checks -path_delay max -corner ss -to $endpoint -fields {slew cap} -digits 1
set slack_before [get_property $endpoint slack_max]
puts [format "trial: before: %s/D setup slack at ss %.1f ps (flow extraction)" $register_name $slack_before]

# A group is free when every pin of its cells is open or on its own tie net.
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_(\w+)$} [$inst getName] -> group cell]} {
    continue
  }
  if {![dict exists $groups $group]} {
    dict set groups $group 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getName] ne "spare_${group}_tie_net"} {
      dict set groups $group 0
    }
  }
}
set used [lsort [dict keys [dict filter $groups value 0]]]
puts "trial: [dict size $groups] groups, [llength $used] in use: $used"

# pick the free group whose tie cell is nearest, as the reach report measures
set best ""
dict for {group free} $groups {
  if {!$free} {
    continue
  }
  lassign [[$block findInst spare_${group}_tie] getLocation] x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $group]
  }
}
lassign $best tie_distance group
puts [format "trial: nearest free group %s, tie cell %.2f um from the register" $group [microns $tie_distance]]

# take that group's NAND2 nearer the register
set nand ""
foreach cell {nand0 nand1} {
  set inst [$block findInst spare_${group}_$cell]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  if {$nand eq "" || $distance < [lindex $nand 0]} {
    set nand [list $distance $inst]
  }
}
lassign $nand nand_distance nand
set inverter [$block findInst spare_${group}_inv0]
puts [format "trial: spare %s %.2f um from the register, constant from %s" [$nand getName] \
  [microns $nand_distance] [$inverter getName]]

# Rewire as the detour model has it: the driver's net to A, a constant 1 on
# B, Y to the register. The group's tie net holds 0, which would block A, so
# B takes the output of the group's inverter, whose input stays on the tie.
# The register then takes the inverse of its data, so this copy is never
# shipped.
set touched {}
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}
set high_net [new_net trial_qp_net_high]
set detour_net [new_net trial_qp_net_detour]
move_pin [$nand findITerm A] $data_net
move_pin [$nand findITerm B] $high_net
move_pin [$inverter findITerm Y] $high_net
move_pin [$nand findITerm Y] $detour_net
move_pin $data_pin $detour_net
puts "trial: [dict size $touched] nets gain or lose pins or are new: [lsort [dict keys $touched]]"

# route the touched nets again
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $trial_dir/congestion.rpt
set_thread_count [flow_env TRIAL_THREADS 4]
lassign [split $route_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $trial_dir/violations.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# check that no cell moved and every net is routed
set end_count [llength [$block getInsts]]
if {$end_count != $start_count} {
  error "trial: $start_count cells at the start, $end_count now"
}
check_moved $start_cells {}
set violations [count_router_violations $trial_dir/violations.rpt]
set open_nets [count_open_nets]
puts "trial: $violations router violations, $open_nets unrouted nets"
foreach net [list $data_net $detour_net $high_net] {
  puts [format "trial: net %s routed %.2f um" [$net getName] [microns [[$net getWire] getLength]]]
}

# write the database, the DEF and the netlist
set flow_dir $trial_dir
save_stage final
write_netlist_without_physical $trial_dir/final.v

# time the input after the change on a fresh extraction
extract_parasitics -ext_model_file $rc_rules
write_spef $trial_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $trial_dir/final.spef
}
report_checks -path_delay max -corner ss -to $endpoint -fields {slew cap} -digits 1
set slack_after [get_property $endpoint slack_max]
puts [format "trial: after: %s/D setup slack at ss %.1f ps (flow extraction), %.1f ps lost" $register_name \
  $slack_after [expr {$slack_before - $slack_after}]]
report_corners func
set stream [open $trial_dir/trial_figures.txt w]
puts $stream "register $register_name"
puts $stream "group $group"
puts $stream "spare [$nand getName]"
puts $stream [format "tie distance %.2f" [microns $tie_distance]]
puts $stream [format "spare distance %.2f" [microns $nand_distance]]
foreach net [list $data_net $detour_net] label {out back} {
  puts $stream [format "wire %s %.2f" $label [microns [[$net getWire] getLength]]]
}
puts $stream [format "flow slack before %.1f" $slack_before]
puts $stream [format "flow slack after %.1f" $slack_after]
puts $stream "router violations $violations"
puts $stream "unrouted nets $open_nets"
close $stream
