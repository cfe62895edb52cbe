source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

read_db $build/6_cts.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set reports $build/reports/7_global_route
file mkdir $reports

# The tree gives double spacing to each clock gate's output net and to the net after its first
# buffer, 838 short nets among the registers of dense clusters, where the router then spent
# most of its first pass. Every clock net routes at the normal spacing instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair against the global route's wires, then route again what moved
repair_design -slew_margin $route_slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# the kit's delay cells are barred from synthesis and setup repair and serve hold repair only,
# where one of them replaces a chain of buffers on the scan shift paths
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_dont_use [get_lib_cells $hold_buffers]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# the kit has no antenna rules, so this is expected to find nothing
repair_antennas
check_antennas -report_file $reports/antennas.txt
write_db $build/7_global_route.odb
