# every slice fixed inside the die on its row's orientation, apart from the others, its x on the track grid
proc check_slices {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set slices {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "slice $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "slice $name leaves the die"
    }
    set north [expr {[$box yMin] > [$die yMax] / 2}]
    if {[$inst getOrient] ne [expr {$north ? "R0" : "MX"}]} {
      fail "slice $name is [$inst getOrient] in the [expr {$north ? "north" : "south"}] row, its pins away from the spine"
    }
    if {[$box xMin] % round(0.432 * $units) != 0} {
      fail "slice $name is off the 0.432 um grid that keeps its pins on tracks"
    }
    foreach other $slices {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "slices $name and [$other getName] overlap"
      }
    }
    lappend slices $inst
  }
  if {[llength $slices] != 8} {
    fail "[llength $slices] slices placed, 8 expected"
  }
  puts "slices: 8 legal"
}

# every shape of both supply nets joined to the mesh
proc check_grid {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
      fail "the $net grid is broken: $message"
    }
  }
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# as check_constrained, but the asynchronous inputs, which a set_max_delay bounds, need no input delay
proc check_constrained_top {} {
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  sta::redirect_string_begin
  set clean [check_setup -verbose -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  set text [sta::redirect_string_end]
  if {!$clean} {
    puts $text
    fail "unconstrained endpoints, unclocked registers, outputs without delays or loops, listed above"
  }
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || $name in $::asynchronous_inputs} continue
    lappend missing $name
  }
  if {[llength $missing]} {
    fail "inputs without a delay or a bound: $missing"
  }
  puts "constraints: every endpoint and port is timed"
}
