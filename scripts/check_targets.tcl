set database $::env(CHECK_DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# flavours of the logic cells in a block, taps, fillers and decaps aside
proc flavour_counts {block} {
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "afu_slice"} {
    lappend slices $inst
  }
}
set level [expr {[llength $slices] ? "top" : "slice"}]

if {$level eq "top"} {
  set west [$die xMin]
  set east [$die xMax]
  set south [$die yMin]
  set north [$die yMax]

  # channels between slices and at the die edges
  set rows {}
  foreach slice $slices {
    set box [$slice getBBox]
    dict lappend rows [expr {[$box yMin] > ($south + $north) / 2 ? "north" : "south"}] $box
  }
  set widest 0.0
  set spine_south $south
  set spine_north $north
  foreach row {north south} {
    if {![dict exists $rows $row] || [llength [dict get $rows $row]] != 4} {
      verdict channels 0 "the $row row does not hold four slices"
      continue
    }
    set boxes [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $rows $row]]
    set edge $west
    foreach box $boxes {
      set widest [expr {max($widest, [um [expr {[$box xMin] - $edge}]])}]
      set edge [$box xMax]
    }
    set widest [expr {max($widest, [um [expr {$east - $edge}]])}]
    foreach box $boxes {
      if {$row eq "north"} {
        set widest [expr {max($widest, [um [expr {$north - [$box yMax]}]])}]
        set spine_north [expr {min($spine_north, [$box yMin])}]
      } else {
        set widest [expr {max($widest, [um [expr {[$box yMin] - $south}]])}]
        set spine_south [expr {max($spine_south, [$box yMax])}]
      }
    }
  }
  verdict channels [expr {$widest <= 12.0}] [format "widest channel %.2f um, limit 12 um" $widest]

  # spine density: the top's own cells over the spine between the rows
  set spine_area [expr {[um [expr {$east - $west}]] * [um [expr {$spine_north - $spine_south}]]}]
  set cell_area 0.0
  set outside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $spine_south && [$box yMax] <= $spine_north} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    } else {
      incr outside
    }
  }
  verdict spine-density [expr {$spine_area > 0 && $cell_area / $spine_area <= 0.60}] \
    [format "%.1f%% of the %.1f um tall spine, limit 60%%, %d cells in the channels" \
      [expr {$spine_area > 0 ? 100 * $cell_area / $spine_area : 0}] [um [expr {$spine_north - $spine_south}]] $outside]

  # SLVT share of the top's own cells and of the whole unit with eight slices
  set counts [flavour_counts $block]
  set top_cells [tcl::mathop::+ {*}[dict values $counts]]
  set top_slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  verdict slvt-share-top [expr {100.0 * $top_slvt / $top_cells <= 35}] \
    [format "%d of %d cells (%.1f%%)" $top_slvt $top_cells [expr {100.0 * $top_slvt / $top_cells}]]
  if {[info exists ::env(CHECK_SLICE_DATABASE)] && $::env(CHECK_SLICE_DATABASE) ne ""} {
    set slice_db [odb::dbDatabase_create]
    odb::read_db $slice_db $::env(CHECK_SLICE_DATABASE)
    set slice_counts [flavour_counts [[$slice_db getChip] getBlock]]
    set slice_cells [tcl::mathop::+ {*}[dict values $slice_counts]]
    set slice_slvt [expr {[dict exists $slice_counts SL] ? [dict get $slice_counts SL] : 0}]
    set unit_cells [expr {$top_cells + 8 * $slice_cells}]
    set unit_slvt [expr {$top_slvt + 8 * $slice_slvt}]
    verdict slvt-share-unit [expr {100.0 * $unit_slvt / $unit_cells <= 35}] \
      [format "%d of %d cells (%.1f%%) with eight slices" $unit_slvt $unit_cells [expr {100.0 * $unit_slvt / $unit_cells}]]
  } else {
    verdict slvt-share-unit 0 "no slice database given (CHECK_SLICE_DATABASE)"
  }

  # pin sides: quads south in cluster order from the west, shading north with clk at the
  # centre, APB, the other clock, resets and test west; signals on M7 at most
  set sides {}
  set cluster_x {}
  set layer_faults {}
  set clk_x ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^q(\d)_(req|rsp)_} $name -> cluster]} {
      set wanted south
    } elseif {[regexp {^(sh_req_|sh_cpl_|clk$)} $name]} {
      set wanted north
    } elseif {[regexp {^(apb_|pclk$|rst_n$|presetn$|test_mode$|scan_en$|scan_in|scan_out)} $name]} {
      set wanted west
    } else {
      set wanted none
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {![regexp {^M([1-7])$} $layer]} {
          lappend layer_faults "$name on $layer"
        }
        set side [expr {[$shape yMin] == $south ? "south" : [$shape yMax] == $north ? "north" \
          : [$shape xMin] == $west ? "west" : [$shape xMax] == $east ? "east" : "inside"}]
        if {$side ne $wanted} {
          dict lappend sides $name $side
        }
        if {$wanted eq "south"} {
          dict lappend cluster_x $cluster [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
        if {$name eq "clk"} {
          set clk_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
      }
    }
  }
  set faults [lmap {name side} $sides {format "%s %s" $name [lindex $side 0]}]
  set order_faults {}
  for {set c 1} {$c < 4} {incr c} {
    if {[dict exists $cluster_x $c] && [dict exists $cluster_x [expr {$c - 1}]]
        && [tcl::mathfunc::min {*}[dict get $cluster_x $c]] < [tcl::mathfunc::max {*}[dict get $cluster_x [expr {$c - 1}]]]} {
      lappend order_faults "cluster $c overlaps cluster [expr {$c - 1}]"
    }
  }
  if {$clk_x eq "" || abs([um [expr {$clk_x - ($west + $east) / 2}]]) > 0.05 * [um [expr {$east - $west}]]} {
    lappend order_faults "clk is not at the centre of the north edge"
  }
  set all_faults [concat $faults $order_faults $layer_faults]
  verdict pin-sides [expr {![llength $all_faults]}] \
    [expr {[llength $all_faults] ? "[llength $all_faults] faults: [join [lrange $all_faults 0 9] {; }]" \
      : "every port on its edge, clusters in order from the west, clk at the centre"}]
}

