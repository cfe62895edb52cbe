source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

read_db $build/8_eco_placed.odb
set block [ord::get_db_block]
set reports $build/reports/8_eco
file mkdir $reports

# The router takes a routed net with its guides as work to do again, so a plain detailed_route
# would route the whole slice once more (the first pass alone took 40 minutes on twelve threads
# in slice-10). Every net that keeps its wires is therefore made special for the router, with its
# wires copied as special wiring that it must route around, and only the nets that the ECO
# changed are left to route.
set held {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set copied 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr copied
    }
  }
  $net setSpecial
  lappend held $net
}
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
  }
}
puts "eco route: [llength $held] nets held with $copied shapes, [llength $open_nets] to route"

# the base route's guides are dropped, so that the global route makes new ones for the open nets
foreach net [$block getNets] {
  $net clearGuides
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
puts "router violations: [detailed_route_num_drvs]"

# the held nets take back their own wires
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco route: [llength $unrouted] nets without wires, among them [lrange $unrouted 0 4]"
}

global_connect
check_placement -verbose
check_supplies
write_db $build/8_eco.odb
