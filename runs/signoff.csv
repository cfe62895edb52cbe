name,figure,value
afu_slice,bench_first_answer_cycles,63
afu_slice,bench_frame_quads_per_kcycle,3677
afu_slice,bench_max_hit_cycles,12
afu_slice,bench_quads_per_kcycle,3913
afu_slice,cell_area_um2,5465.98
afu_slice,core_area_um2,11430.7
afu_slice,die_area_um2,12429.2
afu_slice,excepted_endpoints,0
afu_slice,exceptions,2
afu_slice,hold_slack_ns,0.000635
afu_slice,period_ns,1.111
afu_slice,power_mw,49.2223
afu_slice,setup_slack_ns,0.008569
afu_slice,synth_cells,29720
afu_slice,timed_endpoints,24210
afu_slice,wire_length_um,304922
afu_slice_eco,bench_first_answer_cycles,63
afu_slice_eco,bench_frame_quads_per_kcycle,3677
afu_slice_eco,bench_max_hit_cycles,12
afu_slice_eco,bench_quads_per_kcycle,3913
afu_slice_eco,cell_area_um2,5481.61
afu_slice_eco,core_area_um2,11430.7
afu_slice_eco,die_area_um2,12429.2
afu_slice_eco,eco_cells_added_or_moved,125
afu_slice_eco,excepted_endpoints,0
afu_slice_eco,exceptions,2
afu_slice_eco,hold_slack_ns,0.000731
afu_slice_eco,period_ns,1.111
afu_slice_eco,power_mw,49.2415
afu_slice_eco,setup_slack_ns,0.00998
afu_slice_eco,synth_cells,29795
afu_slice_eco,timed_endpoints,24222
afu_slice_eco,wire_length_um,308392
