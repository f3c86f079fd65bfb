# Functional mode

# core and ring clocks
# The fast speed grade sets core_period before it reads this file.
if {![info exists core_period]} {
  set core_period 673.4
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Hold scan_en at 0 so that every scan mux and clock gate test enable passes functional data only.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode at 0 so that both resets go through their synchronizers, as they do in use.
set_case_analysis 0 [get_ports test_mode]

# ports, crossings and resets
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir qnt_ports.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir qnt_ports.sdc]
source [file join $constraints_dir qnt_async.sdc]

# Cut the scan inputs, because with scan_en held at 0 no flop takes its scan input, which the proof of the layout netlist against the RTL shows.
set_false_path -from [get_ports {scan_in[*] scan_in_ring}]
# Cut the scan outputs, because each feeds only the scan input of the copy to the north, which takes nothing while scan_en is 0.
set_false_path -to [get_ports {scan_out[*] scan_out_ring}]
