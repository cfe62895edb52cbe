source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

read_db $build/2_floorplan.odb
source flow/common/timing.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pin_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each macro draws 4 to 10 mW through its M4 rails and is fed only where the top's M7 straps cross
# the M6 supply pins. Wide M5 straps close together over every macro spread that current from the
# feed points. M6 stays the core's alone, because M6 straps of a macro grid cut the supply pins
# over the macros.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros \
  -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing 0.144 -pitch $macro_strap_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_supplies
check_macro_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}
check_macros
write_db $build/3_pdn.odb