# skew at the port registers: their clock arrivals against their mean
set tree_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|CLKBUF|HB)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_buffers
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        incr tree_buffers
        break
      }
    }
  }
}
if {!$tree_buffers} {
  verdict port-skew 0 "no clock tree in $database, so the port registers have no arrival to compare"
} else {
  set from_database 1
  if {$level eq "top"} {
    source flow/top/settings.tcl
    source flow/top/libraries.tcl
  } else {
    source flow/slice/settings.tcl
    source flow/common/libraries.tcl
  }
  source $platform/setRC.tcl
  set ::clock_tree_built 1
  set ::env(AFU_MODE) func
  source $constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # data ports only: the test controls and the reset reach every register
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_en|test_mode|rst_n|presetn|scan_in)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out}]
  set registers {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[llength $cell]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  foreach path [find_timing_paths -to [get_ports $outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path startpoint]]
    if {[llength $cell]} {
      dict set registers [get_full_name $cell] $cell
    }
  }

  # rising-edge arrival of the main clock at each corner; the slices' own pins and the pclk side are left out
  set limit 30.0
  set arrivals {}
  foreach cell [dict values $registers] {
    if {[get_property $cell ref_name] eq "afu_slice"} continue
    set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    if {![llength $pin]} continue
    set times [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise]
    if {![dict exists $times clk]} continue
    dict for {corner time} [dict get $times clk] {
      dict lappend arrivals $corner [sta::time_sta_ui $time]
    }
  }
  if {![dict size $arrivals]} {
    verdict port-skew 0 "no port register is reached by the main clock"
  } else {
    dict for {corner times} $arrivals {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set spread [expr {max([tcl::mathfunc::max {*}$times] - $mean, $mean - [tcl::mathfunc::min {*}$times])}]
      verdict port-skew-$corner [expr {$spread <= $limit}] [format "%d port registers within %.1f ps of their mean arrival (%.1f ps) at %s, limit %.0f ps" \
        [llength $times] $spread $mean $corner $limit]
    }
  }
}

if {$failures} {
  puts "check_targets: $failures checks failed on $database"
  exit 1
}
puts "check_targets: all checks passed on $database"
