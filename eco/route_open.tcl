# ECO_LEVEL names the level, slice by default, whose settings and libraries apply
set level [expr {[info exists ::env(ECO_LEVEL)] ? $::env(ECO_LEVEL) : "slice"}]
source flow/$level/settings.tcl
source flow/common/checks.tcl
set from_database 1
source [expr {$level eq "top" ? "flow/top/libraries.tcl" : "flow/common/libraries.tcl"}]

read_db $build/8_eco_placed.odb
set block [ord::get_db_block]

# new cells' outlines, binned by 5 um; the new registers keep the names that synthesis gives them
set new_registers [expr {$level eq "top" ? {^u_top_regs\.(rate|control)_} : {^u_config\.rate_check}}]
set bin [expr {5 * [$block getDbUnitsPerMicron]}]
set bins {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^eco_|$new_registers" $name]} continue
  incr new_cells
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Old wires on M1 and M2 over a new cell block its pins, and held there they left the router ten
# shorts that it could not clear. The placement stage avoids them where it can, and any signal net
# that still has a wire or via there is routed again. Clock nets keep their wires, because the
# leaves' arrivals carry the slice's hold margin.
set pin_layers {M1 M2 VIA12}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set released {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set over 0
  $paths begin $wire
  while {!$over && [$paths getNextPath $path]} {
    while {!$over && [$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $pin_layers} continue
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      for {set x [expr {$x0 / $bin}]} {!$over && $x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {!$over && $y <= $y1 / $bin} {incr y} {
          if {![dict exists $bins $x,$y]} continue
          foreach box [dict get $bins $x,$y] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
              set over 1
              break
            }
          }
        }
      }
    }
  }
  if {$over} {
    lappend released $net
  }
}
foreach net $released {
  odb::dbWire_destroy [$net getWire]
}

# Every net without wires is routed, the ECO's own and those released above. The router's memory
# follows the area that it works on and grows with every pass, so the open nets are routed in groups,
# each in a session cut to the rows of its nets. Group 1 holds the nets below 60% of the die's
# height, and the rest are packed by height into windows of at most 60 um, a taller net alone.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set split [expr {[$die yMin] + 0.6 * [$die dy]}]
set band [expr {60 * $dbu}]
set spans {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set low_y [$die yMax]
  set top_y [$die yMin]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set low_y [expr {min($low_y, [$box yMin])}]
    set top_y [expr {max($top_y, [$box yMax])}]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set low_y [expr {min($low_y, [$box yMin])}]
      set top_y [expr {max($top_y, [$box yMax])}]
    }
  }
  lappend spans [list [$net getName] $low_y $top_y]
}
set groups {}
set rest {}
foreach span $spans {
  lassign $span name low_y top_y
  if {$top_y <= $split} {
    dict set groups $name 1
  } else {
    lappend rest $span
  }
}
set group 1
set tall {}
set band_low ""
foreach span [lsort -integer -index 1 $rest] {
  lassign $span name low_y top_y
  if {$top_y - $low_y > $band} {
    lappend tall $name
    continue
  }
  if {$band_low eq "" || $top_y - $band_low > $band} {
    incr group
    set band_low $low_y
  }
  dict set groups $name $group
}
foreach name $tall {
  dict set groups $name [incr group]
}

set list [open $build/8_eco_nets.txt w]
dict for {name net_group} $groups {
  puts $list "$name $net_group"
}
close $list
set counts {}
dict for {name net_group} $groups {
  dict incr counts $net_group
}
puts "eco route: $new_cells new cells, [llength $released] old nets released over them,\
  [dict size $groups] nets to route in [dict size $counts] groups ([join [lmap {g n} [lsort -integer -stride 2 $counts] {set n}] {, }] nets)"
write_def $build/8_eco_open.def
