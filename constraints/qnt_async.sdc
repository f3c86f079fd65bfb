# Crossings and asynchronous resets of the func and shift modes

# one core period, as release 1.0's clock unless a speed grade set it
if {![info exists core_period]} {
  set core_period 673.4
}

# Bound paths from the core to the ring clock to one core period, the crossing limit, because the two clocks are asynchronous.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound paths from the ring to the core clock to one core period, the crossing limit, because the two clocks are asynchronous.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold from the core to the ring clock, since the receiving synchronizers and handshake tolerate any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold from the ring to the core clock, since the receiving synchronizers and handshake tolerate any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the asynchronous core reset pin to one core period at its registers, the limit for asynchronous inputs.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -data_pins]
# Drop hold on the core reset pin at its registers, since it is asynchronous to both clocks.
set_false_path -hold -from [get_ports rst_n] -to [all_registers -data_pins]
# Bound the asynchronous ring reset pin to one core period at its registers, the limit for asynchronous inputs.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [all_registers -data_pins]
# Drop hold on the ring reset pin at its registers, since it is asynchronous to both clocks.
set_false_path -hold -from [get_ports ring_rst_n] -to [all_registers -data_pins]
