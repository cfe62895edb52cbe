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
# The port budgets count from the mean arrival at the top's own registers, which hold every port
# register, as in the top's sign-off. The slices' clock pins are held at 0 while the constraints pick
# that register, because the slices' registers, five in six of the unit's, would otherwise set the mean.
set slice_clocks [get_pins u_slice_*/clk]
set_case_analysis 0 $slice_clocks
set ::env(SIGNOFF_MODE) $mode
source constraints/afu_top.sdc
unset_case_analysis $slice_clocks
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

# An ICG whose SE is held at 1 passes no clock edge in OpenSTA, which would leave every gated
# register untimed in shift, so scan_en is left free there and takes the tester's budget of the
# other shift inputs against both clocks, whose flops and clock gates it reaches.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set tester [expr {$clk_period / 2}]
  set_input_delay {*}$main -max $tester [get_ports scan_en]
  set_input_delay {*}$main -min 0 [get_ports scan_en]
  set_input_delay {*}$apb -max $tester -add_delay [get_ports scan_en]
  set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
  # each budget times the flops and clock gates of its own clock, as the constraints do for the resets
  set scan_enable_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
  set_false_path -from [get_clocks clk] -through $scan_enable_loads -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -through $scan_enable_loads -to [get_clocks clk]
}

# every driver with a load must carry parasitics; a net that crosses a slice's edge takes its two
# halves from two files. Unread inputs and the tree's dummy loads drive nothing and are left out.
proc loads_of {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  set count 0
  foreach port [get_ports -quiet [get_full_name $net]] {
    if {[get_property $port direction] eq "output"} {
      incr count
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$pin ne "NULL" && [get_property $pin direction] eq "input"} {
      incr count
    }
  }
  return $count
}

set unannotated {}
if {$extracted} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count] || ![regexp {Found (\d+) partially} $text -> partial]} {
    fail "report_parasitic_annotation gave no counts"
  }
  set kind none
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set kind unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set kind "partly annotated"
    } elseif {[string trim $line] ne "" && $kind ne "none" && ![string match Warning* [string trim $line]]} {
      set name [lindex [string trim $line] 0]
      # a driver whose loads can't be read counts as loaded
      if {![catch {loads_of $name} loads] && !$loads} continue
      set class "$kind [expr {[string match u_slice_* $name] ? "inside a slice" : "in the top"}]"
      dict incr unannotated $class
      if {[dict get $unannotated $class] <= 5} {
        puts "$kind: $name"
      }
    }
  }
  dict for {class number} $unannotated {
    puts "FLAT $mode $corner: $number drivers $class"
  }
  puts "FLAT $mode $corner: $count unannotated and $partial partly annotated drivers in all"
}

if {![check_setup -verbose -no_clock]} {
  fail "registers without a clock, listed above"
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set parasitics [expr {$extracted ? "extracted" : "no parasitics, ideal clocks"}]

# clock arrivals at the top's and the slices' registers, and each slice's insertion behind the
# input of its first clock buffer, which the top's tree balances against
if {$extracted} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set group [expr {[regexp {^(u_slice_\d+)/} [get_full_name $pin] -> slice] ? $slice : "top"}]
    dict lappend arrivals $group [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set top_mean [mean [dict get $arrivals top]]
  set slice_means {}
  set insertions {}
  foreach slice [lsort [dict keys $arrivals]] {
    if {$slice eq "top"} continue
    set pin_arrivals {}
    set pin_slews {}
    foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      lappend pin_arrivals [expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}]
      lappend pin_slews [get_property $pin slew_max]
    }
    set slice_mean [mean [dict get $arrivals $slice]]
    set insertion [expr {$slice_mean - [tcl::mathfunc::min {*}$pin_arrivals]}]
    lappend slice_means $slice_mean
    lappend insertions $insertion
    puts [format "FLAT clock %s %s: registers %.1f ps, clock pin %.1f ps with a %.1f ps edge, insertion %.1f ps" \
      $corner $slice $slice_mean [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_slews] $insertion]
  }
  puts [format "FLAT clock %s: top registers %.1f ps (%d), slice registers %.1f ps, later by %.1f ps, insertion %.1f to %.1f ps" \
    $corner $top_mean [llength [dict get $arrivals top]] [mean $slice_means] [expr {[mean $slice_means] - $top_mean}] \
    [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions]]
}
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
if {[dict size $unannotated]} {
  puts "FLAT FAIL: $mode $corner has drivers without full parasitics"
  exit 1
}
puts "FLAT PASS: $mode $corner"
