source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

read_db $build/3_pdn.odb
source flow/common/timing.tcl

global_placement -density $place_density -timing_driven -routability_driven -skip_io

# the detailed placer takes the partial blockages in front of the macro pins as hard ones,
# so they go once the global placement has kept that room free
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source flow/common/scan_stitch.tcl

check_constrained
check_macros
check_supplies
write_db $build/4_global_place.odb
