# feed points for sign-off's IR analysis, standing for the SoC's bumps: a checkerboard of VDD and VSS
# bumps on a square lattice centred on the die, so that each rail's bumps lie 50 um apart in x and y;
# each bump is a 16 um pad that feeds every M9 strap of its net beneath it along the pad's height,
# by one point for each strap width there.
# prints the [power] sources for signoff/afu_top.toml.
source flow/top/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/top/libraries.tcl
read_db $::env(TOP_BUMPS_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]

set step [expr {$bump_pitch / 2}]
set columns [expr {int(($width - $bump_pad) / $step) + 1}]
set rows [expr {int(($height - $bump_pad) / $step) + 1}]
set x0 [expr {($width - ($columns - 1) * $step) / 2}]
set y0 [expr {($height - ($rows - 1) * $step) / 2}]

puts "\[power\]"
foreach net {VDD VSS} parity {0 1} {
  set straps {}
  set strap_width 0.0
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      set strap_width [expr {double([$shape xMax] - [$shape xMin]) / $units}]
      lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $units}] \
        [expr {double([$shape yMin]) / $units}] [expr {double([$shape yMax]) / $units}]]
    }
  }
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {($row + $column) % 2 != $parity} continue
      set x [expr {$x0 + $column * $step}]
      set y [expr {$y0 + $row * $step}]
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x bottom top
        if {abs($strap_x - $x) > $bump_pad / 2} continue
        for {set offset [expr {-($bump_pad - $strap_width) / 2}]} {$offset <= ($bump_pad - $strap_width) / 2 + 1e-6} \
          {set offset [expr {$offset + $strap_width}]} {
          set point_y [expr {$y + $offset}]
          if {$point_y - $strap_width / 2 >= $bottom && $point_y + $strap_width / 2 <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            incr fed
          }
        }
      }
      if {!$fed} {
        fail "the $net bump at $x $y has no M9 strap under it"
      }
    }
  }
  puts "sources.$net = \["
  for {set first 0} {$first < [llength $points]} {incr first 4} {
    puts "  [join [lrange $points $first [expr {$first + 3}]] {, }],"
  }
  puts "\]"
}
