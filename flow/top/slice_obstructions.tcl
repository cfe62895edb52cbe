# The slice master in the database is the one that the floorplan read. Placement may run on the
# slice's tree-stage views, whose obstructions end up to 1 um inside the routed slice's shapes. The
# margins between the two (a box of the views less the master's box on its layer) are blocked at the
# top over every slice before anything is routed there. On top-22 the router had run long port wires
# on M3 in those margins, and LVS found six shorts.
set slice_lef $::env(TOP_SLICE_VIEWS)/afu_slice.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set slice_master [[lindex [instances_of afu_slice] 0] getMaster]

# obstructions of the views' LEF
set stream [open $slice_lef]
set in_obs 0
set layer ""
set lef_boxes {}
while {[gets $stream line] >= 0} {
  set words [regsub -all {[;]} $line " "]
  switch -- [lindex $words 0] {
    OBS { set in_obs 1 }
    END { if {$in_obs && [llength $words] == 1} { set in_obs 0 } }
    LAYER { if {$in_obs} { set layer [lindex $words 1] } }
    RECT {
      if {$in_obs} {
        set box [list $layer]
        foreach value [lrange $words 1 4] {
          lappend box [expr {round($value * $dbu)}]
        }
        lappend lef_boxes $box
      }
    }
  }
}
close $stream
if {![llength $lef_boxes]} {
  fail "$slice_lef: no obstruction read"
}

set master_boxes {}
foreach box [$slice_master getObstructions] {
  lappend master_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set margin_boxes {}
foreach box $lef_boxes {
  lassign $box layer x0 y0 x1 y1
  set tech_layer [$tech findLayer $layer]
  if {$box in $master_boxes || $tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} continue
  set strips [list [list $x0 $y0 $x1 $y1]]
  foreach old $master_boxes {
    lassign $old old_layer ox0 oy0 ox1 oy1
    if {$old_layer ne $layer || $ox0 < $x0 || $oy0 < $y0 || $ox1 > $x1 || $oy1 > $y1} continue
    set strips [list [list $x0 $y0 $ox0 $y1] [list $ox1 $y0 $x1 $y1] [list $ox0 $y0 $ox1 $oy0] [list $ox0 $oy1 $ox1 $y1]]
    break
  }
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx1 > $sx0 && $sy1 > $sy0} {
      lappend margin_boxes [list $layer {*}$strip]
    }
  }
}

# the margins over each slice, in the top's coordinates
set spacing_margin [expr {round(0.1 * $dbu)}]
set obstruction_regions {}
foreach inst [instances_of afu_slice] {
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "[$inst getName]: orientation $orient, where the rows take R0 and MX"
  }
  foreach box $margin_boxes {
    lassign $box layer x0 y0 x1 y1
    if {$orient eq "MX"} {
      lassign [list [expr {-$y1}] [expr {-$y0}]] y0 y1
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
      [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]
    dict lappend obstruction_regions $layer [list [expr {$origin_x + $x0 - $spacing_margin}] [expr {$origin_y + $y0 - $spacing_margin}] \
      [expr {$origin_x + $x1 + $spacing_margin}] [expr {$origin_y + $y1 + $spacing_margin}]]
  }
}
puts "slice obstructions: [llength $margin_boxes] margins of $slice_lef blocked over each slice"

# The slices then take the views' master, read as a library of its own, so that the database and
# its DEF carry the abstract that sign-off compares the layout with.
if {[llength $margin_boxes]} {
  # outside the build folder's top level, where the GDS merge would read it beside the slice's LEF
  file mkdir $build/views
  set views_lef $build/views/afu_slice_views.lef
  file copy -force $slice_lef $views_lef
  read_lef -library $views_lef
  set views_master [[[ord::get_db] findLib afu_slice_views] findMaster afu_slice]
  foreach inst [instances_of afu_slice] {
    if {![$inst swapMaster $views_master]} {
      fail "[$inst getName]: the views' master does not fit"
    }
  }
}

# routed wires already in a margin would short to the slice's own shapes
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set shorted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set over 0
  $paths begin $wire
  while {!$over && [$paths getNextPath $path]} {
    while {!$over && [$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {![dict exists $obstruction_regions $layer]} continue
        foreach region [dict get $obstruction_regions $layer] {
          lassign $region x0 y0 x1 y1
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            set over 1
            break
          }
        }
        if {$over} break
      }
    }
  }
  if {$over} {
    lappend shorted [$net getName]
  }
}
if {[llength $shorted]} {
  fail "[llength $shorted] routed nets lie within [expr {double($spacing_margin) / $dbu}] um of a slice's margins, among them [lrange $shorted 0 4]"
}
