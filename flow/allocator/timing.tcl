set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $libdir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $libdir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty 35 [get_clocks clk]

# Every input comes from a register of a window, fifo or slice (70 ps clock-to-q). The windows'
# eligibility (206 ps) and saturated age (126 ps) pass their own gates first, measured on the window
# alone. in_ready leaves the slice at its 19% share of the period and crosses 150 ps of spine wire.
set_input_delay 70 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 206 -clock clk [get_ports entry_eligible*]
set_input_delay 126 -clock clk [get_ports entry_age*]
set_input_delay 360 -clock clk [get_ports in_ready*]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 3.898 [all_outputs]

proc describe {label paths} {
  set worst [lindex $paths 0]
  if {$worst eq ""} {
    return
  }
  set points [get_property $worst points]
  set arrival [get_property [lindex $points end] arrival]
  set cells {}
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash > 0} {
      lappend cells [string range $name 0 [expr {$slash - 1}]]
    }
  }
  set depth [expr {[llength [lsort -unique $cells]] - 1}]
  puts [format "%-26s arrival %6.1f  slack %6.1f  cells %2d  to %s" $label $arrival [get_property $worst slack] $depth [get_full_name [get_property $worst endpoint]]]
}

report_checks -from [all_inputs] -to [all_registers -data_pins] -format full -digits 1 -fields {fanout}
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1 -fields {fanout}

foreach group {entry_eligible* entry_age* entry_slice* entry_older* in_ready* quad_room* replay_room*} {
  describe "from $group" [find_timing_paths -from [get_ports $group] -sort_by_slack -group_path_count 1]
}
describe "register to register" [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -sort_by_slack -group_path_count 1]
describe "input to register" [find_timing_paths -from [all_inputs] -to [all_registers -data_pins] -sort_by_slack -group_path_count 1]
describe "input to output" [find_timing_paths -from [all_inputs] -to [all_outputs] -sort_by_slack -group_path_count 1]
