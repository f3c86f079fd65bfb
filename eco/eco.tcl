# Release 1.1 functional ECO on the routed layout of release 1.0

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set eco_dir [flow_env ECO_DIR build/eco/flow]
file mkdir $eco_dir

# open release 1.0's routed layout at both corners
open_corner_stage final
set block [ord::get_db_block]
read_built_constraints
set_wire_values
set start_cells [cell_places]

# Take the fill out before any edit and start the incremental global route,
# so that the router sees the new cells and pins as changes.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
global_route -start_incremental

# find the ring's packet register, configuration registers and write flag
set registers [ring_registers u_ring]
proc inverted {name} {
  return [register_inverted_output $::registers $name]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set address_n($bit) [inverted "in_data\[[expr {32 + $bit}]\]"]
}
set write_n [inverted "in_data\[42\]"]
foreach bit {0 1 2 3 4 5 6 8 9 10 11 12 13 14 16 17 18 19 20 21 22 24 25 26 27 28 29 30} {
  set data_n($bit) [inverted "in_data\[$bit\]"]
}
set codec_n [inverted codec_reg]
for {set bit 2} {$bit < 7} {incr bit} {
  set slice_qp_n($bit) [inverted "slice_qp_reg\[$bit\]"]
}
puts "eco: found the packet register, CODEC and SLICE_QP in the ring"

# The new gates take the registers' inverted outputs (n*). Each line gives
# the instance, the cell and its pins, with the net on each pin. A net
# without a leading $ is new.
set cell_prefix eco11_
set gates {}

# decode CODEC (0x05), SLICE_QP (0x07), CHROMA_OFFSET (0x08) and the
# CHROMA_TABLE block (0x40 to 0x5F)
lappend gates {addr_high_zero AND4x1 A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(4) Y addr_high_zero}
lappend gates {addr_low_7 NOR3xp33 A $address_n(2) B $address_n(1) C $address_n(0) Y addr_low_7}
lappend gates {is_slice_qp AND3x1 A addr_high_zero B $address_n(3) C addr_low_7 Y is_slice_qp}
lappend gates {addr_bits_2_0 NOR2xp33 A $address_n(2) B $address_n(0) Y addr_bits_2_0}
lappend gates {is_codec AND4x1 A addr_high_zero B $address_n(3) C $address_n(1) D addr_bits_2_0 Y is_codec}
lappend gates {addr_low_0 AND3x1 A $address_n(2) B $address_n(1) C $address_n(0) Y addr_low_0}
lappend gates {addr_bit_3 INVx1 A $address_n(3) Y addr_bit_3}
lappend gates {is_offset AND3x1 A addr_high_zero B addr_bit_3 C addr_low_0 Y is_offset}
lappend gates {addr_bit_6 INVx1 A $address_n(6) Y addr_bit_6}
lappend gates {is_table AND3x1 A $address_n(7) B addr_bit_6 C $address_n(5) Y is_table}

# SLICE_QP below -12, or above 51 with CODEC at HEVC
lappend gates {qp_top AOI211xp5 A1 $data_n(3) A2 $data_n(2) B $data_n(5) C $data_n(4) Y qp_top}
lappend gates {qp_low NOR2xp33 A $data_n(6) B qp_top Y qp_low}
lappend gates {qp_high AND3x1 A $data_n(6) B $codec_n C qp_top Y qp_high}
lappend gates {qp_bad OR2x2 A qp_low B qp_high Y qp_bad}

# CODEC to HEVC while SLICE_QP is above 51
lappend gates {held_qp_top AOI211xp5 A1 $slice_qp_n(3) A2 $slice_qp_n(2) B $slice_qp_n(5) C $slice_qp_n(4) Y held_qp_top}
lappend gates {codec_bad AND3x1 A $data_n(0) B $slice_qp_n(6) C held_qp_top Y codec_bad}

# CHROMA_OFFSET fields above 12 or below -12
foreach {field low} {cb 0 cr 8} {
  set b0 [expr {$low}]
  set b1 [expr {$low + 1}]
  set b2 [expr {$low + 2}]
  set b3 [expr {$low + 3}]
  set b4 [expr {$low + 4}]
  lappend gates [list ${field}_top AOI211xp5 A1 "\$data_n($b1)" A2 "\$data_n($b0)" B "\$data_n($b3)" C "\$data_n($b2)" Y ${field}_top]
  lappend gates [list ${field}_high AND2x2 A "\$data_n($b4)" B ${field}_top Y ${field}_high]
  lappend gates [list ${field}_mid NAND2xp5 A "\$data_n($b3)" B "\$data_n($b2)" Y ${field}_mid]
  lappend gates [list ${field}_low NOR2xp33 A "\$data_n($b4)" B ${field}_mid Y ${field}_low]
}
lappend gates {offset_bad OR4x1 A cb_high B cb_low C cr_high D cr_low Y offset_bad}

