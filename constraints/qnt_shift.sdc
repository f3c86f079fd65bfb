# Scan shift mode

# both clocks at the 200 MHz shift rate
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Hold scan_en at 1 so that every scan mux selects its chain and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode at 1 so that the reset pins bypass their synchronizers, as the tester drives them.
set_case_analysis 1 [get_ports test_mode]
# Hold both resets released, because the test procedure keeps them high while the chains shift, and with scan_en at 1 every flop takes its scan input, so no reset value reaches a register.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# ports, crossings and resets
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir qnt_ports.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir qnt_ports.sdc]
source [file join $constraints_dir qnt_async.sdc]

