name,figure,value
plb_part,bench_longest_stall_cycles,16
plb_part,bench_pairs_per_kcycle,342.5
plb_part,cell_area_um2,4689.7
plb_part,core_area_um2,10752.3
plb_part,die_area_um2,10853.9
plb_part,excepted_endpoints,0
plb_part,exceptions,2
plb_part,hold_slack_ns,0.006651
plb_part,period_ns,0.937
plb_part,power_mw,27.4399
plb_part,setup_slack_ns,0.032182
plb_part,synth_cells,21824
plb_part,timed_endpoints,26864
plb_part,wire_length_um,169537
plb_tile,bench_longest_stall_cycles,16
plb_tile,bench_pairs_per_kcycle,342.5
plb_tile,cell_area_um2,5507.1
plb_tile,core_area_um2,20562.5
plb_tile,die_area_um2,65437
plb_tile,excepted_endpoints,1780
plb_tile,exceptions,12
plb_tile,hold_slack_ns,0.007704
plb_tile,max_delays_ns,10.937
plb_tile,period_ns,0.937
plb_tile,power_mw,117.936
plb_tile,setup_slack_ns,0.047077
plb_tile,synth_cells,18075
plb_tile,timed_endpoints,43086
plb_tile,wire_length_um,455004
