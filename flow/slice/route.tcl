source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

read_db $build/7_global_route.odb
set reports $build/reports/7_route
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
# A route that still holds violations after its last pass is kept, so that the layout can be
# finished and judged. Sign-off's routing and drc checks then fail on what is left.
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -verbose 1 \
  -drc_report_iter_step 1 -droute_end_iter $route_end_iteration
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

global_connect
check_placement -verbose
write_db $build/7_route.odb
