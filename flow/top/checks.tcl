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

# a figure of a slice timing view, found by the pattern around it
proc view_figure {file pattern what} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp $pattern $text -> value]} {
    fail "$file gives no $what"
  }
  return $value
}

# The edge at every slice clock pin against the edge that the slice's view of that corner assumes,
# which the view carries as the pin's max_transition. The flow's repair leaves clock nets alone, so
# only the tree stage can meet it.
proc check_slice_clock_edge {} {
  global slice_views
  set over {}
  foreach corner [sta::scenes] {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set limit [view_figure $slice_views/afu_slice_$tag.lib {pin\("clk"\) \{[^\}]*max_transition : ([0-9.]+);} \
      "clock edge (max_transition on clk)"]
    set scene [sta::find_scene $corner]
    set slews {}
    foreach pin [get_pins u_slice_*/clk] {
      set vertex [lindex [$pin vertices] 0]
      set slew [tcl::mathfunc::max {*}[lmap edge {rise fall} {$vertex slew_scenes_string $edge [list $scene] max 0 1}]]
      lappend slews $slew
      if {$slew > $limit} {
        lappend over "[get_full_name $pin] $slew ps at $tag"
      }
    }
    puts [format "slice clock edge %s: %.1f to %.1f ps at %d pins, the views assume %s ps" $tag \
      [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] [llength $slews] $limit]
  }
  if {[llength $over]} {
    fail "slice clock pins slower than their views' edge: [join $over {, }]"
  }
}
