source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
source flow/top/libraries.tcl

read_verilog $build/synth.v
link_design $design
source flow/common/timing.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}

# slices, found by their master
set slices [instances_of afu_slice]
if {[llength $slices] != 8} {
  fail "expected 8 afu_slice instances, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set slice_width [um [$master getWidth]]
set slice_height [um [$master getHeight]]

# pins of one slice by interface and direction, for the spine's track budget
set pin_count [dict create]
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  regexp {^([a-z]+)_} [$term getName] -> group
  dict incr pin_count $group
  dict incr pin_count $group,[$term getIoType]
}
puts "slice pins by group: $pin_count"

# spine height from its east-west tracks
# each slice's request is selected from all four issue windows, and each cluster's two answer
# writes from all eight slices, so the far half's share of every slice's request and answer bus
# crosses the midline once. So do the far half's shading buses, the configuration bus and the
# east slices' scan chains.
set request_bits [expr {[dict get $pin_count in,INPUT] + [dict get $pin_count rp,INPUT]}]
set answer_bits [expr {[dict get $pin_count out] + [dict get $pin_count rp,OUTPUT] + [dict get $pin_count in,OUTPUT]}]
set crossing [expr {8 * $request_bits + 8 * $answer_bits + 4 * [dict get $pin_count sh] \
  + [dict get $pin_count cfg] + 4 * [dict get $pin_count scan]}]
set row 0.27
set spine_height [expr {ceil($crossing / ($tracks_per_um * $track_use) / (2 * $row)) * 2 * $row}]

# the outline's area limit caps the spine, in whole row pairs
set die_width [expr {4 * $slice_width + 5 * $channel}]
set spine_limit [expr {floor(($die_area_limit / $die_width - 2 * $slice_height - 2 * $channel) / (2 * $row)) * 2 * $row}]
if {$spine_height > $spine_limit} {
  puts [format "spine: %.2f um from the track budget, capped at %.2f um by the outline's area" $spine_height $spine_limit]
  set spine_height $spine_limit
}
if {[info exists ::env(TOP_SPINE_HEIGHT)]} {
  set spine_height $::env(TOP_SPINE_HEIGHT)
}
puts [format "spine: %d wires cross the midline, %.2f um tall" $crossing $spine_height]

# outline
# slices stand on a 0.432 um grid in x, which keeps their M3 and M5 pins on the top's
# tracks in both orientations, and on rows in y.
set die_height [expr {2 * $slice_height + $spine_height + 2 * $channel}]
if {$channel > 12.0} {
  fail "channel of $channel um is over the 12 um limit"
}
initialize_floorplan -die_area "0 0 $die_width $die_height" -site asap7sc7p5t \
  -core_area "$core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]"
source $platform/openRoad/make_tracks.tcl
puts [format "die: %.3f x %.3f um" $die_width $die_height]

# slices: north row R0 west to east, south row mirrored so that its pins face the spine
set spine_bottom [expr {$channel + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
foreach inst $slices index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$channel + $column * ($slice_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location "$x $spine_top" -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location "$x $channel" -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# keep cells clear of the slices' edges
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo
foreach inst $slices {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[um [$box xMin]] - $slice_halo}] [expr {[um [$box yMin]] - $slice_halo}] \
    [expr {[um [$box xMax]] + $slice_halo}] [expr {[um [$box yMax]] + $slice_halo}]]
}

# pins
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
proc bus_bits {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  if {![llength $names]} {
    fail "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}
proc place_row {names edge first last} {
  global die_width die_height
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
  set position $first
  foreach name $names {
    if {$edge in {south north}} {
      set x [on_track $position 0.016 0.064]
      set y [expr {$edge eq "south" ? 0 : $die_height}]
      place_pin -pin_name $name -layer M7 -location "$x $y" -pin_size {0.032 0.4} -force_to_die_boundary
    } else {
      set y [on_track $position 0.016 0.064]
      place_pin -pin_name $name -layer M6 -location "0 $y" -pin_size {0.4 0.032} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# quad ports south, each cluster's request then response pins in its quarter, cluster 0 west
set quarter [expr {$die_width / 4}]
foreach cluster {0 1 2 3} {
  set names [concat [bus_bits q${cluster}_req_valid] [bus_bits q${cluster}_req_ready] [bus_bits q${cluster}_req_data*] \
    [bus_bits q${cluster}_rsp_valid] [bus_bits q${cluster}_rsp_ready] [bus_bits q${cluster}_rsp_data*]]
  set first [expr {$cluster * $quarter + 4.0}]
  place_row $names south $first [expr {$first + $quarter - 8.0}]
}

# clock at the centre of the north edge, shading ports on either side of it
set middle [expr {$die_width / 2}]
place_row clk north $middle $middle
set names [concat [bus_bits sh_req_valid] [bus_bits sh_req_credit] [bus_bits sh_req_data*]]
place_row $names north [expr {$middle - 2.0 - 0.32 * [llength $names]}] [expr {$middle - 2.0}]
set names [concat [bus_bits sh_cpl_valid] [bus_bits sh_cpl_data*]]
place_row $names north [expr {$middle + 2.0}] [expr {$middle + 2.0 + 0.32 * [llength $names]}]

# apb, clocks, resets, test and scan west, over the spine
set names [concat [bus_bits pclk] [bus_bits presetn] [bus_bits apb_*] [bus_bits rst_n] [bus_bits test_mode] \
  [bus_bits scan_en] [bus_bits scan_in*] [bus_bits scan_out*]]
place_row $names west [expr {$spine_top - 1.0}] [expr {$spine_bottom + 1.0}]

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    fail "port [$term getName] has no place"
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/top/pdn.tcl

check_slices
check_supplies
check_grid
check_constrained_top
write_db $build/floorplan.odb
