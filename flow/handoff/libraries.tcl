set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set tag $::env(HANDOFF_CORNER)
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# one corner a session
foreach flavour {LVT RVT SLVT} {
  read_liberty $library/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}

# the slice's macros have a typical view only; the top sees each slice through its view of this corner
if {$design eq "afu_slice"} {
  foreach macro {fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $library/$macro.lib
  }
} else {
  read_liberty $::env(HANDOFF_SLICE_VIEWS)/afu_slice_$tag.lib
}
