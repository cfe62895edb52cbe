source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set from_database 1
source flow/top/libraries.tcl

read_db $build/placed.odb
source flow/top/slice_obstructions.tcl
set_placement_padding -global -left $cell_padding -right $cell_padding
source flow/common/timing.tcl
source flow/top/clock_balance.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reports $build/reports/cts
file mkdir $reports

# register tree
# the slices' clock pins are taken off the net first, because the tree builder would put them on a
# macro tree of their own and then delay every spine register by their full insertion
set slice_pins {}
foreach slice [instances_of afu_slice] {
  set pin [$slice findITerm clk]
  lappend slice_pins $pin
  $pin disconnect
}
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -obstruction_aware \
  -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]

# the tree's root chain from the clk pin, down to the first buffer that branches
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

set net [[$block findBTerm clk] getNet]
set root_chain {}
while {[llength [set loads [net_loads $net]]] == 1} {
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} break
  lappend root_chain $inst
  set net [output_net $inst]
}
if {![llength $root_chain]} {
  fail "the clk pin drives [llength [net_loads $net]] loads, not one root buffer"
}
foreach inst $root_chain {
  lassign [$inst getLocation] x y
  puts [format "root chain: %s %s at (%.1f %.1f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# the split sits ahead of the chain's last buffer, so that the trunk down to it is shared
set register_root [lindex $root_chain end]
set register_input [$register_root findITerm A]
set trunk [$register_input getNet]
lassign [$register_root getLocation] split_x split_y

# gated branches against the ungated registers, with placement wires
balance_gated_branches -placement
report_gated_branches -placement

# slice branch
# One buffer at the split and one for each half of the spine, which feeds a buffer beside each of
# its four slices' clock pins. That buffer drives its pin alone, so that the pin sees an edge no
# slower than the one that the slice's timing views assume.
set die [$block getDieArea]
set spine_y [expr {([$die yMin] + [$die yMax]) / 2}]
set slice_clock [clock_net slice_clock]
place_buffer slice_clock_root $clock_root_buffer $split_x $split_y $trunk $slice_clock
set pin_offset [expr {round(($slice_halo + 0.27) * $units)}]
foreach side {west east} {
  set side_pins {}
  set x_sum 0
  foreach pin $slice_pins {
    set pin_x [lindex [$pin getAvgXY] 1]
    if {($side eq "west") == ($pin_x < ([$die xMin] + [$die xMax]) / 2)} {
      lappend side_pins $pin
      incr x_sum $pin_x
    }
  }
  set side_net [clock_net slice_clock_$side]
  place_buffer slice_clock_$side $clock_root_buffer [expr {$x_sum / [llength $side_pins]}] $spine_y $slice_clock $side_net
  foreach pin $side_pins {
    set slice [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$slice getBBox]
    set y [expr {$pin_y > $spine_y ? [$box yMin] - $pin_offset : [$box yMax] + $pin_offset}]
    set pin_net [clock_net slice_clock_[$slice getName]]
    place_buffer slice_clock_[$slice getName] $slice_pin_buffer $pin_x $y $side_net $pin_net
    $pin connect $pin_net
  }
}

# balance
# The spine's registers are meant to see the same mean arrival as the slices' registers, which lie
# the insertion of the slice's timing view behind its clock pin, so delay is added on whichever side
# is early. The trunk's long wires scale less between corners than the slice's tree does, so the two
# are balanced on the mean of the slow and fast offsets rather than on either corner.
set slice_insertion {}
foreach {corner tag} {slow SS fast FF} {
  dict set slice_insertion $corner [view_figure $slice_views/afu_slice_$tag.lib {mean_clock_insertion : ([-0-9.]+);} \
    "mean_clock_insertion on its clock pin"]
}
puts [format "slice insertion from the views: %.1f ps at slow, %.1f ps at fast" \
  [dict get $slice_insertion slow] [dict get $slice_insertion fast]]

proc clock_offsets {} {
  global slice_insertion slice_pins
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  foreach corner {slow fast} {
    set register_mean [sta::time_sta_ui [dict get $means $corner]]
    set slice_sum 0.0
    foreach pin $slice_pins {
      set sta_pin [get_pins [[$pin getInst] getName]/clk]
      set arrivals [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
      set slice_sum [expr {$slice_sum + [sta::time_sta_ui [dict get $arrivals clk $corner]]}]
    }
    set slice_mean [expr {$slice_sum / [llength $slice_pins] + [dict get $slice_insertion $corner]}]
    puts [format "clock %s: spine registers %.1f ps, slice registers %.1f ps" $corner $register_mean $slice_mean]
    dict set offsets $corner [expr {$slice_mean - $register_mean}]
  }
  return $offsets
}

proc mean_offset {offsets} {
  return [expr {([dict get $offsets slow] + [dict get $offsets fast]) / 2}]
}

proc delay_ahead_of {inst} {
  global delay_buffer
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  set name [$inst getName]_delay_[incr ::delay_buffers]
  set next [clock_net $name]
  place_buffer $name $delay_buffer $x $y [$input getNet] $next
  $input disconnect
  $input connect $next
}

set delay_buffers 0
set offsets [clock_offsets]
set offset [mean_offset $offsets]
set late_side [expr {$offset > 0 ? $register_root : [$block findInst slice_clock_root]}]
set sign [expr {$offset > 0 ? 1 : -1}]
set balance_tolerance 12.0
while {$sign * $offset > $balance_tolerance && $delay_buffers < 40} {
  delay_ahead_of $late_side
  set offsets [clock_offsets]
  set offset [mean_offset $offsets]
}
puts [format "clock balance: %d delay buffers ahead of %s, slices later by %.1f ps at slow and %.1f ps at fast" \
  $delay_buffers [$late_side getName] [dict get $offsets slow] [dict get $offsets fast]]
check_slice_clock_edge

source flow/top/scan_order.tcl

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/skew.txt
report_clock_latency -digits 1 > $reports/latency.txt
write_db $build/cts_tree.odb
if {[info exists ::env(TOP_TREE_ONLY)] && $::env(TOP_TREE_ONLY)} {
  return
}

# the port delays follow the tree from here on
set ::clock_tree_built 1
source_constraints $constraints
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
repair_design -slew_margin 10 -cap_margin 10
# On the RTL of rtl-5 the setup repair ends by itself in about seven minutes (top-17); a trial
# alone may skip it (TOP_NO_SETUP_REPAIR=1), never the release flow.
if {!([info exists ::env(TOP_NO_SETUP_REPAIR)] && $::env(TOP_NO_SETUP_REPAIR))} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_iterations $tree_repair_iterations -verbose
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement

global_connect
check_placement -verbose
check_slices
check_supplies
check_constrained_top
write_db $build/cts.odb

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
