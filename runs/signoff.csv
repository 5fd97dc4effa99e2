name,figure,value
fgm_packer,bench_line_words_per_kcycle,1000
fgm_packer,bench_workload_end_ns,120029
fgm_packer,bench_workload_start_ns,117801
fgm_packer,cell_area_um2,19672.2
fgm_packer,core_area_um2,72654.6
fgm_packer,die_area_um2,73828.5
fgm_packer,excepted_endpoints,350
fgm_packer,exceptions,18
fgm_packer,hold_slack_ns,0.007198
fgm_packer,max_delays_ns,0.87
fgm_packer,period_ns,0.87
fgm_packer,power_mw,310.624
fgm_packer,setup_slack_ns,0.094956
fgm_packer,synth_cells,102046
fgm_packer,timed_endpoints,115709
fgm_packer,wire_length_um,1.72503e+06
fgm_packer_1g25,bench_line_words_per_kcycle,1000
fgm_packer_1g25,bench_workload_end_ns,111516
fgm_packer_1g25,bench_workload_start_ns,109468
fgm_packer_1g25,cell_area_um2,19672.2
fgm_packer_1g25,core_area_um2,72654.6
fgm_packer_1g25,die_area_um2,73828.5
fgm_packer_1g25,excepted_endpoints,350
fgm_packer_1g25,exceptions,18
fgm_packer_1g25,hold_slack_ns,0.007198
fgm_packer_1g25,max_delays_ns,0.8
fgm_packer_1g25,period_ns,0.8
fgm_packer_1g25,power_mw,329.123
fgm_packer_1g25,setup_slack_ns,0.024956
fgm_packer_1g25,synth_cells,102046
fgm_packer_1g25,timed_endpoints,115709
fgm_packer_1g25,wire_length_um,1.72503e+06
