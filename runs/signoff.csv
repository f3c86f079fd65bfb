name,figure,value
qnt,bench_16x16_one_cycles_per_block,32
qnt,bench_4x4_alternate_cycles_per_block,5
qnt,bench_4x4_four_cycles_per_block,17
qnt,bench_4x4_one_cycles_per_block,5
qnt,bench_8x8_alternate_cycles_per_block,8
qnt,bench_8x8_four_cycles_per_block,32
qnt,bench_8x8_one_cycles_per_block,8
qnt,bench_cycles,8361
qnt,bench_cycles_per_candidate,128
qnt,cell_area_um2,13226
qnt,core_area_um2,43170.6
qnt,die_area_um2,44098.2
qnt,excepted_endpoints,3448
qnt,exceptions,15
qnt,hold_slack_ns,0.011975
qnt,max_delays_ns,0.6734
qnt,period_ns,0.6734
qnt,power_mw,139.44
qnt,setup_slack_ns,0.022349
qnt,synth_cells,70575
qnt,timed_endpoints,75177
qnt,wire_length_um,542183
