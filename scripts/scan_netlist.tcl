read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set netlist $::env(SCAN_NETLIST)
set table $::env(SCAN_TABLE)

proc fail {message} {
  puts "SCAN FAIL: $message"
  exit 1
}

# a net that carries a port's name without being the port's net becomes that port in the
# written netlist, which then drives the port twice
foreach bterm [$block getBTerms] {
  set namesake [$block findNet [$bterm getName]]
  if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
    lappend clashes [$bterm getName]
  }
}

# netlist without taps, fillers and decaps, which have no model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] ni {POWER GROUND}}}]
    if {[lsearch $signals 1] < 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist

# chains of a hardened block, from that block's own table
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_TABLE)] && $::env(SCAN_BLOCK_TABLE) ne ""} {
  set channel [open $::env(SCAN_BLOCK_TABLE)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)$} $line -> chain length inversions]} {
      dict set block_chains $chain [list $length $inversions]
    }
  }
  close $channel
}

# scan path steps behind a net, through buffers and inverters: the next flop's SI, a block's
# scan_in pin or a scan_out port, each with the inversions on the way
proc next_steps {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm $inversions]
        }
      } elseif {[string match SDF* [$master getName]]} {
        if {$pin eq "SI"} {
          lappend found [list flop $iterm $inversions]
        }
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        set step [expr {[string match INV* [$master getName]] ? 1 : 0}]
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
  fail "no scan_in port"
}

set rows {}
set chained 0
set seen {}
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$chain\] is open"
  }
  set length 0
  set inversions 0
  while 1 {
    set steps [next_steps $net]
    if {[llength $steps] != 1} {
      fail "chain $chain has [llength $steps] scan paths after $length flops"
    }
    lassign [lindex $steps 0] kind term step
    incr inversions $step
    if {$kind eq "port"} {
      if {[$term getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [$term getName]"
      }
      break
    }
    set inst [$term getInst]
    if {[dict exists $seen [$inst getName]/[[$term getMTerm] getName]]} {
      fail "chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName]/[[$term getMTerm] getName] 1
    if {$kind eq "flop"} {
      incr length
      incr chained
      incr inversions
      set output [$inst findITerm QN]
    } else {
      regexp {\[(\d+)\]} [[$term getMTerm] getName] -> inner
      if {![dict exists $block_chains $inner]} {
        fail "chain $chain enters [$inst getName] at scan_in\[$inner\], which the block's table does not give"
      }
      lassign [dict get $block_chains $inner] inner_length inner_inversions
      incr length $inner_length
      incr inversions $inner_inversions
      set output [$inst findITerm "scan_out\[$inner\]"]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      fail "chain $chain is open after [$inst getName]"
    }
  }
  lappend rows "$chain $length [expr {$inversions % 2}]"
}
if {$chained != $scan_flops} {
  fail "$chained of the level's own $scan_flops scan flops lie on a chain"
}

set channel [open $table w]
puts $channel [join $rows "\n"]
close $channel
if {[info exists clashes]} {
  fail "nets named [join $clashes {, }] are not on those ports, so the written netlist drives each port twice"
}
puts "scan: [llength $chains] chains, $scan_flops own scan flops, table in $table"
