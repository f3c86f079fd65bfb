# Margins and crossings of both modes

# clock margins and on-chip variation
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10%, because their Liberty is one typical view used at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# one core period, release 1.0's unless a speed grade's check set it
if {![info exists ::core_period]} {
  set ::core_period 673.4
}
# Bound paths from the core to the ring clock to one core period, the crossing limit, because the two clocks are asynchronous.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound paths from the ring to the core clock to one core period, the crossing limit, because the two clocks are asynchronous.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold from the core to the ring clock, since the receiving synchronizers and handshake tolerate any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold from the ring to the core clock, since the receiving synchronizers and handshake tolerate any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
