# Two abutted copies, scan shift mode

# both clocks at the 200 MHz shift rate, one port each for both copies
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Hold scan_en at 1, which copy B receives through copy A, so that every scan mux selects its chain.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode at 1 so that the reset pins bypass the synchronizers, as the tester drives them.
set_case_analysis 1 [get_ports test_mode]
# Hold both resets released, because the test procedure keeps them high while the chains shift.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

source [file join [file dirname [info script]] pair_common.sdc]
