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
if {$level ne "top"} {
  puts "check_targets: $database holds no slice instances; the slice's own targets are in scripts/check_floorplan.tcl"
  exit 1
}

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
    if {[$master isBlock] || [physical_only $master]} continue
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

if {$failures} {
  puts "check_targets: $failures checks failed on $database"
  exit 1
}
puts "check_targets: all checks passed on $database"
