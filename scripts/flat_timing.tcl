set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros {fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64}

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}

suppress_msg 1212 1111 1140

# one corner a session, so that no view takes another corner's clock-to-output
foreach flavour {LVT RVT SLVT} {
  foreach file [glob $library/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_${corner}_nldm_2*.lib.gz] {
    read_liberty $file
  }
  read_liberty $library/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $library/$macro.lib
}

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design afu_top
set slices [get_cells u_slice_*]
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances linked, 8 expected"
}

# parasitics of both levels, a slice's once for each instance
set extracted 0
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  read_spef [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]
  foreach slice $slices {
    read_spef -path [get_full_name $slice] [string map [list CORNER $corner] $::env(FLAT_SLICE_SPEF)]
  }
  set extracted 1
}

# a routed design has its tree, so clocks propagate and the port delays follow the mean arrival
if {$extracted} {
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) $mode
source constraints/afu_top.sdc
if {$extracted} {
  set_propagated_clock [all_clocks]
}

# the macros have a typical view only, so they take the slice constraints' wider derate
set macro_cells [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"]
if {[llength $macro_cells] != 48} {
  fail "[llength $macro_cells] macros found, 48 expected"
}
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# an ICG whose SE is held at 1 passes no clock edge in OpenSTA, which would leave every gated
# register untimed in shift, so scan_en is left free there and timed as a shift input
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 5000 [get_ports scan_en]
}

if {![check_setup -verbose -no_clock]} {
  fail "registers without a clock, listed above"
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set parasitics [expr {$extracted ? "extracted" : "no parasitics, ideal clocks"}]
puts [format "FLAT %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps (%s)" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $parasitics]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FLAT FAIL: $mode $corner misses timing"
  exit 1
}
puts "FLAT PASS: $mode $corner"
