source flow/slice/settings.tcl
source flow/common/checks.tcl

# One corner a session, because with several loaded every view gets the slow clock-to-output.
# The SDC leaves out the top's repeater here, since write_timing_model would count it into every arc.
set tag $::env(VIEW_CORNER)
set ::env(SLICE_VIEW) 1
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach flavour {LVT RVT SLVT} {
  read_liberty $library/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $library/$macro.lib
}

# VIEW_SOURCE=cts writes early views from the clock tree's database with wires estimated from the
# placement, so that the top can start before the slice is routed; its clock latency then differs
# from the routed slice's, and the top's figures on them are provisional
set early [expr {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) eq "cts"}]
if {$early} {
  read_db $build/6_cts.odb
} else {
  read_db $build/final.odb
}
set ::clock_tree_built 1
source_constraints $constraints

# The top drives the clock pin from its own tree, so the views take the edge that the top must
# deliver there, and no driving cell. With an ideal edge the insertion came out 30 ps shorter than
# flat timing found behind top-15's 200 ps edges at SS. VIEW_CLOCK_SLEW (ps) gives a layout's own.
set clock_slew [dict get {SS 40 TT 30 FF 25} $tag]
if {[info exists ::env(VIEW_CLOCK_SLEW)]} {
  set clock_slew $::env(VIEW_CLOCK_SLEW)
}
set_input_transition $clock_slew [get_ports clk]
if {$early} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set views $build/abstract_cts
} else {
  read_spef $build/final.spef
  set views $build/abstract
}
file mkdir $views
write_timing_model -library_name afu_slice_$tag -cell_name $design $views/afu_slice_$tag.lib
puts [format "insertion %s: %.1f ps behind the clock pin at a %.0f ps edge" $tag [mean_clock_arrival clk] $clock_slew]

# the LEF and the netlist are the same at every corner
if {$tag eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/afu_slice.lef
  write_verilog $views/afu_slice.v
}
