source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

read_db $build/7_route.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set block [ord::get_db_block]
set reports $build/reports/8_eco
file mkdir $reports

# the routed wires, extracted in a session of their own, at each corner
read_spef -corner slow $build/7_route.spef
read_spef -corner fast $build/7_route.spef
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
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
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
global_route -start_incremental

# Slew and setup are repaired by swaps within a cell's footprint (flavour and like sizes), which
# keep every pin in place and need no new wires. Only hold repair adds cells, whose nets are
# routed again below, since each pass of the router over the whole block takes about 15 minutes.
repair_design -slew_margin $eco_slew_margin -cap_margin 10 -match_cell_footprint
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -match_cell_footprint \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
set_dont_use [get_lib_cells $hold_buffers]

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
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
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
puts "eco: [dict size $moved] cells added, moved or resized, $rerouted nets to route again"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
if {$rerouted} {
  detailed_route -output_drc $reports/drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
  puts "router violations: [detailed_route_num_drvs]"
}

global_connect
check_placement -verbose
check_supplies
write_db $build/8_eco.odb
