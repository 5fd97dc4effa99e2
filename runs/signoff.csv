name,figure,value
fgm_packer,bench_line_words_per_kcycle,1000
fgm_packer,bench_workload_end_ns,119809
fgm_packer,bench_workload_start_ns,117582
fgm_packer,cell_area_um2,15123.6
fgm_packer,core_area_um2,72654.6
fgm_packer,die_area_um2,73828.5
fgm_packer,excepted_endpoints,350
fgm_packer,exceptions,18
fgm_packer,hold_slack_ns,0.006472
fgm_packer,max_delays_ns,0.87
fgm_packer,period_ns,0.87
fgm_packer,power_mw,296.544
fgm_packer,setup_slack_ns,0.094934
fgm_packer,synth_cells,79826
fgm_packer,timed_endpoints,84877
fgm_packer,wire_length_um,1.56589e+06
fgm_packer_1g25,bench_line_words_per_kcycle,1000
fgm_packer_1g25,bench_workload_end_ns,111311
fgm_packer_1g25,bench_workload_start_ns,109263
fgm_packer_1g25,cell_area_um2,15123.6
fgm_packer_1g25,core_area_um2,72654.6
fgm_packer_1g25,die_area_um2,73828.5
fgm_packer_1g25,excepted_endpoints,350
fgm_packer_1g25,exceptions,18
fgm_packer_1g25,hold_slack_ns,0.006472
fgm_packer_1g25,max_delays_ns,0.8
fgm_packer_1g25,period_ns,0.8
fgm_packer_1g25,power_mw,313.815
fgm_packer_1g25,setup_slack_ns,0.024934
fgm_packer_1g25,synth_cells,79826
fgm_packer_1g25,timed_endpoints,84877
fgm_packer_1g25,wire_length_um,1.56589e+06
