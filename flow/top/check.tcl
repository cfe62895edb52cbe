source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set from_database 1

# the flow's two corners and the typical one, because the slice's views assume an edge at each
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner $library/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $library/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $slice_views/afu_slice_$tag.lib
}

read_db $::env(TOP_CHECK_DB)
set ::env(AFU_MODE) $::env(TOP_CHECK_MODE)
source flow/common/timing.tcl

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated
# register untimed in shift, so scan_en goes free here, timed as a shift input; sign-off holds it and times them
if {$::env(AFU_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 5000 [get_ports scan_en]
}
check_constrained_top

# slice clock edge, once the tree drives the slice clock pins
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set pin_nets [lsort -unique [lmap slice [instances_of afu_slice] {[$slice findITerm clk] getNet}]]
if {$port_net ni $pin_nets} {
  set_propagated_clock [all_clocks]
  if {[[lindex $pin_nets 0] getWire] eq "NULL"} {
    estimate_parasitics -placement
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $build/check_[pid].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  check_slice_clock_edge
}
