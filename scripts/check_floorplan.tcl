source flow/slice/settings.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/5_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# a miss listed in signoff/pending under slice_NAME is reported open and does not fail the check
set listed {}
set channel [open signoff/pending]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)} $line -> key]} {
    lappend listed $key
  }
}
close $channel

proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } elseif {"slice_$name" in $::listed} {
    puts "OPEN $name: $detail (listed in signoff/pending as slice_$name)"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc flow_setting {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*=\\s*(\\S+)" $text -> value]} {
    return ""
  }
  return $value
}

# outline and starting utilization
set width [um [$core dx]]
set height [um [$core dy]]
lassign $core_outline frozen_width frozen_height
verdict outline [expr {abs($height / $width - 2.0) < 0.02 && abs($width - $frozen_width) < 1e-3 && abs($height - $frozen_height) < 1e-3}] \
  [format "core %.3f x %.3f um, height over width %.3f, frozen %.3f x %.3f um" $width $height [expr {$height / $width}] $frozen_width $frozen_height]

set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$property eq "NULL"} {
  verdict synthesized_area 0 "the database does not carry the synthesized cell area"
} else {
  set start [expr {([$property getValue] + $macro_area) / ($width * $height)}]
  verdict utilization [expr {$utilization == 0.52 && $start <= 0.52 && $start >= 0.50}] \
    [format "starting %.1f%% (setting %.0f%%), now %.1f%% with taps, scan and repair" \
      [expr {100 * $start}] [expr {100 * $utilization}] [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
}

# macros: two columns flush with the core's west and east edges, pins to the channel, tags and page
# south of the miss list, which ends the east column at the north
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set macro_faults {}
set south_macros {}
set miss_list_bottom 0
set miss_list_top 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set west [expr {[$box xMax] < $centre}]
  set orient [$inst getOrient]
  if {$west && ([$box xMin] != [$core xMin] || $orient ne "MY")} {
    lappend macro_faults "$name is $orient at x [um [$box xMin]], not MY flush with the west edge"
  }
  if {!$west && ([$box xMax] != [$core xMax] || $orient ne "R0")} {
    lappend macro_faults "$name is $orient ending at x [um [$box xMax]], not R0 flush with the east edge"
  }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pin_x [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
    }
  }
  set pins_west [expr {[tcl::mathfunc::max {*}$pin_x] - [$box xMin] < [$box xMax] - [tcl::mathfunc::min {*}$pin_x]}]
  if {$pins_west == $west} {
    lappend macro_faults "$name has its pins away from the channel"
  }
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set miss_list_bottom [$box yMin]
    set miss_list_top [$box yMax]
  } else {
    lappend south_macros [$box yMin]
  }
}
if {[tcl::mathfunc::max {*}$south_macros] >= $miss_list_bottom || [$core yMax] - $miss_list_top > 2.16 * $dbu} {
  lappend macro_faults "the miss list does not end the column at the north above the tags and the page table"
}
verdict macros [expr {[llength $macros] == 6 && ![llength $macro_faults]}] \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "[llength $macros] macros in two columns, pins to the channel"}]

