read_db $::env(HANDOFF_DATABASE)

# fill, taps and decaps carry no logic, so the netlist for simulation and timing leaves them out;
# the one for LVS keeps every cell and the supply connections
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
