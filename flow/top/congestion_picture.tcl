source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set from_database 1
source flow/top/libraries.tcl
read_db $::env(TOP_PICTURE_DB)

# the global route again, since its usage is not kept in the database
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/top/channel_layers.tcl
global_route -resistance_aware
gui::set_heatmap Routing rebuild
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} -display_option {{Heat Maps/Routing Congestion} true} $::env(TOP_PICTURE)
