# repair uses what synthesis may use, and may size the scan flops once they are in
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4_ASAP7*}]

source $platform/setRC.tcl
# the platform takes clock wires at 51 ohm/um, and the tree is meant for M5 at 19
set_wire_rc -clock -layer M5

source_constraints $constraints
