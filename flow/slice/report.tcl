source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "5_place"}]
read_db $build/$stage.odb

# timed as signoff times the functional mode: test inputs held at 0
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
source flow/common/timing.tcl
set reports $build/reports/$stage
file mkdir $reports
estimate_parasitics -placement

# setup at the slow corner and hold at the fast one, clocks still ideal
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# failing endpoints by the block they sit in
set by_block {}
set worst_by_block {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [$path pin]]
  set owner [expr {[string first . $endpoint] > 0 ? [lindex [split $endpoint .] 0] : "afu_slice"}]
  dict incr by_block $owner
  set slack [$path slack]
  if {![dict exists $worst_by_block $owner] || $slack < [dict get $worst_by_block $owner]} {
    dict set worst_by_block $owner $slack
  }
}
set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup %s: wns %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
}
puts $summary [format "hold fast: wns %.1f ps" [sta::worst_slack -corner fast -min]]
dict for {owner count} $by_block {
  puts $summary [format "failing endpoints in %s: %d, worst %.1f ps" $owner $count [sta::time_sta_ui [dict get $worst_by_block $owner]]]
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
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} [$master getName]]} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $summary [format "cells %d (without taps): LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $summary [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100 * ($cell_area + $macro_area) / ([$core dx] * [$core dy] / double($dbu * $dbu))}]]

# congestion from a global route that is not kept
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts $summary [format "setup slow after global route: wns %.1f ps, tns %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_slow_routed.txt
close $summary

# boxes for the picture: cells by kind, flops by the block they belong to, macros with their pin edge
set picture [open $reports/boxes.tsv w]
proc box {channel kind dbu x0 y0 x1 y1} {
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
foreach {kind rect} [list die [$block getDieArea] core $core] {
  box $picture $kind $dbu [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set rect [$inst getBBox]
  set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  if {[$master isBlock]} {
    box $picture macro $dbu {*}$corners
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pin_x [[$iterm getBBox] xMin]
      }
    }
    set edge [tcl::mathfunc::min {*}$pin_x]
    set edge [expr {$edge - [$rect xMin] < [$rect xMax] - $edge ? [$rect xMin] : [$rect xMax] - 400}]
    box $picture pin_edge $dbu $edge [$rect yMin] [expr {$edge + 400}] [$rect yMax]
  } elseif {[string match TAPCELL* [$master getName]]} {
    box $picture tap $dbu {*}$corners
  } elseif {[string match ICG* [$master getName]]} {
    box $picture clock_gate $dbu {*}$corners
  } elseif {[$master isSequential]} {
    box $picture [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "afu_slice"}] $dbu {*}$corners
  } elseif {[string match _* $name]} {
    box $picture logic $dbu {*}$corners
  } else {
    box $picture repair $dbu {*}$corners
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set rect [$pin getBBox]
    box $picture port $dbu [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}
close $picture
