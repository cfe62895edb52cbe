# Global placement puts each clock gate beside the logic of its enable, and the registers that it
# gates wherever their data goes. The pending-miss entries' allocation fields lie bit by bit beside
# the match and select logic, so every entry's gated tree spanned the hit select. Each gate whose
# registers spread wider than a leaf is split into clones, one for each group of nearby registers,
# and every gate then stands at the centre of its own registers. The clones share clock, enable and
# test enable, so every register keeps the same gated clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {iterm} {
  return [[$iterm getInst] getLocation]
}

proc span {sinks} {
  set xs [lmap sink $sinks {lindex [location $sink] 0}]
  set ys [lmap sink $sinks {lindex [location $sink] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# halves along the longer side until each group fits a leaf
proc split_sinks {sinks limit} {
  lassign [span $sinks] dx dy
  if {$dx + $dy <= $limit || [llength $sinks] < 2 * $::clock_gate_min_sinks} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [location $a] $axis] - [lindex [location $b] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [location $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set limit [expr {round($clock_gate_leaf_span * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} continue

  set groups [split_sinks $sinks $limit]
  $gate setLocation {*}[centre [lindex $groups 0]]
  $gate setPlacementStatus PLACED
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $clone setLocation {*}[centre $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
  if {[llength $groups] > 1} {
    puts [format "clock gate %s: %d registers in %d groups" [$gate getName] [llength $sinks] [llength $groups]]
  }
}
puts "clock gates: [llength $gates] placed at their registers, $clones clones added"
