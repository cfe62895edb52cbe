proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# a constraint whose object query matches nothing stops the stage
proc source_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [format {
      set found [::loose_%1$s {*}$args]
      if {"-quiet" ni $args && "-of_objects" ni $args && ![string match -* [lindex $args end]]} {
        foreach pattern [lindex $args end] {
          if {![llength [::loose_%1$s {*}[lrange $args 0 end-1] $pattern]]} {
            error "%1$s $pattern matches nothing"
          }
        }
      }
      if {![llength $found] && "-quiet" ni $args} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $query]
  }
  set failed [catch {uplevel #0 [list source $file]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    fail "$file: $message"
  }
}

# check_setup gives 1 when it found nothing
proc check_constrained {} {
  if {![check_setup -verbose]} {
    fail "unconstrained endpoints, unclocked registers, ports without delays or loops, listed above"
  }
}

# placed, inside the core, apart, and with the signal pin edge facing the core's centre line
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      fail "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      lappend pin_x [[$iterm getBBox] xMin]
    }
    set pin_side [expr {[tcl::mathfunc::max {*}$pin_x] - [$box xMin] < [$box xMax] - [tcl::mathfunc::min {*}$pin_x] ? "west" : "east"}]
    set facing [expr {[$box xMax] <= $centre ? "east" : "west"}]
    if {$pin_side ne $facing} {
      fail "macro $name has its pins on its $pin_side edge, away from the channel"
    }
  }
  if {![llength $macros]} {
    fail "no macro found"
  }
}

# every supply pin of every instance is on a net of its own kind
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}

# every macro's supply rails carry vias up to the grid
proc check_macro_supplies {} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4"} {
          lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set count 0
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
          incr count
        }
      }
      if {!$count} {
        fail "macro [$inst getName] has no $name via to the grid"
      }
    }
  }
}
