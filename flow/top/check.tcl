source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set from_database 1
source flow/top/libraries.tcl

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
