# the top's own chains by location: clk flops in vertical strips, west strip first, each chain running
# east through the south half of its strip and back west through the north half, so both ends lie
# toward the scan ports on the west edge; the pclk flops form chain 35 alone
set block [ord::get_db_block]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the port's old driver goes, with any buffers that synthesis or repair put between it and its tie
proc free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  while {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input eq "NULL"} return
    set net $input
  }
}

proc stitch {chain order} {
  set previous [net_of_port "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  free_output "scan_out\[$chain\]"
  [[ord::get_db_block] findBTerm "scan_out\[$chain\]"] connect $previous
  puts "scan: chain $chain holds [llength $order] flops"
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    fail "scan flop [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}

set flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $flops]
set chains [llength $scan_clk_chains]
if {$count < $chains} {
  fail "only $count clk scan flops for $chains chains"
}
foreach chain $scan_clk_chains index [lsearch -all $scan_clk_chains *] {
  set strip [lrange $flops [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
  set middle [expr {([lindex [lsort -integer -index 2 $strip] 0 2] + [lindex [lsort -integer -index 2 $strip] end 2]) / 2}]
  set south {}
  set north {}
  foreach flop $strip {
    if {[lindex $flop 2] < $middle} {
      lappend south $flop
    } else {
      lappend north $flop
    }
  }
  set order [concat [lsort -integer -index 1 $south] [lsort -integer -decreasing -index 1 $north]]
  stitch $chain [lmap flop $order {lindex $flop 0}]
}

set flops [lsort -integer -index 1 [dict get $domains pclk]]
if {![llength $flops]} {
  fail "no pclk scan flops for chain $scan_pclk_chains"
}
stitch $scan_pclk_chains [lmap flop $flops {lindex $flop 0}]
