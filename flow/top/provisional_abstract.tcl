# provisional afu_slice views from the planned outline (75 x 150 um, pins south, M1 to M6 blocked,
# supplies on M6 straps) and the slice RTL's ports; the top uses them until the slice flow writes its own
set out [lindex $argv 0]
file mkdir $out

set width 75.168
set height 150.120

# ports from the slice RTL's header, grouped along the edge
set rtl [lindex $argv 1]
set f [open $rtl]
set text [read $f]
close $f
regexp {module afu_slice[^(]*\((.*?)\);} $text -> header
set found {}
foreach {all dir range name} [regexp -all -inline {(input|output)\s+logic\s*(\[\d+:0\])?\s*(\w+)} $header] {
  set n [expr {$range eq "" ? 1 : [string range [lindex [split $range :] 0] 1 end] + 1}]
  dict set found $name [list [expr {$dir eq "input" ? "in" : "out"}] $n]
}
set ports {}
foreach prefix {scan test cfg sh rst clk in rp out} {
  foreach name [dict keys $found] {
    if {[string match ${prefix}* $name] && ![string match "*[list $name]*" $ports]} {
      lassign [dict get $found $name] dir n
      lappend ports $name $dir $n
    }
  }
}
set bits {}
foreach {name dir n} $ports {
  if {$n == 1} {
    lappend bits $name $dir
  } else {
    for {set i 0} {$i < $n} {incr i} { lappend bits "$name\[$i\]" $dir }
  }
}
set count [expr {[llength $bits] / 2}]
puts "$count signal pins"

# LEF
set f [open $out/afu_slice.lef w]
puts $f "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $f "MACRO afu_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN afu_slice 0 0 ;\n  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
# alternate M3 and M5 pins, 0.288 um apart on each layer, centred on the edge
set span [expr {($count / 2 + 1) * 0.288}]
set x0 [expr {round(($width - $span) / 2 / 0.144) * 0.144}]
set k 0
foreach {name dir} $bits {
  set pair [expr {$k / 2}]
  if {$k % 2 == 0} {
    set layer M3
    set x [expr {$x0 + 0.009 + $pair * 0.288}]
    set hw 0.009
  } else {
    set layer M5
    set x [expr {$x0 + 0.012 + 0.144 + $pair * 0.288}]
    set hw 0.012
  }
  set d [expr {$dir eq "in" ? "INPUT" : "OUTPUT"}]
  set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $f "  PIN $name\n    DIRECTION $d ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT [format %.3f [expr {$x - $hw}]] 0.000 [format %.3f [expr {$x + $hw}]] 0.400 ;\n    END\n  END $name"
  incr k
}
foreach net {VDD VSS} use {POWER GROUND} offset {1.000 1.400} {
  puts $f "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  for {set y [expr {2.0 + $offset}]} {$y + 0.3 < $height} {set y [expr {$y + 5.4}]} {
    puts $f "      LAYER M6 ;\n        RECT 0.000 [format %.3f $y] $width [format %.3f [expr {$y + 0.288}]] ;"
  }
  puts $f "    END\n  END $net"
}
puts $f "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  set bottom [expr {$layer in {M1 M2} ? 0.0 : 0.6}]
  puts $f "    LAYER $layer ;\n      RECT 0.000 $bottom $width $height ;"
}
puts $f "  END\nEND afu_slice\n\nEND LIBRARY"
close $f

# Liberty, one file a corner: setup, hold and clock-to-output at the slice edge
foreach {corner volts temp setup hold clk_q} {SS 0.63 100 40 15 240 TT 0.70 25 25 10 160 FF 0.77 0 15 5 110} {
  set f [open $out/afu_slice_$corner.lib w]
  puts $f "library (afu_slice_$corner) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  leakage_power_unit : \"1pW\";
  capacitive_load_unit (1,ff);
  pulling_resistance_unit : \"1kohm\";
  nom_process : 1;
  nom_temperature : $temp;
  nom_voltage : $volts;
  voltage_map (VDD, $volts);
  voltage_map (VSS, 0);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  operating_conditions (PVT_$corner) { process : 1; temperature : $temp; voltage : $volts; }
  default_operating_conditions : PVT_$corner;"
  set widths {}
  foreach {name dir n} $ports { if {$n > 1 && $n ni $widths} { lappend widths $n } }
  foreach n $widths {
    puts $f "  type (bus$n) { base_type : array; data_type : bit; bit_width : $n; bit_from : [expr {$n - 1}]; bit_to : 0; downto : true; }"
  }
  puts $f "  cell (afu_slice) {
    area : [format %.3f [expr {$width * $height}]];
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }
    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }"
  foreach {name dir n} $ports {
    set body "      direction : [expr {$dir eq "in" ? "input" : "output"}];\n      related_power_pin : VDD;\n      related_ground_pin : VSS;"
    if {$name eq "clk"} {
      append body "\n      clock : true;\n      capacitance : 2.0;"
    } elseif {$dir eq "in"} {
      append body "\n      capacitance : 0.8;"
      foreach {type value} [list setup_rising $setup hold_rising $hold] {
        append body "\n      timing () { related_pin : \"clk\"; timing_type : $type; rise_constraint (scalar) { values (\"$value\"); } fall_constraint (scalar) { values (\"$value\"); } }"
      }
    } else {
      append body "\n      max_capacitance : 60;"
      append body "\n      timing () { related_pin : \"clk\"; timing_type : rising_edge; cell_rise (scalar) { values (\"$clk_q\"); } cell_fall (scalar) { values (\"$clk_q\"); } rise_transition (scalar) { values (\"20\"); } fall_transition (scalar) { values (\"20\"); } }"
    }
    if {$n == 1} {
      puts $f "    pin ($name) {\n$body\n    }"
    } else {
      puts $f "    bus ($name) {\n      bus_type : bus$n;\n$body\n    }"
    }
  }
  puts $f "  }\n}"
  close $f
}

# stub for black-box synthesis and linking
set f [open $out/afu_slice_stub.v w]
puts $f "module afu_slice ("
set decls {}
foreach {name dir n} $ports {
  set range [expr {$n == 1 ? "" : "\[[expr {$n - 1}]:0\] "}]
  lappend decls "  [expr {$dir eq "in" ? "input " : "output"}] $range$name"
}
puts $f "[join $decls ",\n"]\n);\nendmodule"
close $f
