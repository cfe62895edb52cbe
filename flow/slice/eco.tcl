source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

read_db $build/7_route.odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set block [ord::get_db_block]
set reports $build/reports/8_eco
file mkdir $reports

set eco_spef $build/7_route.spef
source flow/common/eco_repair.tcl

check_supplies
write_db $build/8_eco.odb
