source flow/common/checks.tcl
set design afu_top
source flow/handoff/libraries.tcl

read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# the model's mode comes from SIGNOFF_MODE, as in sign-off; without it the constraints take the flow's
if {![info exists ::env(SIGNOFF_MODE)]} {
  fail "SIGNOFF_MODE names no mode for the timing model"
}

# The constraints are read without their port drivers, because write_timing_model would count
# the clock port's driver into every arc, and the SoC times its own drivers.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source_constraints constraints/afu_top.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

set out $::env(HANDOFF_OUT)
write_timing_model -library_name afu_top_$tag -cell_name afu_top $out/afu_top_$tag.lib
puts "timing model $tag in $::env(SIGNOFF_MODE)"

# clock insertion at the registers of each clock, as the port budgets count it
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "clock %s %s: insertion mean %.1f ps, min %.1f ps, max %.1f ps over %d registers" $clock $tag \
    [sta::time_sta_ui [lindex [dict values $means] 0]] [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}
foreach pin [get_pins -of_objects [get_cells u_slice_*] -filter "is_clock==1"] {
  puts [format "slice clock %s %s: %.1f ps" [get_full_name $pin] $tag [get_property $pin arrival_max_rise]]
}

# the LEF is the same at every corner
if {$tag eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $out/afu_top.lef
}
