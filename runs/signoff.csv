name,figure,value
cdpc_engine,bench_busy_from_ns,36858
cdpc_engine,bench_busy_to_ns,39890
cdpc_engine,bench_symbol_to_sample_cycles,482
cdpc_engine,bench_symbols_per_kcycle,875
cdpc_engine,cell_area_um2,7720.75
cdpc_engine,core_area_um2,14546.5
cdpc_engine,die_area_um2,15072.2
cdpc_engine,die_aspect,0.998681
cdpc_engine,excepted_endpoints,0
cdpc_engine,exceptions,1
cdpc_engine,hold_slack_ns,0.006522
cdpc_engine,period_ns,1
cdpc_engine,power_mw,59.5354
cdpc_engine,setup_slack_ns,0.020355
cdpc_engine,synth_cells,50849
cdpc_engine,timed_endpoints,31530
cdpc_engine,wire_length_um,172034
cdpc_tile,bench_busy_from_ns,36858
cdpc_tile,bench_busy_to_ns,39890
cdpc_tile,bench_symbol_to_sample_cycles,482
cdpc_tile,bench_symbols_per_kcycle,875
cdpc_tile,cell_area_um2,4798.86
cdpc_tile,core_area_um2,90579.3
cdpc_tile,die_area_um2,92088.3
cdpc_tile,die_aspect,2.99908
cdpc_tile,excepted_endpoints,1186
cdpc_tile,exceptions,7
cdpc_tile,hold_slack_ns,0.000569
cdpc_tile,max_delays_ns,11
cdpc_tile,period_ns,1
cdpc_tile,power_mw,314.329
cdpc_tile,setup_slack_ns,0.015175
cdpc_tile,synth_cells,32446
cdpc_tile,timed_endpoints,13554
cdpc_tile,wire_length_um,262113
cdpc_tile-eco,bench_busy_from_ns,36858
cdpc_tile-eco,bench_busy_to_ns,39890
cdpc_tile-eco,bench_symbol_to_sample_cycles,482
cdpc_tile-eco,bench_symbols_per_kcycle,875
cdpc_tile-eco,cell_area_um2,4798.86
cdpc_tile-eco,core_area_um2,90579.3
cdpc_tile-eco,die_area_um2,92088.3
cdpc_tile-eco,die_aspect,2.99908
cdpc_tile-eco,eco_cells,0
cdpc_tile-eco,excepted_endpoints,1190
cdpc_tile-eco,exceptions,7
cdpc_tile-eco,hold_slack_ns,0.000569
cdpc_tile-eco,max_delays_ns,11
cdpc_tile-eco,period_ns,1
cdpc_tile-eco,power_mw,314.35
cdpc_tile-eco,setup_slack_ns,0.016054
cdpc_tile-eco,synth_cells,32541
cdpc_tile-eco,timed_endpoints,13558
cdpc_tile-eco,wire_length_um,265436
