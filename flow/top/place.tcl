source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set from_database 1
source flow/top/libraries.tcl

read_db $build/floorplan.odb
set_placement_padding -global -left $cell_padding -right $cell_padding
source flow/common/timing.tcl

# scan flops in place of plain ones, stitched by location once placed
source flow/common/scan_replace.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# The channels between the slices and along the die edges are kept for wires, buffers and the clock
# while the logic is placed. The side channels stay closed through repair too, because no horizontal
# layer crosses a slice, so a buffer there could reach the next channel only around the slice.
set units [$block getDbUnitsPerMicron]
set side_blockages {}
set edge_blockages {}
foreach inst [instances_of afu_slice] {
  set box [$inst getBBox]
  lappend side_blockages [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + round($channel * $units)}] [$box yMax]]
  if {[$box xMin] - round($channel * $units) <= [$die xMin]} {
    lappend side_blockages [odb::dbBlockage_create $block [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  set edge [expr {[$inst getOrient] eq "MX" ? [list [$die yMin] [$box yMin]] : [list [$box yMax] [$die yMax]]}]
  lappend edge_blockages [odb::dbBlockage_create $block [expr {[$box xMin] - round($channel * $units)}] \
    [lindex $edge 0] [expr {[$box xMax] + round($channel * $units)}] [lindex $edge 1]]
}

# port registers beside their pins
# A register that a quad or shading port feeds, or that drives one, through at most a few buffers is
# put on the spine's edge nearest its pin and held there through global placement. The wire over the
# slice row is then the whole of the port path, instead of a pull towards the crossbars.
proc register_master {inst} {
  return [regexp {^(S?DFF|SDF|DFF)} [[$inst getMaster] getName]]
}
proc buffer_master {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc port_registers {term} {
  set found {}
  set nets [list [$term getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set mterm [$iterm getMTerm]
        if {[$term getIoType] eq "INPUT" && [$mterm getIoType] ne "INPUT"} continue
        if {[$term getIoType] eq "OUTPUT" && [$mterm getIoType] ne "OUTPUT"} continue
        if {[register_master $inst]} {
          lappend found $inst
        } elseif {[buffer_master $inst]} {
          foreach other [$inst getITerms] {
            if {[[$other getMTerm] getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
            if {[[$other getMTerm] getIoType] ne [$mterm getIoType]} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [instances_of afu_slice] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set spine_inset [expr {round(2 * $slice_halo * $units)}]
set held_registers {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[regexp {^q[0-3]_(req|rsp)_} $name]} {
    set y [expr {$spine_bottom + $spine_inset}]
  } elseif {[regexp {^sh_(req|cpl)_} $name]} {
    set y [expr {$spine_top - $spine_inset}]
  } else {
    continue
  }
  set x [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}]
  foreach inst [port_registers $term] {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held_registers $inst
  }
}
puts "port registers held beside their pins: [llength $held_registers]"

# global placement
global_placement -density $place_density -timing_driven -routability_driven
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

foreach blockage $edge_blockages {
  odb::dbBlockage_destroy $blockage
}

source flow/top/scan_stitch.tcl

# every port meets a buffer before any logic (the port-buffer rule of sign-off's electrical check).
# buffer_ports passes over the clocks, the inputs that a mode holds by case analysis and some
# inputs bound by set_max_delay, so the inputs still driving logic get theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
proc logic_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return $loads
}
set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getIoType] ne "INPUT" || [$term getName] in $clock_ports} continue
  if {[logic_loads $net]} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer_[incr port_buffers]
  }
}
puts "port buffers inserted past buffer_ports: $port_buffers"

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# setup repair on the placed wires, before legalizing; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# legal placement
# the global placer leaves some port inverters in the closed side channels, up to half a slice
# from the nearest free row, so the legalizer may move cells 110 um
detailed_placement -max_displacement {60 110}
optimize_mirroring
foreach blockage $side_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
global_connect

check_slices
check_supplies
check_grid
check_constrained_top
write_db $build/placed.odb
write_def $build/placed.def
