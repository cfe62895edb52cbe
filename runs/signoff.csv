name,figure,value
afu_slice,bench_max_hit_cycles,10
afu_slice,bench_quads_per_kcycle,3701
afu_slice,cell_area_um2,5099.33
afu_slice,core_area_um2,11430.7
afu_slice,die_area_um2,12429.2
afu_slice,excepted_endpoints,0
afu_slice,exceptions,2
afu_slice,hold_slack_ns,0.001789
afu_slice,period_ns,1.111
afu_slice,power_mw,48.5621
afu_slice,setup_slack_ns,0.006334
afu_slice,synth_cells,27076
afu_slice,timed_endpoints,23186
afu_slice,wire_length_um,289978
