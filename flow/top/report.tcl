source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set from_database 1
source flow/top/libraries.tcl

read_db $build/placed.odb
source flow/common/timing.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file mkdir $build/reports

# timing with placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -format end \
  > $build/reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt

# cells by flavour
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
puts [format "cells: %d (L %d, R %d, SL %d), slvt %.1f%%" $total [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
report_design_area

# nets whose pins lie on both sides of the vertical midline, each crossing it at least once
set middle [expr {[[$block getDieArea] xMax] / 2}]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [lindex [[$iterm getInst] getLocation] 0]
    }
    if {$x < $middle} {
      set west 1
    } else {
      set east 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[[$bterm getBBox] xMin] < $middle} {
      set west 1
    } else {
      set east 1
    }
  }
  if {$west && $east} {
    incr crossing
  }
}
puts "spine: $crossing nets cross the midline"

# congestion from a global route
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -resistance_aware -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/place_congestion.rpt -verbose

# timing on the global route's layers, since the placement estimate takes every wire at an
# average layer's resistance and the port and spine wires run mostly on M6 and M7
estimate_parasitics -global_routing
puts "timing with global-route parasitics:"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/route_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -format end \
  > $build/reports/route_endpoints.rpt
