# ECO_LEVEL names the level, slice by default, whose settings and libraries apply
set level [expr {[info exists ::env(ECO_LEVEL)] ? $::env(ECO_LEVEL) : "slice"}]
source flow/$level/settings.tcl
source flow/common/checks.tcl
set from_database 1
source [expr {$level eq "top" ? "flow/top/libraries.tcl" : "flow/common/libraries.tcl"}]

read_db $build/8_eco_placed.odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

source eco/wire_copy.tcl

# Each net takes its wires from the DEF of the last session that routed it.
set list [open $build/8_eco_nets.txt]
set groups {}
foreach line [split [string trim [read $list]] \n] {
  regexp {^(.*) ([0-9]+)$} $line -> name net_group
  dict set groups $name $net_group
}
close $list
set routed_by {}
foreach group [lsort -integer -unique [dict values $groups]] {
  set list [open $build/8_eco_routed_$group.txt]
  foreach name [split [string trim [read $list]] \n] {
    dict set routed_by $name $group
  }
  close $list
}
set sources {}
dict for {name group} $routed_by {
  if {![dict exists $sources $group]} {
    dict set sources $group [routed_block $build/8_eco_routed_$group.def]
  }
  set net [$block findNet $name]
  set routed_net [[dict get $sources $group] findNet $name]
  if {$net eq "NULL" || $routed_net eq "NULL" || [$routed_net getWire] eq "NULL"} {
    error "eco route: no routed wire for $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  copy_wire $routed_net $net
}
puts "eco route: [dict size $routed_by] wires taken from the routed DEFs"

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco route: [llength $unrouted] nets without wires, among them [lrange $unrouted 0 4]"
}

# The stage names a gate's output net after the gate. A net that shares an instance's name stops
# readers of the written netlist and parasitics, so it takes the suffix _net, as at the top's final.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco route: $renamed nets renamed apart from their gates"

set reports $build/reports/8_eco
file mkdir $reports
check_antennas -report_file $reports/antenna.rpt
global_connect
check_placement -verbose
check_supplies
write_db $build/8_eco.odb
