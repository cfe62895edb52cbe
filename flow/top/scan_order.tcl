# The chains were stitched by location before the tree, so neighbours in a chain often hang on
# different clock gates, whose branches the tree balances only coarsely. On top-15, 4,782 of the
# tree stage's 5,387 hold buffers sat on such scan links. Each chain keeps its flops and its ends,
# and its flops are put in order again by clock gate, then by leaf buffer, then by location.
set block [ord::get_db_block]

proc clock_leaf_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

# the next scan input behind a net, through any buffers that repair put on the way
proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend ::scan_path_buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# the chain from scan_in: the net at its first scan input, and the flops
proc walk_chain {chain} {
  set load [scan_load [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
  if {$load eq "NULL"} {
    fail "scan chain $chain: scan_in reaches no scan input"
  }
  set head [$load getNet]
  set flops {}
  while {$load ne "NULL"} {
    set inst [$load getInst]
    lappend flops $inst
    set load [scan_load [[$inst findITerm QN] getNet]]
    if {[llength $flops] > 100000} {
      fail "scan chain $chain does not end"
    }
  }
  return [list $head $flops]
}

# scan_out's port buffer, whose input moves to the chain's new last flop
proc scan_out_buffer {chain} {
  set driver [[[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    fail "scan chain $chain: scan_out is not driven by a port buffer"
  }
  return [$driver getInst]
}

# buffers left driving nothing once the links moved, and the buffers ahead of them
proc remove_idle_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names]} {
    set names [lassign $names name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL" && [set driver [$input getFirstOutput]] ne "NULL"} {
      lappend names [[$driver getInst] getName]
    }
  }
  return $removed
}

# position along the chain's path: east through the south half, back west through the north half
proc path_key {x y middle} {
  return [expr {$y < $middle ? $x : 4000000000 - $x}]
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc ordered_groups {groups middle} {
  set keyed {}
  dict for {name insts} $groups {
    lappend keyed [list $name [path_key {*}[centre $insts] $middle]]
  }
  return [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
}

set links_across 0
set scan_path_buffers {}
foreach chain [concat $scan_clk_chains $scan_pclk_chains] {
  lassign [walk_chain $chain] head flops
  set heights [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 1}]]
  set middle [expr {([lindex $heights 0] + [lindex $heights end]) / 2}]

  set by_gate {}
  foreach inst $flops {
    set gate [clock_gate_of $inst]
    dict lappend by_gate [expr {$gate eq "" ? "" : [$gate getName]}] $inst
  }
  set order {}
  foreach gate [ordered_groups $by_gate $middle] {
    set by_leaf {}
    foreach inst [dict get $by_gate $gate] {
      dict lappend by_leaf [clock_leaf_of $inst] $inst
    }
    foreach leaf [ordered_groups $by_leaf $middle] {
      set keyed [lmap inst [dict get $by_leaf $leaf] {list $inst [path_key {*}[$inst getLocation] $middle]}]
      foreach item [lsort -integer -index 1 $keyed] {
        lappend order [lindex $item 0]
      }
    }
  }

  set tail [[scan_out_buffer $chain] findITerm A]
  lappend scan_path_buffers [[[[$tail getNet] getFirstOutput] getInst] getName]
  $tail disconnect
  $tail connect [[[lindex $order end] findITerm QN] getNet]
  set previous $head
  set previous_leaf ""
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [clock_leaf_of $inst]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr links_across
    }
    set previous_leaf $leaf
  }
  puts "scan: chain $chain ordered by clock branch, [llength $order] flops, [dict size $by_gate] gates"
}
puts "scan: $links_across links between leaf buffers, [remove_idle_buffers $scan_path_buffers] idle buffers removed"
