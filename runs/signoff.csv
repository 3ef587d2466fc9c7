name,figure,value
plb_part,bench_longest_stall_cycles,19
plb_part,bench_pairs_per_kcycle,342.3
plb_part,cell_area_um2,4021.25
plb_part,core_area_um2,9833.22
plb_part,die_area_um2,9930.38
plb_part,excepted_endpoints,0
plb_part,exceptions,2
plb_part,hold_slack_ns,0.007706
plb_part,period_ns,0.937
plb_part,power_mw,27.1921
plb_part,setup_slack_ns,0.03913
plb_part,synth_cells,20536
plb_part,timed_endpoints,41182
plb_part,wire_length_um,158333
plb_tile,bench_longest_stall_cycles,19
plb_tile,bench_pairs_per_kcycle,342.3
plb_tile,cell_area_um2,5778.02
plb_tile,core_area_um2,21195.7
plb_tile,die_area_um2,62313.1
plb_tile,excepted_endpoints,33415
plb_tile,exceptions,15
plb_tile,hold_slack_ns,0.008122
plb_tile,max_delays_ns,10.937
plb_tile,period_ns,0.937
plb_tile,power_mw,117.786
plb_tile,setup_slack_ns,0.047675
plb_tile,synth_cells,18676
plb_tile,timed_endpoints,75935
plb_tile,wire_length_um,464028
plb_tile-eco,bench_longest_stall_cycles,19
plb_tile-eco,bench_pairs_per_kcycle,342.3
plb_tile-eco,cell_area_um2,5419.46
plb_tile-eco,core_area_um2,21195.7
plb_tile-eco,die_area_um2,62313.1
plb_tile-eco,excepted_endpoints,2030
plb_tile-eco,exceptions,12
plb_tile-eco,hold_slack_ns,0.009115
plb_tile-eco,max_delays_ns,10.937
plb_tile-eco,period_ns,0.937
plb_tile-eco,power_mw,117.306
plb_tile-eco,setup_slack_ns,0.040075
plb_tile-eco,synth_cells,18350
plb_tile-eco,timed_endpoints,43458
plb_tile-eco,wire_length_um,454725
