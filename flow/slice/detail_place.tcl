source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

read_db $build/4_global_place.odb
source flow/slice/clock_gates.tcl
source flow/common/timing.tcl
estimate_parasitics -placement

# every port gets a buffer of its own, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
detailed_placement
estimate_parasitics -placement

# setup only, since hold waits for the clock tree
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# legalizing after repair lengthens some nets, so the last pass keeps a margin
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
estimate_parasitics -placement

global_connect
check_placement -verbose
check_constrained
check_macros
check_supplies
write_db $build/5_place.odb

report_worst_slack -max -digits 1
report_tns -digits 1
