# Two abutted copies, functional mode

# core and ring clocks, one port each for both copies
# A speed grade's check sets core_period before it reads this file.
if {![info exists ::core_period]} {
  set ::core_period 673.4
}
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Hold scan_en at 0, which copy B receives through copy A, so that every scan mux passes functional data.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode at 0 so that both resets of each copy go through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pair_common.sdc]
