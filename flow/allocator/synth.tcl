yosys -import

set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty {}
foreach flavour {LVT RVT SLVT} {
  lappend liberty -liberty $libdir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  lappend liberty -liberty $libdir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  lappend liberty -liberty $libdir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  lappend liberty -liberty $libdir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  lappend liberty -liberty $libdir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7*}

read_liberty -lib $libdir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_slang --ignore-assertions --top $::env(TOP) --top afu_top {*}$::env(FILES)
synth -top $::env(TOP) -flatten -noabc
opt -purge
techmap
opt
dfflibmap -liberty $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use -constr $::env(CONSTR) -D 1111
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
tee -o $::env(OUT).stat stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT).v
