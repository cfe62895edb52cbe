set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM

# the kit's own Liberty quirks, and the macro views that every corner shares
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# only a netlist needs the physical views
if {![info exists from_database] || !$from_database} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner $library/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $library/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $library/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  # the macros have one typical view, which the constraints derate
  foreach macro $macros {
    read_liberty -corner $corner $library/$macro.lib
  }
}
