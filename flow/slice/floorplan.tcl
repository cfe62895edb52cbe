source flow/slice/settings.tcl
source flow/common/checks.tcl
source flow/common/libraries.tcl

read_verilog $build/1_synth.v
link_design $design
source flow/common/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# synthesized area: cells and macros, for the utilization in the frozen outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# Synthesis buffers by fanout alone. Repair buffers again once the cells have places.
remove_buffers

# width on the site and M5 grids, height on the row and M4 grids
lassign $core_outline core_width core_height
if {abs($core_width / 0.432 - round($core_width / 0.432)) > 1e-6 || abs($core_height / 2.16 - round($core_height / 2.16)) > 1e-6} {
  fail "core outline $core_outline is off the 0.432 by 2.16 um grid"
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros in two columns flush with the core's west and east edges, pin edges to the channel.
# The tag ways and the page table stack from the south, and the miss list ends the east column at the north.
set core_west $core_margin
set core_east [expr {$core_margin + $core_width}]
set core_south $core_margin
set core_north [expr {$core_margin + $core_height}]
set tags [instances_of fakeram7_256x34]
set page [instances_of fakeram7_256x32]
set miss_list [instances_of fakeregfile_128x64]
if {[llength $tags] != 4 || [llength $page] != 1 || [llength $miss_list] != 1} {
  fail "expected four tag ways, one page table and one miss list"
}

set west_column [list [lindex $tags 0] [lindex $tags 1] $page]
set east_column [list [lindex $tags 2] [lindex $tags 3]]

# Macros of one column stand $macro_stack_gap apart: a fakeram's lowest pin lies 0.048 um above its
# edge, and a wire on it then meets the obstruction of the macro below closer than M4's wide-metal
# spacing of 0.072 um (3 router markers that no pass removed in slice-9).
set y $core_south
foreach inst $west_column {
  place_macro -macro_name [$inst getName] -location [list $core_west $y] -orientation MY
  set y [expr {double([[$inst getBBox] yMax]) / $dbu + $macro_stack_gap}]
}
set y $core_south
foreach inst $east_column {
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_east - $width}] $y] -orientation R0
  set y [expr {double([[$inst getBBox] yMax]) / $dbu + $macro_stack_gap}]
}
set width [expr {double([[$miss_list getMaster] getWidth]) / $dbu}]
set height [expr {double([[$miss_list getMaster] getHeight]) / $dbu}]
set y [expr {floor(($core_north - $height - $core_south) / 2.16) * 2.16 + $core_south}]
place_macro -macro_name [$miss_list getName] -location [list [expr {$core_east - $width}] $y] -orientation R0

foreach inst [concat $tags $page $miss_list] {
  $inst setPlacementStatus FIRM
}
check_macros

# keep-out around every macro, and room for hold buffers in front of its pins
foreach inst [concat $tags $page $miss_list] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {double([$box xMin]) / $dbu - $macro_keepout}] [expr {double([$box yMin]) / $dbu - $macro_keepout}] \
    [expr {double([$box xMax]) / $dbu + $macro_keepout}] [expr {double([$box yMax]) / $dbu + $macro_keepout}]]
  set south [expr {double([$box yMin]) / $dbu}]
  set north [expr {double([$box yMax]) / $dbu}]
  if {[$box xMax] < ($core_west + $core_east) / 2 * $dbu} {
    set west [expr {double([$box xMax]) / $dbu + $macro_keepout}]
    set east [expr {$west + $pin_edge_band}]
  } else {
    set east [expr {double([$box xMin]) / $dbu - $macro_keepout}]
    set west [expr {$east - $pin_edge_band}]
  }
  create_blockage -region [list $west $south $east $north] -max_density $pin_edge_band_density
}

# The tag ways' 136 read bits and the page word meet in the hit select between the two tag
# columns, where the router's misses gathered at about 80% local density. The middle half of the
# channel beside the tag ways is held below the placement target, which also keeps the free sites
# that the rate ECO needs beside the hit select. The global placer fills a partial blockage to its
# own target density times the blockage's, so 72% stands for about 40% of the area.
set tag_boxes [lmap inst $tags {$inst getBBox}]
set channel_west [tcl::mathfunc::max {*}[lmap box [lrange $tag_boxes 0 1] {expr {[$box xMax] / double($dbu)}}]]
set channel_east [tcl::mathfunc::min {*}[lmap box [lrange $tag_boxes 2 3] {expr {[$box xMin] / double($dbu)}}]]
set quarter [expr {($channel_east - $channel_west) / 4}]
set tags_south [tcl::mathfunc::min {*}[lmap box $tag_boxes {expr {[$box yMin] / double($dbu)}}]]
set tags_north [tcl::mathfunc::max {*}[lmap box $tag_boxes {expr {[$box yMax] / double($dbu)}}]]
create_blockage -region [list [expr {$channel_west + $quarter}] $tags_south [expr {$channel_east - $quarter}] $tags_north] \
  -max_density $hit_select_density

# rows with taps, none within the keep-out around a macro
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Ports lie on the south edge, west to east in the order below, with the wide quad buses
# in the middle of the channel.
set pin_order {
  cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_done cfg_rdata* cfg_idle
  sh_cpl_valid sh_cpl_data*
  in_valid in_cluster* in_key* in_set* in_id* in_pixel*
  rp_gnt* rp_req* rp_full* in_ready in_waiting
  clk rst_n
  out_valid out_miss out_cluster* out_data*
  sh_req_valid sh_req_ready sh_req_data*
  test_mode scan_en scan_in* scan_out*
}
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set ordered {}
foreach pattern $pin_order {
  foreach name [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]] {
    if {$name ni $ordered} {
      lappend ordered $name
    }
  }
}
foreach name $ports {
  if {$name ni $ordered} {
    fail "port $name has no place in the pin order"
  }
}

set pin_pitch [expr {$pin_pitch_tracks * 0.048}]
set x [expr {($die_width - [llength $ordered] * $pin_pitch) / 2}]
set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
foreach name $ordered {
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

# the scan inputs stay open until the chains are stitched, so the check comes first
check_constrained
source flow/common/scan_replace.tcl

write_db $build/2_floorplan.odb
