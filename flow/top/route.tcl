source flow/top/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/top/libraries.tcl

read_db $build/global_route.odb
set reports $build/reports/route
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
# a route that still holds violations after its last pass is kept, so that the layout can be
# finished and judged; sign-off's routing and drc checks then fail on what is left
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -verbose 1 \
  -drc_report_iter_step 1 -droute_end_iter $route_end_iteration
puts "router violations: [detailed_route_num_drvs]"

# kept before the checks, so that a failing check leaves the hour's route to be read
write_db $build/route_unchecked.odb
global_connect
check_placement -verbose
write_db $build/route.odb
