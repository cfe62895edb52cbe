# the routed wires, extracted in a session of their own, at each corner
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.txt

# cells and connections before the repair, to find what it touched. The flavours of a cell share
# its layout apart from the implant, so a flavour swap needs no new wires.
proc cell_state {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} layout
  return [list {*}[$inst getLocation] $layout]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
# With swaps alone no detailed route follows, and the incremental global route, once started, takes
# the detailed wires off nets of cells that the resizer touches (68 nets in slice-8), so swaps alone
# run without it and without the resizer's setup repair, which needs it.
if {$eco_new_cells} {
  global_route -start_incremental
}

# flavours of one layout, slower and faster
proc faster_flavour {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}
proc slower_flavour {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Slew and setup are repaired by swaps within a cell's footprint (flavour and like sizes), which
# keep every pin in place and need no new wires, because each pass of the router over the whole
# block takes 15 to 30 minutes.
if {$eco_new_cells} {
  repair_design -slew_margin $eco_slew_margin -cap_margin 10 {*}$eco_design_options
}

# The driver of a net whose loads still see too slow an edge takes a faster flavour, within the
# margin where no cell may be added, and after repair_design for a pin over the limit itself, since
# repair_design leaves a long net to an output port buffer alone.
if {$eco_new_cells} {
  set slew_limit $max_slew
} else {
  set slew_limit [expr {(1 - $eco_slew_margin / 100.0) * $max_slew}]
}
set swapped 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] < $slew_limit} continue
  foreach driver [get_pins -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $driver direction] ne "output"} continue
    set cell [get_cells -of_objects $driver]
    set faster [faster_flavour [get_property $cell ref_name]]
    if {$faster ne ""} {
      [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $faster]
      incr swapped
    }
  }
}
puts "eco slew: $swapped drivers swapped to a faster flavour"
if {$eco_new_cells} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$eco_setup_options
}

# hold by flavour: the cell that drives a short path's endpoint takes a slower flavour while its
# own setup slack allows
for {set round 0} {$round < 4} {incr round} {
  # the paths go stale once a cell changes, so the endpoints are taken by name first
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max [expr {$eco_hold_margin - 1e-3}] \
      -group_path_count 10000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [$path pin]]
  }
  set swapped 0
  foreach endpoint $endpoints {
    set driver ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $endpoint]]] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set slower [slower_flavour [get_property $cell ref_name]]
    if {$slower eq "" || [get_property $driver slack_max] < 4 * $eco_setup_margin} continue
    [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $slower]
    incr swapped
  }
  puts "eco hold round $round: [llength $endpoints] endpoints under the margin, $swapped drivers swapped"
  if {!$swapped} break
}

# setup by flavour: the cells on a path that misses take a faster flavour while their hold slack
# allows (slice-10 routed 3.2 ps short on one tag macro's write data)
for {set round 0} {$round < 4} {incr round} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 50 -endpoint_path_count 1 \
    -format full -digits 3
  set report [sta::redirect_string_end]
  set cells {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+\S+\s+\S+\s+[\^v] (\S+)/(Y|QN|CON|SN) \(} $line -> name]} {
      dict set cells $name 1
    }
  }
  set swapped 0
  foreach name [dict keys $cells] {
    set cell [get_cells [regsub -all {[][]} $name {\\&}]]
    set faster [faster_flavour [get_property $cell ref_name]]
    if {$faster eq ""} continue
    set hold_slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
    }
    if {$hold_slack < 2 * $eco_hold_margin} continue
    [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $faster]
    incr swapped
  }
  puts "eco setup round $round: [dict size $cells] cells on missing paths, $swapped swapped to a faster flavour"
  if {!$swapped} break
}

# Buffers, whose nets must be routed, only where the swaps left hold short of zero.
if {$eco_new_cells} {
  unset_dont_use [get_lib_cells $hold_buffers]
  repair_timing -hold -hold_margin 0 -setup_margin 0
  set_dont_use [get_lib_cells $hold_buffers]
}

# with no new cells, a resize to another layout is taken back, so that every wire stays
if {!$eco_new_cells} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [cell_state $inst]} {
      puts "eco: $name taken back to [dict get $masters_before $name]"
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters_before $name]]
    }
  }
}

# only new and resized cells may move while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net whose pins changed, moved or were resized is routed again
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set moved $name 1
  }
}

# The router keeps the access points of the pins that it does not route again, and a cell placed
# or resized beside one can leave it with none: on top-20 the route stopped in its third pass with
# DRT-1231 at a scan flop's SE pin whose net had not changed. The nets of every cell beside a
# changed one, in its row and the rows above and below, are therefore routed again as well.
set beside_reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set changed_rows {}
foreach name [dict keys $moved] {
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
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]] || [dict exists $beside [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: [dict size $moved] cells added, moved or resized, [dict size $beside] beside them, $rerouted nets to route again"
report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 1

if {$eco_new_cells} {
  global_route -end_incremental {*}$eco_route_options -congestion_report_file $reports/congestion.rpt
}
if {$rerouted} {
  detailed_route -output_drc $reports/drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
  puts "router violations: [detailed_route_num_drvs]"
}

# every signal net that joins two pins or more must still have its wires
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

global_connect
check_placement -verbose
