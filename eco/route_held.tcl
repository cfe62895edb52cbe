# ECO_LEVEL names the level, slice by default, whose settings and libraries apply, and ECO_GROUP
# the group of open nets that this session routes
set level [expr {[info exists ::env(ECO_LEVEL)] ? $::env(ECO_LEVEL) : "slice"}]
source flow/$level/settings.tcl
source flow/common/checks.tcl
source [expr {$level eq "top" ? "flow/top/libraries.tcl" : "flow/common/libraries.tcl"}]
source eco/wire_copy.tcl
set group $::env(ECO_GROUP)

# This session reads the DEF and its wires are copied back into the database afterwards. Run on
# the database itself, the router faulted in dbITerm::setAccessPoint while it wrote its access
# points back, with every other net held as special wiring.
read_def $build/8_eco_open.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $build/reports/8_eco
file mkdir $reports

set list [open $build/8_eco_nets.txt]
set groups {}
foreach line [split [string trim [read $list]] \n] {
  regexp {^(.*) ([0-9]+)$} $line -> name net_group
  dict set groups $name $net_group
}
close $list
set names [dict keys [dict filter $groups value $group]]
if {![llength $names]} {
  puts "eco route: no nets in group $group"
  exit
}

# The session is cut to the rows of this group's nets, their pins and a margin, so that the router's
# workers cover only that window: cells, fill, ports and supply wiring outside are taken out and
# the die shrinks to the window. On the whole slice its memory passed 8 GB in the first pass.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(5.4 * $dbu)}]
set die [$block getDieArea]
lassign [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]] window_x0 window_y0 window_x1 window_y1
foreach name $names {
  set net [$block findNet $name]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend boxes [$pin getBBox]
    }
  }
  foreach box $boxes {
    set window_x0 [expr {min($window_x0, [$box xMin] - $margin)}]
    set window_y0 [expr {min($window_y0, [$box yMin] - $margin)}]
    set window_x1 [expr {max($window_x1, [$box xMax] + $margin)}]
    set window_y1 [expr {max($window_y1, [$box yMax] + $margin)}]
  }
}
# A window narrower than the die cut the rails and left pins outside it, and the global route
# then failed on congestion at its edges, so the window keeps the die's width. It also grows over
# every cell that it cuts: a tag macro across its edge was taken out, and the router ran the reset
# net through the macro.
set window_x0 [$die xMin]
set window_y0 [expr {max($window_y0, [$die yMin])}]
set window_x1 [$die xMax]
set window_y1 [expr {min($window_y1, [$die yMax])}]
proc inside {x0 y0 x1 y1} {
  expr {$x1 > $::window_x0 && $x0 < $::window_x1 && $y1 > $::window_y0 && $y0 < $::window_y1}
}
proc within {x0 y0 x1 y1} {
  expr {$x0 >= $::window_x0 && $x1 <= $::window_x1 && $y0 >= $::window_y0 && $y1 <= $::window_y1}
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]] && ![within [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set window_y0 [expr {min($window_y0, [$box yMin])}]
      set window_y1 [expr {max($window_y1, [$box yMax])}]
      set grown 1
    }
  }
}

# An earlier group's net that meets a net of this group at a cell and whose pins all lie inside this
# window is routed again with this group, because group 1's wire at a shared new cell left group 2
# a short that it could not clear. Rerouting every earlier net inside the window as well ran out of
# memory on the tallest window. Every other net of an earlier group takes its wires from the latest
# session that routed it.
set shared {}
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set shared [[$iterm getInst] getName] 1
  }
}
set routed_by {}
for {set earlier 1} {$earlier < $group} {incr earlier} {
  set list [open $build/8_eco_routed_$earlier.txt]
  foreach name [split [string trim [read $list]] \n] {
    dict set routed_by $name $earlier
  }
  close $list
}
set again {}
foreach name [dict keys $routed_by] {
  set inner 1
  set meets 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[dict exists $shared [[$iterm getInst] getName]]} {
      set meets 1
    }
    set box [[$iterm getInst] getBBox]
    if {[$box xMin] < $window_x0 + $margin || [$box xMax] > $window_x1 - $margin \
        || [$box yMin] < $window_y0 + $margin || [$box yMax] > $window_y1 - $margin} {
      set inner 0
    }
  }
  if {$inner && $meets && ![llength [[$block findNet $name] getBTerms]]} {
    lappend again $name
  }
}
set sources {}
dict for {name earlier} $routed_by {
  if {$name in $again} continue
  if {![dict exists $sources $earlier]} {
    dict set sources $earlier [routed_block $build/8_eco_routed_$earlier.def]
  }
  copy_wire [[dict get $sources $earlier] findNet $name] [$block findNet $name]
}
set names [concat $names $again]
puts "eco route: [llength $again] nets of earlier groups routed again here"

set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match FILLER* [[$inst getMaster] getName]] || ![within [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr outside
  }
}
foreach bterm [$block getBTerms] {
  set within 0
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set within 1
    }
  }
  if {!$within} {
    odb::dbBTerm_destroy $bterm
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbRow_destroy $row
  }
}
set area [odb::Rect]
$area init $window_x0 $window_y0 $window_x1 $window_y1
$block setDieArea $area
puts [format "eco route: group %d of %d nets, cut to %.1f x %.1f um at (%.1f, %.1f), %d cells and fill taken out" \
  $group [llength $names] [expr {($window_x1 - $window_x0) / double($dbu)}] \
  [expr {($window_y1 - $window_y0) / double($dbu)}] [expr {$window_x0 / double($dbu)}] \
  [expr {$window_y0 / double($dbu)}] $outside]

# Held nets: every other net with wires, its shapes in the window copied as special wiring. The
# open nets of later groups are made special without wiring, so that this route leaves them.
set held {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set copied 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $names} continue
  if {[$net getWire] ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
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
  }
  $net setSpecial
  lappend held $net
}
puts "eco route: [llength $held] nets held with $copied shapes"

# route
set_routing_layers -signal $signal_layers -clock $clock_layers
# the slice sets an adjustment for each layer, the top one for all signal layers
if {[llength $route_adjustment] == 1} {
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
} else {
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_report_file $reports/congestion_$group.rpt
detailed_route -output_drc $reports/drc_$group.rpt -verbose 1 -droute_end_iter $route_end_iteration
puts "router violations: [detailed_route_num_drvs]"

foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $build/8_eco_routed_$group.def
set list [open $build/8_eco_routed_$group.txt w]
puts $list [join $names \n]
close $list
