# Slew and load of the nets that the change touched, on placement estimates and with the level's
# margin. Every other net and the clock nets are held.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $round_slew_margin -cap_margin 10 -match_cell_footprint
foreach net $held {
  $net setDoNotTouch 0
}

# The repair may also size an old driver, and only a flavour swap keeps it in its place, so an old
# cell that took another layout gets its own back. Buffers then carry the repair.
set taken_back 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] eq [cell_state $inst]} continue
  $inst swapMaster [[ord::get_db] findMaster [dict get $masters_before $name]]
  incr taken_back
}
puts "eco: $taken_back old cells sized by the repair taken back"

# new cells are legalized around the old ones, which stay locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
set cells_added 0
set cells_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr cells_added
  } elseif {[lrange [dict get $cells_before $name] 0 1] ne [$inst getLocation]} {
    incr cells_moved
  } elseif {[dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  dict set changed $name 1
}
puts "eco: $cells_added cells added, $cells_moved old cells moved"

# Every wire is taken off and the block is routed again on its guides. A route that kept the old
# wires of untouched nets stopped in its third pass with DRT-1231, at a pin 7.5 um from the nearest
# new cell whose net the router had ripped up.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: [dict size $changed] cells added or changed, $rerouted nets to route"

global_route -end_incremental {*}$eco_route_options -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
puts "router violations: [detailed_route_num_drvs]"

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets without wires, among them [lrange $unrouted 0 4]"
}

# A new gate's output net is named after the gate. A net that shares an instance's name stops the
# readers of the written netlist and parasitics, so it takes the suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their gates"

check_antennas -report_file $reports/antenna.rpt
global_connect
check_placement -verbose
