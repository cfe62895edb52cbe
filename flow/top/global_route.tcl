source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set from_database 1
source flow/top/libraries.tcl

read_db $build/cts.odb
set_placement_padding -global -left $cell_padding -right $cell_padding
set ::clock_tree_built 1
source flow/common/timing.tcl
set reports $build/reports/route
file mkdir $reports

# The tree gives double spacing to its 190 root and trunk nets. On top-18's global route, the
# detailed route's first pass took 29 minutes on ten threads without that rule (23,176 markers)
# against 65 minutes on eight with it (24,115), so every clock net routes at the normal spacing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route; the spine's east-west wires share M2, M4 and M6 with its cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/top/channel_layers.tcl
# Slew and capacitance are repaired on placement wires, before the global route. On the global
# route's wires the repair routes each new buffer's net incrementally, and on top-16 that stopped
# with GRT-0183 (heap underflow in the 3D maze) on a new net from a spine repeater to a south port
# buffer, a net that a fresh global route of the same database then routed without error.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement

pin_access
# Without the wires' resistance in the layer assignment, the port wires between the south pins and
# the spine took the channels' M3 and M5 rather than M7 over the slices, about 200 ps on rsp_ready.
global_route -resistance_aware -congestion_report_file $reports/congestion.rpt -verbose
write_db $build/global_route_unrepaired.odb

# The port budgets count from a register picked at the mean arrival when the constraints are read,
# and with the global route's wires that register stood 44 ps after the mean on top-11, so the
# constraints are read again on these wires.
estimate_parasitics -global_routing
source_constraints $constraints
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_unrepaired.rpt

# setup, then hold, against the global route's wires
repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_iterations $tree_repair_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose

# The gated branches again, on the global route's wires: on top-24 the response heads' branches
# ended 55 ps before and 37 ps after the mean that the tree stage had balanced them to on placement
# wires. One round, measured before the incremental route starts, which then takes the new buffers
# and the legalizer's moves with their resistance weighed. It follows the repairs, because repair_timing after an incremental
# route stops with EST-0104, so the later hold check is the repair on the extracted route.
source flow/top/clock_balance.tcl
report_gated_branches -global_routing
global_route -start_incremental
balance_gated_branches current route {1}
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/congestion_timing.rpt
estimate_parasitics -global_routing
report_gated_branches -global_routing
source_constraints $constraints
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt

repair_antennas
check_antennas -report_file $reports/antennas.txt

# the repaired global route is the detailed route's start, so that a new detailed route
# (other passes, threads or settings) starts here instead of at the tree
write_db $build/global_route.odb
