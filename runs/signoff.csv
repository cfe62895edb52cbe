name,figure,value
afu_slice,bench_first_answer_cycles,63
afu_slice,bench_frame_quads_per_kcycle,3701
afu_slice,bench_max_hit_cycles,11
afu_slice,bench_quads_per_kcycle,3907
afu_slice,cell_area_um2,5127.1
afu_slice,core_area_um2,11430.7
afu_slice,die_area_um2,12429.2
afu_slice,excepted_endpoints,0
afu_slice,exceptions,2
afu_slice,hold_slack_ns,0.000653
afu_slice,period_ns,1.111
afu_slice,power_mw,48.5716
afu_slice,setup_slack_ns,0.005724
afu_slice,synth_cells,27076
afu_slice,timed_endpoints,23198
afu_slice,wire_length_um,292037
