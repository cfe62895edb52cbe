source flow/common/libraries.tcl

# slice abstract, one view a corner
if {![info exists from_database] || !$from_database} {
  read_lef $slice_views/afu_slice.lef
}
read_liberty -corner slow $slice_views/afu_slice_SS.lib
read_liberty -corner fast $slice_views/afu_slice_FF.lib
