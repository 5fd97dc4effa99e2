name,figure,value
fgm_packer,bench_line_words_per_kcycle,1000
fgm_packer,bench_workload_end_ns,115131
fgm_packer,bench_workload_start_ns,112903
fgm_packer,cell_area_um2,14556.9
fgm_packer,core_area_um2,72654.6
fgm_packer,die_area_um2,73828.5
fgm_packer,excepted_endpoints,350
fgm_packer,exceptions,18
fgm_packer,hold_slack_ns,0.000726
fgm_packer,max_delays_ns,0.87
fgm_packer,period_ns,0.87
fgm_packer,power_mw,296.76
fgm_packer,setup_slack_ns,0.020164
fgm_packer,synth_cells,75655
fgm_packer,timed_endpoints,84125
fgm_packer,wire_length_um,1.52273e+06
