source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

read_db $build/8_eco.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set reports $build/reports/8_final
file mkdir $reports

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# the database and the DEF go out before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def

# one set of extraction rules serves both corners, but each corner reads it on its own
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/hold_fast.txt
report_checks -path_delay max -corner fast -group_path_count 5 -digits 1 > $reports/setup_fast.txt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > $reports/hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_clock_skew -digits 1 > $reports/clock_skew.txt

set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup %s: wns %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
}
foreach corner {slow fast} {
  puts $summary [format "hold %s: wns %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

# clock insertion at the registers, macros left out, as the port budgets count it
lassign [::clock_arrival::measure clk] name pins means
foreach corner {slow fast} {
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
  }
  set arrivals [lsort -real $arrivals]
  puts $summary [format "clock %s: insertion mean %.1f ps, min %.1f ps, max %.1f ps, spread %.1f ps over %d registers" $corner \
    [sta::time_sta_ui [dict get $means $corner]] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock==1"] {
  puts $summary [format "macro clock %s: %.1f ps at slow" [get_full_name $pin] \
    [get_property $pin arrival_max_rise]]
}

# area and flavours
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set counts {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^FILLER} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} [$master getName]]} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $summary [format "cells %d (without taps and fill): LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $summary [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100 * ($cell_area + $macro_area) / ([$core dx] * [$core dy] / double($dbu * $dbu))}]]
close $summary

save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $reports/afu_slice_routed.png
