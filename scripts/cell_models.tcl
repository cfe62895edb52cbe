set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(CELL_MODELS)

# logic and flops from the Liberty functions
set files {}
foreach flavour {LVT RVT SLVT} {
  lappend files {*}[glob $library/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_SS_nldm_2*.lib.gz]
  lappend files $library/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach file $files {
  yosys read_liberty -ignore_miss_func $file
}
yosys write_verilog -noattr $output

# Liberty gives an integrated clock gate no function, so read_liberty leaves every ICG out;
# each gets a latch that is open while CLK is low
set names {}
foreach flavour {LVT RVT SLVT} {
  set channel [open $library/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*cell\s*\((ICG\w+)\)} $line -> name]} {
      lappend names $name
    }
  }
  close $channel
}
if {![llength $names]} {
  error "no clock gate found in $library"
}
set channel [open $output a]
foreach name $names {
  puts $channel "module $name (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @*
    if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule"
}
close $channel
puts "cell models: [llength $files] libraries and [llength $names] clock gates in $output"
