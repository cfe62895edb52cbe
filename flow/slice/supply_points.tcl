source flow/slice/settings.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The top's M7 straps cross the slice every 10.8 um, VDD and then VSS 0.384 um further east,
# and join the slice's M6 straps by vias, so each crossing is a feed point.
set first_strap 5.4
set pair_offset 0.384
set core [$block getCoreArea]
foreach name {VDD VSS} offset [list 0.0 $pair_offset] {
  set points {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      for {set x [expr {$first_strap + $offset}]} {$x < [$core xMax] / double($units)} {set x [expr {$x + $strap_pitch}]} {
        lappend points [format {["M6", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts "sources.$name = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts "\]"
}
