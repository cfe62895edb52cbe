# The wires between the spine and the die-edge pins cross a slice row either on M7 over the slices or
# in a channel beside them. On M3 and M5 in a channel they took up to 320 ps at SS after extraction
# (top-20), which the global route's estimate did not show, so those layers are closed in the
# vertical channels and such wires take M7. The closed region reaches over each slice's side margins
# too (the strips between its outline and its obstructions): on top-24 the router ran output port
# wires down those strips on M3 and M5 for 166 to 170 um, and the south output buffers behind them
# saw edges of up to 475 ps at SS. With M5 closed whole in the channels as well, the global route of
# top-24's tree database kept 10 gcells of overflow (one wire each) beside the repeaters that the
# repair leaves halfway down a channel, so the channels keep a tenth of M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
proc adjust_region {x0 y0 x1 y1 adjustments} {
  if {$x1 <= $x0} return
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  foreach {layer adjustment} $adjustments {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}
set rows [dict create]
set margins {}
foreach inst [instances_of afu_slice] {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    fail "[$inst getName]: orientation [$inst getOrient], where the rows take R0 and MX"
  }
  # the obstructions' x extent, which R0 and MX keep
  set master [$inst getMaster]
  set obstruction_left [$master getWidth]
  set obstruction_right 0
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] ni [dict keys $margin_adjustment]} continue
    set obstruction_left [expr {min($obstruction_left, [$obstruction xMin])}]
    set obstruction_right [expr {max($obstruction_right, [$obstruction xMax])}]
  }
  if {$obstruction_right <= $obstruction_left} {
    fail "[$inst getName]: no obstruction on the margins' layers"
  }
  lappend margins [list [$box xMin] [$box yMin] [expr {[$box xMin] + $obstruction_left}] [$box yMax]] \
    [list [expr {[$box xMin] + $obstruction_right}] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
dict for {row_bottom row_slices} $rows {
  set row_slices [lsort -integer -index 0 $row_slices]
  set row_top [lindex $row_slices 0 2]
  set left [$die_box xMin]
  foreach slice [concat $row_slices [list [list [$die_box xMax] 0 0]]] {
    adjust_region $left $row_bottom [lindex $slice 0] $row_top $channel_adjustment
    set left [lindex $slice 1]
  }
}
# The margins are closed last and whole. A partial adjustment on a gcell that a slice's obstruction
# also covers underflowed in the global router (GRT-0114) and gave M5 fifteen times its capacity.
foreach margin $margins {
  adjust_region {*}$margin $margin_adjustment
}
