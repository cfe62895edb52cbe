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

# The router keeps the access points of the pins whose nets it does not route again, and a new cell
# beside one can leave it with none (DRT-1231). The nets of every cell beside a new one, in its row
# and the rows above and below, are therefore routed again too.
set beside_reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set changed_rows {}
foreach name [dict keys $changed] {
  set box [[$block findInst $name] getBBox]
  for {set row -1} {$row <= 1} {incr row} {
    dict lappend changed_rows [expr {[$box yMin] + $row * [$box getDY]}] \
      [list [expr {[$box xMin] - $beside_reach}] [expr {[$box xMax] + $beside_reach}]]
  }
}
set beside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $changed_rows [$box yMin]]} continue
  foreach span [dict get $changed_rows [$box yMin]] {
    if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
      dict set beside [$inst getName] 1
      break
    }
  }
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    set cell [[$iterm getInst] getName]
    set touched [expr {[dict exists $changed $cell] || [dict exists $beside $cell]}]
  }
  if {!$touched} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: [dict size $changed] cells added or changed, [dict size $beside] beside them, $rerouted nets to route"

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
