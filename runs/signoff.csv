name,figure,value
plb_part,bench_longest_stall_cycles,16
plb_part,bench_pairs_per_kcycle,342.5
plb_part,cell_area_um2,4713.66
plb_part,core_area_um2,10752.3
plb_part,die_area_um2,10853.9
plb_part,excepted_endpoints,0
plb_part,exceptions,2
plb_part,hold_slack_ns,0.006278
plb_part,period_ns,0.937
plb_part,power_mw,27.4985
plb_part,setup_slack_ns,0.042209
plb_part,synth_cells,21824
plb_part,timed_endpoints,26864
plb_part,wire_length_um,171459
