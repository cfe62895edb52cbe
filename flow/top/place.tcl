source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set from_database 1
source flow/top/libraries.tcl

read_db $build/floorplan.odb
source flow/common/timing.tcl

# scan flops in place of plain ones, stitched by location once placed
source flow/common/scan_replace.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# The channels between the slices and along the die edges are kept for wires, buffers and the clock
# while the logic is placed. The side channels stay closed through repair too, because no horizontal
# layer crosses a slice, so a buffer there could reach the next channel only around the slice.
set units [$block getDbUnitsPerMicron]
set side_blockages {}
set edge_blockages {}
foreach inst [instances_of afu_slice] {
  set box [$inst getBBox]
  lappend side_blockages [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + round($channel * $units)}] [$box yMax]]
  if {[$box xMin] - round($channel * $units) <= [$die xMin]} {
    lappend side_blockages [odb::dbBlockage_create $block [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  set edge [expr {[$inst getOrient] eq "MX" ? [list [$die yMin] [$box yMin]] : [list [$box yMax] [$die yMax]]}]
  lappend edge_blockages [odb::dbBlockage_create $block [expr {[$box xMin] - round($channel * $units)}] \
    [lindex $edge 0] [expr {[$box xMax] + round($channel * $units)}] [lindex $edge 1]]
}

# global placement
global_placement -density $place_density -timing_driven -routability_driven

foreach blockage $edge_blockages {
  odb::dbBlockage_destroy $blockage
}

source flow/top/scan_stitch.tcl

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# legal placement
# the global placer leaves some port inverters in the closed side channels, up to half a slice
# from the nearest free row, so the legalizer may move cells 110 um
detailed_placement -max_displacement {60 110}
optimize_mirroring
foreach blockage $side_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
global_connect

check_slices
check_supplies
check_grid
check_constrained_top
write_db $build/placed.odb
write_def $build/placed.def
