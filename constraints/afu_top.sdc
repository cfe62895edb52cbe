# times in ps, capacitances in fF

# signoff names the mode; the flow names none and leaves the test inputs free,
# so that shift paths and the scan enable's tree are timed and repaired too
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(AFU_MODE)]} {
  set mode $::env(AFU_MODE)
}
if {$mode ni {func shift flow}} {
  error "afu_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# test_mode is 0 in func and 1 in shift, by the definition of the modes, and scan_en likewise
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
  # scan_en changes only between shift and capture, which run on the 10 ns shift clock, so the
  # flow gives it nine main periods rather than build its 7,000-pin tree for the main clock
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# constant slice outputs
# with PMT_ENTRIES at 32 the top bit of a shading request's entry number is tied low inside every
# slice, so the slice's timing view has no arc to it and the register behind it would go unclocked
set_case_analysis 0 [get_pins {u_slice_*/sh_req_data[5]}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# quad request and response ports
set quad_inputs [get_ports {q?_req_valid q?_req_data* q?_rsp_ready}]
set quad_outputs [get_ports {q?_req_ready q?_rsp_valid q?_rsp_data*}]
set_input_delay {*}$main -max 720 $quad_inputs
set_input_delay {*}$main -min 0 $quad_inputs
set_output_delay {*}$main -max 720 $quad_outputs
set_output_delay {*}$main -min 0 $quad_outputs

# shading request and completion ports
set shading_inputs [get_ports {sh_req_credit sh_cpl_valid sh_cpl_data*}]
set shading_outputs [get_ports {sh_req_valid sh_req_data*}]
set_input_delay {*}$main -max 500 $shading_inputs
set_input_delay {*}$main -min 0 $shading_inputs
set_output_delay {*}$main -max 500 $shading_outputs
set_output_delay {*}$main -min 0 $shading_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# test controls, set by the tester like the scan inputs
if {$mode eq "flow"} {
  set_input_delay {*}$main -max [expr {$clk_period / 2}] [get_ports {test_mode scan_en}]
  set_input_delay {*}$main -min 0 [get_ports {test_mode scan_en}]
  # Both stay constant through a functional or test session, and the sign-off modes hold them by
  # case analysis. Their paths into the pclk side are cut, because the crossing bound below would
  # otherwise count the main clock's mean latency, carried by their input delay, against them.
  set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks pclk]
}

# scan chains, half of their clock period outside
# chains 0 to 34 shift on clk, chain 35 on pclk
set main_scan_inputs {}
set main_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend main_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend main_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main -max [expr {$clk_period / 2}] $main_scan_inputs
set_input_delay {*}$main -min 0 $main_scan_inputs
set_output_delay {*}$main -max [expr {$clk_period / 2}] $main_scan_outputs
set_output_delay {*}$main -min 0 $main_scan_outputs
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[35]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[35]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[35]}]

# resets
set resets [get_ports {rst_n presetn}]
if {$mode eq "func"} {
  # rst_n and presetn are asserted asynchronously and released through the two-stage
  # reset synchronizers, so one main clock period bounds them
  set_max_delay 1111 -ignore_clock_latency -from $resets
  # the asynchronous assertion has no hold relation to either clock
  set_false_path -hold -from $resets
} else {
  # test_mode hands both resets straight to the flops, and rst_n also reaches the pclk side's
  # synchronizer and presetn the clk side's, so each reset takes a budget against both clocks and
  # every flop sees it against its own. In shift the tester drives them like the scan inputs. The flow
  # gives them no time outside at the main period, which is no looser than func and keeps the
  # removal checks of shift for the hold repair.
  if {$mode eq "shift"} {
    set reset_delay [expr {$clk_period / 2}]
  } else {
    set reset_delay 0
  }
  set_input_delay {*}$main -max $reset_delay $resets
  set_input_delay {*}$main -min 0 $resets
  set_input_delay {*}$apb -max $reset_delay -add_delay $resets
  set_input_delay {*}$apb -min 0 -add_delay $resets
}

# apb bridge crossings
# Only the request and the pclk reset enter the clk side unqualified, through two-stage synchronizers,
# and the access fields stay held until the synchronized request is seen, so one main clock period
# bounds them. In shift the tester runs both clocks at 10 ns with their rising edges together, so
# there a path between them is timed within the shift period like any other. The bound would also
# cover the resets' budgets there, and it can't grow, because one main period is the longest bound
# that the specification allows.
if {$mode ne "shift"} {
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  # likewise the acknowledge and the clk reset enter the pclk side through synchronizers, and the read
  # data stays held until the synchronized acknowledge is seen.
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
}
# Outside shift the clocks have no phase relation, and while shifting only the synchronizers capture
# across them, so no hold check applies from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# nor from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
