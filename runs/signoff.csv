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
qnt,cell_area_um2,13185.1
qnt,core_area_um2,43312.6
qnt,die_area_um2,44241.8
qnt,excepted_endpoints,3444
qnt,exceptions,15
qnt,hold_slack_ns,0.01417
qnt,max_delays_ns,0.6734
qnt,period_ns,0.6734
qnt,power_mw,141.647
qnt,setup_slack_ns,0.017169
qnt,synth_cells,71575
qnt,timed_endpoints,75371
qnt,wire_length_um,546610
qnt-1.2,bench_16x16_one_cycles_per_block,32
qnt-1.2,bench_4x4_alternate_cycles_per_block,5
qnt-1.2,bench_4x4_four_cycles_per_block,17
qnt-1.2,bench_4x4_one_cycles_per_block,5
qnt-1.2,bench_8x8_alternate_cycles_per_block,8
qnt-1.2,bench_8x8_four_cycles_per_block,32
qnt-1.2,bench_8x8_one_cycles_per_block,8
qnt-1.2,bench_cycles,8361
qnt-1.2,bench_cycles_per_candidate,128
qnt-1.2,cell_area_um2,13188.6
qnt-1.2,core_area_um2,43312.6
qnt-1.2,die_area_um2,44241.8
qnt-1.2,excepted_endpoints,4295
qnt-1.2,exceptions,18
qnt-1.2,hold_slack_ns,0.013984
qnt-1.2,max_delays_ns,0.6734
qnt-1.2,multicycles,1
qnt-1.2,period_ns,0.6734
qnt-1.2,power_mw,141.649
qnt-1.2,setup_slack_ns,0.017169
qnt-1.2,synth_cells,72366
qnt-1.2,timed_endpoints,131008
qnt-1.2,wire_length_um,547193
qnt-1.3,bench_16x16_one_cycles_per_block,32
qnt-1.3,bench_4x4_alternate_cycles_per_block,5
qnt-1.3,bench_4x4_four_cycles_per_block,17
qnt-1.3,bench_4x4_one_cycles_per_block,5
qnt-1.3,bench_8x8_alternate_cycles_per_block,8
qnt-1.3,bench_8x8_four_cycles_per_block,32
qnt-1.3,bench_8x8_one_cycles_per_block,8
qnt-1.3,bench_cycles,8361
qnt-1.3,bench_cycles_per_candidate,128
qnt-1.3,cell_area_um2,13280.9
qnt-1.3,core_area_um2,43312.6
qnt-1.3,die_area_um2,44241.8
qnt-1.3,excepted_endpoints,4295
qnt-1.3,exceptions,18
qnt-1.3,hold_slack_ns,0.01403
qnt-1.3,max_delays_ns,0.6734
qnt-1.3,multicycles,1
qnt-1.3,period_ns,0.6734
qnt-1.3,power_mw,141.652
qnt-1.3,setup_slack_ns,0.017169
qnt-1.3,synth_cells,74016
qnt-1.3,timed_endpoints,131008
qnt-1.3,wire_length_um,548010
qnt-1.4,bench_16x16_one_cycles_per_block,32
qnt-1.4,bench_4x4_alternate_cycles_per_block,5
qnt-1.4,bench_4x4_four_cycles_per_block,17
qnt-1.4,bench_4x4_one_cycles_per_block,5
qnt-1.4,bench_8x8_alternate_cycles_per_block,8
qnt-1.4,bench_8x8_four_cycles_per_block,32
qnt-1.4,bench_8x8_one_cycles_per_block,8
qnt-1.4,bench_cycles,8361
qnt-1.4,bench_cycles_per_candidate,128
qnt-1.4,cell_area_um2,13280.9
qnt-1.4,core_area_um2,43312.6
qnt-1.4,die_area_um2,44241.8
qnt-1.4,excepted_endpoints,4295
qnt-1.4,exceptions,18
qnt-1.4,hold_slack_ns,0.014016
qnt-1.4,max_delays_ns,0.6734
qnt-1.4,multicycles,1
qnt-1.4,period_ns,0.6734
qnt-1.4,power_mw,141.661
qnt-1.4,setup_slack_ns,0.017169
qnt-1.4,synth_cells,70439
qnt-1.4,timed_endpoints,131080
qnt-1.4,wire_length_um,549345
qnt-2.1,bench_16x16_one_cycles_per_block,32
qnt-2.1,bench_4x4_alternate_cycles_per_block,5
qnt-2.1,bench_4x4_four_cycles_per_block,17
qnt-2.1,bench_4x4_one_cycles_per_block,5
qnt-2.1,bench_8x8_alternate_cycles_per_block,8
qnt-2.1,bench_8x8_four_cycles_per_block,32
qnt-2.1,bench_8x8_one_cycles_per_block,8
qnt-2.1,bench_cycles,8361
qnt-2.1,bench_cycles_per_candidate,128
qnt-2.1,cell_area_um2,13162.2
qnt-2.1,core_area_um2,43312.6
qnt-2.1,die_area_um2,44241.8
qnt-2.1,excepted_endpoints,4299
qnt-2.1,exceptions,18
qnt-2.1,hold_slack_ns,0.01246
qnt-2.1,max_delays_ns,0.6121
qnt-2.1,multicycles,1
qnt-2.1,period_ns,0.6121
qnt-2.1,power_mw,148.875
qnt-2.1,setup_slack_ns,0.012362
qnt-2.1,synth_cells,72656
qnt-2.1,timed_endpoints,131078
qnt-2.1,wire_length_um,547571
qnt-eco,bench_16x16_one_cycles_per_block,32
qnt-eco,bench_4x4_alternate_cycles_per_block,5
qnt-eco,bench_4x4_four_cycles_per_block,17
qnt-eco,bench_4x4_one_cycles_per_block,5
qnt-eco,bench_8x8_alternate_cycles_per_block,8
qnt-eco,bench_8x8_four_cycles_per_block,32
qnt-eco,bench_8x8_one_cycles_per_block,8
qnt-eco,bench_cycles,8361
qnt-eco,bench_cycles_per_candidate,128
qnt-eco,cell_area_um2,13188.4
qnt-eco,core_area_um2,43312.6
qnt-eco,die_area_um2,44241.8
qnt-eco,excepted_endpoints,3444
qnt-eco,exceptions,15
qnt-eco,hold_slack_ns,0.014171
qnt-eco,max_delays_ns,0.6734
qnt-eco,period_ns,0.6734
qnt-eco,power_mw,141.649
qnt-eco,setup_slack_ns,0.017169
qnt-eco,synth_cells,72366
qnt-eco,timed_endpoints,75371
qnt-eco,wire_length_um,547189
qnt-fast,bench_16x16_one_cycles_per_block,32
qnt-fast,bench_4x4_alternate_cycles_per_block,5
qnt-fast,bench_4x4_four_cycles_per_block,17
qnt-fast,bench_4x4_one_cycles_per_block,5
qnt-fast,bench_8x8_alternate_cycles_per_block,8
qnt-fast,bench_8x8_four_cycles_per_block,32
qnt-fast,bench_8x8_one_cycles_per_block,8
qnt-fast,bench_cycles,8361
qnt-fast,bench_cycles_per_candidate,128
qnt-fast,cell_area_um2,13207.4
qnt-fast,core_area_um2,43312.6
qnt-fast,die_area_um2,44241.8
qnt-fast,excepted_endpoints,4295
qnt-fast,exceptions,18
qnt-fast,hold_slack_ns,0.011603
qnt-fast,max_delays_ns,0.6121
qnt-fast,multicycles,1
qnt-fast,period_ns,0.6121
qnt-fast,power_mw,151.472
qnt-fast,setup_slack_ns,0.011506
qnt-fast,synth_cells,70355
qnt-fast,timed_endpoints,131064
qnt-fast,wire_length_um,553127
