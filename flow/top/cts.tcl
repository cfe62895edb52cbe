source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set from_database 1
source flow/top/libraries.tcl

read_db $build/placed.odb
source flow/common/timing.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $build/reports/cts
file mkdir $reports

# one tree for the spine's registers and the eight slice clock pins, the trunk down the central
# channel; the tree builder takes each slice's own insertion delay from its timing view, so the
# slices' pins are reached that much earlier than the spine's registers
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -obstruction_aware \
  -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew.txt
report_clock_latency -digits 1 > $reports/latency.txt
write_db $build/cts_tree.odb

# the port delays follow the tree from here on
set ::clock_tree_built 1
source_constraints $constraints
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
optimize_mirroring
estimate_parasitics -placement

global_connect
check_placement -verbose
check_slices
check_supplies
check_constrained_top
write_db $build/cts.odb

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
