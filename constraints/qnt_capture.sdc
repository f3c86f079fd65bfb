# Scan capture mode

# Both clocks at the 200 MHz shift rate, on one waveform. The capture
# procedure pulses clk in the first capture cycle and ring_clk in the next,
# never both in one cycle, so a path between them is launched one period
# before it is captured. It is timed as a path between two clocks of this
# waveform, setup over that period, and hold against the edge before, as
# the multicycle paths at the end of this file say.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Hold test_mode at 1 so that the reset pins bypass their synchronizers, as the tester drives them.
set_case_analysis 1 [get_ports test_mode]

# ports of every mode
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir qnt_ports.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir qnt_ports.sdc]

# scan enable, free, so that its fall before the capture edge and its rise
# before the next shift edge are timed at every scan mux and clock gate
# test enable: 1.6 ns from the tester to the column's south copy and up to
# 0.25 ns through each of the seven copies below the northmost, against
# each clock, because the chip does not balance one with the other
set_input_delay {*}$core_clock -max 3350 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max 3350 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
# Leave each copy's pass-through at most 0.25 ns, the share that the budget above gives it.
set_output_delay {*}$core_clock -max 1400 [get_ports scan_en_out]
set_output_delay {*}$core_clock -min 0 [get_ports scan_en_out]

# reset pins through the bypass, each driven by the tester on its own
# clock; the core reset also reaches the ring's synchronizer of it
set_input_delay {*}$core_clock -max 1600 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$ring_clock -max 1600 -add_delay [get_ports rst_n]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports rst_n]
set_input_delay {*}$ring_clock -max 1600 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]

# The procedure pulses clk and ring_clk in different capture cycles, so no
# crossing register is captured by the other clock's edge at which it
# launches: the edge before the capture is the last shift edge, when scan_en
# is still 1. Check hold on the crossings against that edge, one period
# earlier. Setup keeps the one period between the two capture cycles.
set ring_to_core [get_cells {u_ring.xfer_req* u_ring.xfer_is_weight* u_ring.xfer_config* u_ring.xfer_weight_addr* u_ring.g_weight*sub_word*}]
set core_to_ring [get_cells {u_cfg_rx.xfer_ack* u_cfg_rx.cfg_taken* u_read_ctrl.active_bank*}]
# Move hold on the ring-to-core crossings to the last shift edge, because clk captures only in the cycle before ring_clk does.
set_multicycle_path -hold 1 -from $ring_to_core -to [get_clocks clk]
# Move hold on the core-to-ring crossings to the last shift edge, because ring_clk captures only in the cycle after clk does.
set_multicycle_path -hold 1 -from $core_to_ring -to [get_clocks ring_clk]
