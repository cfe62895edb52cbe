# times in ps, loads in fF

# signoff names the mode; the flow names none and leaves the test inputs free,
# so that shift paths are timed and repaired at the main period
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1111
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only, which is used at every corner
set macro_cells [get_lib_cells {*/fakeram7_256x34 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# test mode and scan enable are held in each signoff mode
if {$mode eq "func"} {
  # functional mode: no test, no shift
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # scan shift mode: test mode on, every flop shifting
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
  # scan_en changes only between shift and capture, which run on the 10 ns shift clock, so the
  # flow gives it nine main periods rather than build its 5,000-pin tree for the main clock
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# quad, replay, shading, completion, configuration and scan ports
set quad_in [get_ports {in_valid in_waiting in_cluster* in_key* in_set* in_id* in_pixel* rp_gnt*}]
set shading_in [get_ports {sh_req_ready sh_cpl_valid sh_cpl_data*}]
set config_in [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set test_in [get_ports {test_mode scan_en}]
set scan_in [get_ports scan_in*]
set reset_in [get_ports rst_n]
set answer_out [get_ports {out_valid out_miss out_cluster* out_data* sh_req_data* cfg_done cfg_rdata* cfg_idle}]
set request_out [get_ports {in_ready rp_req* rp_full* sh_req_valid}]
set test_out [get_ports scan_out*]

# the top drives every input from a spine repeater and loads every output with
# the spine wire up to its first repeater, about 40 um
# The slice's timing views leave the repeater out, because write_timing_model would count
# its delay into every arc and the top already times its own repeaters.
if {![info exists ::env(SLICE_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $quad_in $shading_in $config_in $test_in $scan_in $reset_in]
}
set_load 10 [concat $answer_out $request_out $test_out]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs leave a top register and cross the allocator and the spine in the same cycle
set_input_delay {*}$outside -max [expr {0.65 * $period}] [concat $quad_in $shading_in $config_in]
set_input_delay {*}$outside -min 30 [concat $quad_in $shading_in $config_in]

# the synchronized reset comes from a spine register near the slice
set_input_delay {*}$outside -max [expr {0.36 * $period}] $reset_in
set_input_delay {*}$outside -min 30 $reset_in

# test mode and scan enable reach every flop and clock gate, so they must arrive early
set_input_delay {*}$outside -max [expr {0.1 * $period}] $test_in
set_input_delay {*}$outside -min 30 $test_in

set_input_delay {*}$outside -max [expr {0.5 * $period}] $scan_in
set_input_delay {*}$outside -min 30 $scan_in

# answers go to the response FIFOs and the configuration bridge through the spine
set_output_delay {*}$outside -max [expr {0.65 * $period}] $answer_out
set_output_delay {*}$outside -min 0 $answer_out

# in_ready, rp_req, rp_full and sh_req_valid steer the top's allocator and arbiter, whose grants
# come back to the slice in the same cycle, so each must leave a register at the port
set_output_delay {*}$outside -max [expr {0.81 * $period}] $request_out
set_output_delay {*}$outside -min 0 $request_out

set_output_delay {*}$outside -max [expr {0.5 * $period}] $test_out
set_output_delay {*}$outside -min 0 $test_out
