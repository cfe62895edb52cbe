source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set from_database 1
source flow/top/libraries.tcl

read_db $build/route.odb
set_placement_padding -global -left $cell_padding -right $cell_padding
set ::clock_tree_built 1
source flow/common/timing.tcl
set block [ord::get_db_block]
set reports $build/reports/eco
file mkdir $reports

set_dont_use [get_lib_cells $eco_dont_use]
source flow/top/channel_layers.tcl
set eco_spef $build/route.spef
source flow/common/eco_repair.tcl

check_slices
check_supplies
write_db $build/eco.odb
