name,figure,value
wcb,bench_cycles,4718
wcb,bench_lines_per_cycle,1
wcb,bench_writes_per_cycle,1
wcb,cell_area_um2,8214.02
wcb,core_area_um2,18264
wcb,die_area_um2,19466.7
wcb,excepted_endpoints,4068
wcb,exceptions,17
wcb,hold_slack_ns,0.008267
wcb,max_delays_ns,11.111
wcb,period_ns,1.111
wcb,power_mw,73.6109
wcb,setup_slack_ns,0.036114
wcb,synth_cells,44587
wcb,timed_endpoints,108407
wcb,wire_length_um,409589
