# feed points for sign-off's IR analysis, standing for the SoC's bumps: each rail's bumps on a
# 50 um square grid, VSS offset by half a pitch in both axes, each bump a 16 um pad that feeds
# every M9 strap of its net beneath it at the bump's height; prints the [power] table
source flow/top/settings.tcl
set from_database 1
source flow/top/libraries.tcl
read_db $::env(TOP_BUMPS_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]

puts "\[power\]"
foreach net {VDD VSS} first {25.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $units}] \
        [expr {double([$shape yMin]) / $units}] [expr {double([$shape yMax]) / $units}]]
    }
  }
  set points {}
  for {set y $first} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $first} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x bottom top
        if {abs($strap_x - $x) <= $bump_pad / 2 && $y >= $bottom && $y <= $top} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
          incr fed
        }
      }
      if {!$fed} {
        fail "the $net bump at $x $y has no M9 strap under it"
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
