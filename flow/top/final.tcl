source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set from_database 1
source flow/top/libraries.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set reports $build/reports/final
file mkdir $reports

filler_placement $fill_cells

# Nets that share an instance's name stop every reader of the written netlist, so they are renamed.
# Databases from before the tree stage named its nets apart still hold such nets.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "final: net $name renamed ${name}_net"
  }
}
global_connect
check_placement -verbose
check_slices
check_supplies

# the database and the DEF go out before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def

# the spine's own wires; each slice keeps its parasitics inside its timing view
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/hold_fast.txt
report_checks -path_delay max -corner fast -group_path_count 5 -digits 1 > $reports/setup_fast.txt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > $reports/hold_slow.txt
report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -format end > $reports/endpoints_slow.txt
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

# clock arrival at the spine's registers, as the port budgets count it, and at the slices' pins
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
foreach pin [get_pins -of_objects [get_cells u_slice_*] -filter "is_clock==1"] {
  puts $summary [format "slice clock %s: %.1f ps at slow" [get_full_name $pin] \
    [get_property $pin arrival_max_rise]]
}

# cells by flavour, taps and fill left out
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set slice_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set slice_area [expr {$slice_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $summary [format "cells %d (without taps and fill): LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
set free [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $slice_area}]
puts $summary [format "spine and channel cells %.0f um2, %.1f%% of the core outside the slices" \
  $cell_area [expr {100 * $cell_area / $free}]]
close $summary

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $reports/afu_top_routed.png
