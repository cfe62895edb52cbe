# The wires between the spine and the die-edge pins cross a slice row either on M7 over the slices or
# in a channel beside them. On M3 and M5 in a channel they took up to 320 ps at SS after extraction
# (top-20), which the global route's estimate did not show, so those layers are closed in the
# vertical channels and such wires take M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set rows [dict create]
foreach inst [instances_of afu_slice] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
dict for {row_bottom row_slices} $rows {
  set row_slices [lsort -integer -index 0 $row_slices]
  set row_top [lindex $row_slices 0 2]
  set left [$die_box xMin]
  foreach slice [concat $row_slices [list [list [$die_box xMax] 0 0]]] {
    set right [lindex $slice 0]
    if {$right > $left} {
      set region [list [expr {double($left) / $dbu}] [expr {double($row_bottom) / $dbu}] \
        [expr {double($right) / $dbu}] [expr {double($row_top) / $dbu}]]
      foreach {layer adjustment} $channel_adjustment {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
      }
    }
    set left [lindex $slice 1]
  }
}