# CHROMA_TABLE entries below -12
foreach entry {0 1 2 3} {
  set low [expr {8 * $entry}]
  set b2 [expr {$low + 2}]
  set b3 [expr {$low + 3}]
  set b4 [expr {$low + 4}]
  set b5 [expr {$low + 5}]
  set b6 [expr {$low + 6}]
  lappend gates [list entry${entry}_top AOI211xp5 A1 "\$data_n($b3)" A2 "\$data_n($b2)" B "\$data_n($b5)" C "\$data_n($b4)" Y entry${entry}_top]
  lappend gates [list entry${entry}_low NOR2xp33 A "\$data_n($b6)" B entry${entry}_top Y entry${entry}_low]
}
lappend gates {table_bad OR4x1 A entry0_low B entry1_low C entry2_low D entry3_low Y table_bad}

# a write of any of them with a value out of range
lappend gates {refuse_qp AND2x2 A is_slice_qp B qp_bad Y refuse_qp}
lappend gates {refuse_codec AND2x2 A is_codec B codec_bad Y refuse_codec}
lappend gates {refuse_offset AND2x2 A is_offset B offset_bad Y refuse_offset}
lappend gates {refuse_table AND2x2 A is_table B table_bad Y refuse_table}
lappend gates {range_ok NOR4xp25 A refuse_qp B refuse_codec C refuse_offset D refuse_table Y range_ok}
lappend gates {write_ok_n OR2x2 A $write_n B range_ok Y write_ok_n}

set added [add_gates $cell_prefix $gates]
set write_ok_n [$block findNet ${cell_prefix}net_write_ok_n]

# The ring refuses every write to an unlisted address. Show the decode
# address bit 5 as 1 for a write out of range, which moves all four
# registers to unlisted addresses (0x25, 0x27, 0x28 and 0x60 to 0x7F) and
# leaves ERRORS, WEIGHT_DATA and every read alone. The packet's own address
# and the scan chain keep the register's true output.
set address_bit [lindex [register_output $registers "in_data\[37\]"] 0]
set kept_pins [list "u_ring.out_data_q\\\[37\\\]*/D" "*/SI"]
lassign [remap_decode_loads $cell_prefix address_bit_5 $address_bit $write_ok_n $kept_pins] remapped gated_nets
incr added [llength $gated_nets]
puts "eco: moved $remapped decode loads of address bit 5 behind [llength $gated_nets] new gates"

# place the new cells in free sites near their pins, with no start cell moved
set new_cells [eco_cells $cell_prefix]
place_near_pins $new_cells
set removed_fill [clear_fill_around $new_cells 3.0 4]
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
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement
puts "eco: [llength $restored] fill cells put back"

# record the change
set violations [count_router_violations $eco_dir/eco_violations.rpt]
set open_nets [count_open_nets]
puts "eco: $violations router violations"
puts "eco: $open_nets unrouted nets"
set stream [open $eco_dir/eco_changes.txt w]
puts $stream "cells added $added"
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

# time on a fresh extraction
extract_parasitics -ext_model_file $rc_rules
write_spef $eco_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $eco_dir/final.spef
}
set_case_analysis 0 [get_ports $scan_enable_port]
report_corners eco
set func_setup [worst_slack -max -corner ss]
set func_hold [worst_slack -min -corner ff]
report_checks -path_delay max -corner ss -through [get_pins ${cell_prefix}*/Y] -digits 1
report_checks -path_delay min -corner ff -through [get_pins ${cell_prefix}*/Y] -digits 1
unset_case_analysis [get_ports $scan_enable_port]
set free_hold [worst_slack -min -corner ff]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts "eco: $slew_violations slew and $capacitance_violations capacitance violations"
count_cells

# figures for the routed check, as the flow writes them
set stream [open $eco_dir/route_figures.txt w]
puts $stream [format "worst slack max %.2f" $func_setup]
puts $stream [format "worst slack min %.2f" [expr {min($func_hold, $free_hold)}]]
puts $stream "router violations $violations"
puts $stream "unrouted nets $open_nets"
puts $stream "slew violations $slew_violations"
puts $stream "capacitance violations $capacitance_violations"
close $stream
