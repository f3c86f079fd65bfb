# Ports of every mode

# clock margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built, because the flow sources this file again at that point.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10%, because their Liberty is one typical view used at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which needs the tree built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# A check that times one corner at a time names sign-off's reference
# registers here, since a session of one corner can find another register
# nearest the mean arrival.
if {[info exists ::reference_pins]} {
  set core_clock [list -clock clk -reference_pin [get_pins [dict get $::reference_pins clk]]]
  set ring_clock [list -clock ring_clk -reference_pin [get_pins [dict get $::reference_pins ring_clk]]]
}

# coefficient stream, west
set coef_inputs [get_ports -filter "direction == input" coef_*]
set_input_delay {*}$core_clock -max 270 $coef_inputs
set_input_delay {*}$core_clock -min 0 $coef_inputs
set_output_delay {*}$core_clock -max 300 [get_ports coef_ready]
set_output_delay {*}$core_clock -min 0 [get_ports coef_ready]

# result record and level stream, east
set east_outputs [get_ports {res_* lvl_*}]
set_output_delay {*}$core_clock -max 335 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# register ring, south in and north out
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_clock -max 1600 $ring_inputs
# Let ring inputs change 60 ps before the mean arrival, because the south
# neighbour's output register stands at the seam, and the chip may spend that
# much ring_clk skew between neighbouring copies.
set_input_delay {*}$ring_clock -min -60 $ring_inputs
set_output_delay {*}$ring_clock -max 1600 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan chains, core chains on clk
set_input_delay {*}$core_clock -max 1600 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 1600 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# ring chain on ring_clk
set_input_delay {*}$ring_clock -max 1600 [get_ports scan_in_ring]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_in_ring]
set_output_delay {*}$ring_clock -max 1600 [get_ports scan_out_ring]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_out_ring]