# keep-outs: no row and no legalized cell within the keep-out of a macro, a hard blockage over it
# for the placers, and room for hold buffers in front of the pins
set row_y {}
set keepout [expr {round($macro_keepout * $dbu)}]
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_y [$box yMin] 1
  foreach macro $macros {
    set edge [$macro getBBox]
    if {[$box xMax] > [$edge xMin] - $keepout && [$box xMin] < [$edge xMax] + $keepout
        && [$box yMax] > [$edge yMin] - $keepout && [$box yMin] < [$edge yMax] + $keepout} {
      incr rows_inside
    }
  }
}
set uncovered 0
foreach macro $macros {
  set edge [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && [$box xMin] <= [$edge xMin] - $keepout && [$box xMax] >= [$edge xMax] + $keepout
        && [$box yMin] <= [$edge yMin] - $keepout && [$box yMax] >= [$edge yMax] + $keepout} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
set intruders 0
set band_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set legal [dict exists $row_y [$box yMin]]
  foreach macro $macros {
    set edge [$macro getBBox]
    if {$legal && [$box xMax] > [$edge xMin] - $keepout && [$box xMin] < [$edge xMax] + $keepout
        && [$box yMax] > [$edge yMin] - $keepout && [$box yMin] < [$edge yMax] + $keepout} {
      incr intruders
    }
    set west [expr {[$edge xMax] < $centre}]
    set band_west [expr {$west ? [$edge xMax] + $keepout : [$edge xMin] - $keepout - round($pin_edge_band * $dbu)}]
    set band_east [expr {$band_west + round($pin_edge_band * $dbu)}]
    set overlap_x [expr {min([$box xMax], $band_east) - max([$box xMin], $band_west)}]
    set overlap_y [expr {min([$box yMax], [$edge yMax]) - max([$box yMin], [$edge yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set previous [expr {[dict exists $band_area [$macro getName]] ? [dict get $band_area [$macro getName]] : 0.0}]
      dict set band_area [$macro getName] [expr {$previous + [um $overlap_x] * [um $overlap_y]}]
    }
  }
}
verdict keep-out [expr {!$intruders && !$rows_inside && !$uncovered}] \
  "$rows_inside rows, $intruders legalized cells and $uncovered macros without a blockage in the $macro_keepout um keep-out"
set densest 0.0
foreach macro $macros {
  set area [expr {[dict exists $band_area [$macro getName]] ? [dict get $band_area [$macro getName]] : 0.0}]
  set density [expr {100 * $area / ($pin_edge_band * [um [[$macro getBBox] getDY]])}]
  set densest [expr {max($densest, $density)}]
}
verdict pin-edge-room [expr {$densest <= $pin_edge_band_density + 10}] \
  [format "densest %.0f%% of the %.1f um band in front of a macro's pins (setting %d%%)" $densest $pin_edge_band $pin_edge_band_density]

# ports: signals on the south edge on M5 at most, supplies on M6
set port_faults {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply} {
    incr signal_ports
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply && $layer ne "M6"} {
        lappend port_faults "[$bterm getName] has a pin on $layer"
      }
      if {!$supply && ([$shape yMin] != [$die yMin] || $layer ne $pin_layer)} {
        lappend port_faults "[$bterm getName] lies on $layer at y [um [$shape yMin]]"
      }
    }
  }
}
verdict pins [expr {![llength $port_faults]}] \
  [expr {[llength $port_faults] ? [join [lrange $port_faults 0 9] "; "] : "$signal_ports signal ports on the south edge on $pin_layer, supplies on M6"}]

# routing layers: the flow's settings, the ports and the grid
set settings flow/common/asap7.mk
set top_layer [flow_setting $settings MAX_ROUTING_LAYER]
set grid_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        regexp {M(\d)} [[$shape getTechLayer] getName] -> level
        set grid_top [expr {max($grid_top, $level)}]
      }
    }
  }
}
verdict routing-layers [expr {$top_layer eq "M5" && $pin_layer eq "M5" && $grid_top == 6}] \
  "signals to $top_layer, ports on $pin_layer, grid up to M$grid_top"

# flavours: SLVT at most 35% of the cells
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavours $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
verdict slvt-share [expr {100.0 * $slvt / $total <= 35}] [format "%d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]

# scan: every flop but the excluded ones is a scan flop on one of the chains, each chain runs
# from its scan_in port to its scan_out port through buffers at most, and the enables reach scan_en
proc driven_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    set excluded 0
    foreach pattern $scan_excluded {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain_flops [$inst getName]
    }
  }
}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set next {}
    foreach load [driven_loads $net] {
      lassign $load kind term
      if {$kind eq "port" && [string match scan_out* [$term getName]]} {
        lappend next $load
      } elseif {$kind eq "pin" && [[$term getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain splits or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind next
    if {$kind eq "port"} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at [$next getName]"
      }
      break
    }
    set flop [[$next getInst] getName]
    if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop]} {
      lappend chain_faults "chain $chain meets $flop twice or off the list"
      break
    }
    dict set scan_flops $flop 1
    incr length
    set net [[[$next getInst] findITerm QN] getNet]
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set loose_enables 0
set enable_loads [driven_loads [[$block findBTerm scan_en] getNet]]
set enabled {}
foreach load $enable_loads {
  lassign $load kind term
  if {$kind eq "pin"} {
    dict set enabled [[$term getInst] getName]/[[$term getMTerm] getName] 1
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $enabled [$inst getName]/SE]} {
    incr loose_enables
  }
  if {[string match ICG* $master] && ![dict exists $enabled [$inst getName]/SE]} {
    incr loose_enables
  }
}
set balanced [expr {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
verdict scan [expr {![llength $chain_faults] && !$unchained && ![llength $plain_flops] && !$loose_enables && $balanced}] \
  [format "chains %s, %d flops unchained, %d plain flops, %d enables off scan_en%s" [join $lengths /] $unchained \
    [llength $plain_flops] $loose_enables [expr {[llength $chain_faults] ? "; [join $chain_faults {; }]" : ""}]]

if {$failures} {
  puts "check_floorplan: $failures checks failed on $database"
  exit 1
}
puts "check_floorplan: all checks passed on $database"
