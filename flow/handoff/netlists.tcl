read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# a net that carries a port's name without being the port's net would drive that port twice in
# the written netlist
foreach bterm [$block getBTerms] {
  set namesake [$block findNet [$bterm getName]]
  if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
    puts "Error: net [$namesake getName] is not on the port of its name"
    exit 1
  }
}

# Cells without a signal pin (fill, taps, decaps) carry no logic, so the netlist for simulation
# and timing leaves them out. The one for LVS keeps every cell and the supply connections.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] ni {POWER GROUND}}}]
    if {[lsearch $signals 1] < 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
