source flow/top/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/top/libraries.tcl

# a session of its own, since extraction drops the router's patches from the database in memory
read_db $build/route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
