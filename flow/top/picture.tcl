source flow/top/settings.tcl
set from_database 1
source flow/top/libraries.tcl
read_db $::env(TOP_PICTURE_DB)

# every cell drawn, the mesh only where asked for
set supplies $::env(TOP_PICTURE_SUPPLIES)
save_image -width 1200 -display_option [list Nets/Power $supplies] -display_option [list Nets/Ground $supplies] \
  -display_option {Instances/Physical/* false} -display_option [list {Misc/Detailed view} true] $::env(TOP_PICTURE)
