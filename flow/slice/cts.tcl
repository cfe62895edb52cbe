source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

read_db $build/5_place.odb
source flow/common/timing.tcl
set block [ord::get_db_block]

# The macros' clock pins leave the clock net while the tree is built. On one tree with the
# registers the tree builder would give them a macro branch of their own, clocked well apart
# from the flops that they talk to, so they are hung on a register leaf afterwards instead.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]

# Each macro gets a buffer of its own beside its clock pin, fed from the net that feeds the leaf
# buffer of its nearest ungated flop, so that it sits at the registers' level of the tree.
proc ungated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated $net]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend leaves [list [$driver getInst] {*}[$inst getLocation]]
    }
  }
}
set buffer_master [[ord::get_db] findMaster $clock_macro_buffer]
set count 0
foreach inst [lsort -unique [lmap iterm $macro_clocks {$iterm getInst}]] {
  set pins {}
  foreach iterm $macro_clocks {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  set pin_box [[lindex $pins 0] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "macro %s: buffer on %s beside %s" [$inst getName] [$feed getName] [$best getName]]
  incr count
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# the port delays follow the tree from here on
set ::clock_tree_built 1
source_constraints $constraints
estimate_parasitics -placement

# both corners are loaded, so setup is repaired at the slow one and hold at the fast one
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# the kit's delay cells are barred from synthesis and setup repair and serve hold repair only,
# where one of them replaces a chain of buffers on the scan shift paths
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_dont_use [get_lib_cells $hold_buffers]
detailed_placement
optimize_mirroring
estimate_parasitics -placement

global_connect
check_placement -verbose
check_constrained
check_macros
check_supplies
write_db $build/6_cts.odb

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
