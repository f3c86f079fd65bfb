# Alkanet-QNT fast speed grade limits: the core clock at eleven times the
# 148.5 MHz pixel clock, every other target as the block specification's
kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the planned 78,000 instances
cells = 156000

[limits]
ir_drop_pct = 2.0

[timing]
# crossings between clk and ring_clk: one core period
max_delay_ns = 0.6121

# functional mode clocks, the core at 1.6335 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6121
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# port environment
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# coefficient stream, west
[[timing.port]]
name = "coef_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]

# level stream and result record, east
[[timing.port]]
name = "lvl_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.335]

# register ring, south in and north out
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 1.6]

# scan chains, south in and north out
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.6]

# Scan capture at the shift rate: test_mode at 1, scan_en timed from the
# tester, one capture pulse per clock. Every entry is required here.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "*"
modes = ["capture"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "coef_*"
modes = ["capture"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "lvl_*"
modes = ["capture"]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "res_*"
modes = ["capture"]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "ring_in_*"
modes = ["capture"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["capture"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 1.6]

# static drop at the slow corner, 2.0 mW for each SRAM on top of its Liberty power
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0

# signals on M1 to M7, grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one 32x32 candidate every 128 cycles in the sustained workload
[[goal]]
figure = "bench_cycles_per_candidate"
max = 128.0

# outline at RTL freeze: 1.6 to 1 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 44300.0
