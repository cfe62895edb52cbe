source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/common/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports/8_eco
file mkdir $reports

# one round of the incremental global route holds the change, its repair and the new route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
source eco/round_begin.tcl

# Registers by their RTL names: synthesis appends the flop type ($_DFF_P_ and the like), and
# the database keeps the brackets of a bus bit escaped.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z]+_[A-Z0-9]+_$} [$inst getName] -> name]} {
    dict set registers [string map {\\[ [ \\] ]} $name] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}
proc register_out {name} {
  return [pin_net [register $name] QN]
}

# new cells, all named eco_*, and their nets
set added {}
proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}
proc add_cell {master name args} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}
proc gate {master name args} {
  set net [add_net $name]
  add_cell $master $name {*}$args Y $net
  return $net
}

# every input of old_net except the scan path moves to new_net: a scan input, or a buffer or
# inverter that leads only to scan inputs (the hold buffers of a chain)
proc scan_path {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![scan_path $load]} {
      return 0
    }
  }
  return 1
}
proc move_loads {old_net new_net} {
  foreach iterm [$old_net getITerms] {
    if {![$iterm isInputSignal] || [scan_path $iterm]} continue
    $iterm disconnect
    $iterm connect $new_net
  }
}

# RATE_CHECK: the CONTROL register's bit 1, held by one flop beside the configuration logic and
# two copies that drive the entry masks, so that no buffer tree stands in the resolve loop
set enable_out [add_net eco_rate_check_n]
set enable [add_net eco_rate_check]
set enable_d [add_net eco_rate_check_d]
set enable_copies {}
foreach copy {a b} {
  lappend enable_copies [add_net eco_rate_check_n_$copy]
}
set flops [list [add_cell SDFHx1_ASAP7_75t_L {u_config.rate_check$_SDFFE_PN0P_} D $enable_d QN $enable_out]]
foreach copy {a b} net $enable_copies {
  lappend flops [add_cell SDFHx2_ASAP7_75t_L "u_config.rate_check_$copy\$_SDFFE_PN0P_" D $enable_d QN $net]
}
add_cell INVx2_ASAP7_75t_L eco_rate_check_inv A $enable_out Y $enable

# its write: a register access to CONTROL, address 0, with its reset
for {set bit 0} {$bit < 9} {incr bit} {
  set address_n($bit) [register_out "u_config.access_addr\[$bit\]"]
}
set low_address [gate AND4x1_ASAP7_75t_L eco_control_low A $address_n(0) B $address_n(1) C $address_n(2) D $address_n(3)]
set high_address [gate AND4x1_ASAP7_75t_L eco_control_high A $address_n(4) B $address_n(5) C $address_n(6) D $address_n(7)]
set access [gate NOR2x1_ASAP7_75t_L eco_control_access A [register_out u_config.access_valid] \
  B [register_out u_config.page_write]]
set write [gate AND4x1_ASAP7_75t_L eco_control_write A $low_address B $high_address C $address_n(8) D $access]
set write_n [gate INVx1_ASAP7_75t_L eco_control_write_n A $write]
set data [gate INVx1_ASAP7_75t_L eco_control_data A [register_out "u_config.page_wdata\[1\]"]]
set next_n [gate AOI22x1_ASAP7_75t_L eco_rate_check_next_n A1 $write A2 $data B1 $write_n B2 $enable]
add_cell NOR2x1_ASAP7_75t_L eco_rate_check_reset A [register_out reset_n] B $next_n Y $enable_d

# hit compare: a way hits only when its stored rate is at least as fine as the finest requested
# rate on both axes, or the check is off
for {set axis 0} {$axis < 4} {incr axis} {
  set finest_n($axis) [register_out "u_lookup.s2_finest\[$axis\]"]
}
for {set way 0} {$way < 4} {incr way} {
  set macro [$block findInst "g_tag\\\[$way\\\].u_tag_ram.u_macro"]
  set coarser {}
  foreach axis {x y} low {0 2} {
    set stored_low [pin_net $macro "rd_out\[[expr {10 + $low}]\]"]
    set stored_high [pin_net $macro "rd_out\[[expr {11 + $low}]\]"]
    set high_or [gate OR2x2_ASAP7_75t_L eco_way${way}_${axis}_high A $stored_high B $finest_n([expr {$low + 1}])]
    lappend coarser [gate AO32x1_ASAP7_75t_L eco_way${way}_${axis}_coarser A1 $stored_low A2 $finest_n($low) \
      A3 $high_or B1 $stored_high B2 $finest_n([expr {$low + 1}])]
  }
  set fine [gate OAI21x1_ASAP7_75t_L eco_way${way}_fine A1 [lindex $coarser 0] A2 [lindex $coarser 1] B $enable]
  set hit_register [register "u_lookup.s3_way_hit\[$way\]"]
  set hit [pin_net $hit_register D]
  set hit_new [gate AND2x2_ASAP7_75t_L eco_way${way}_hit A $hit B $fine]
  set hit_pin [$hit_register findITerm D]
  $hit_pin disconnect
  $hit_pin connect $hit_new
}

# walker: every requester goes back through lookup while the check is on
set failed [pin_net [register "g_queue\[0\].u_queue.slot0\[6\]"] D]
set failed_new [add_net eco_walk_failed]
move_loads $failed $failed_new
add_cell OR2x2_ASAP7_75t_L eco_walk_failed A $failed B $enable Y $failed_new

# Resolve: a replaying entry (state 5) matches no key while the check is on. The key match
# register of each entry is masked on its way into the match logic, which keeps the mask out
# of the pending-miss loop's own registers.
set entries {}
for {set entry 0} {$entry < 32} {incr entry} {
  set state [list]
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend state [register_out "u_pmt.g_entry\[$entry\].u_entry.state\[$bit\]"]
  }
  set key_register [register "u_resolve.key_equal\[$entry\]"]
  lassign [$key_register getLocation] x y
  lappend entries [list $entry $y $key_register $state [pin_net $key_register QN]]
}
# each copy of the enable serves the half of the table nearer to it, split by height
set entries [lsort -integer -index 1 $entries]
set rank 0
set copy_sinks {{} {}}
foreach item $entries {
  lassign $item entry y key_register state key_n
  set side [expr {$rank < 16 ? 0 : 1}]
  set copy [lindex $enable_copies $side]
  lset copy_sinks $side [concat [lindex $copy_sinks $side] [list $key_register]]
  incr rank
  set replaying [gate NOR3x1_ASAP7_75t_SL eco_entry${entry}_replaying A $copy B [lindex $state 2] C [lindex $state 0]]
  set key_new [add_net eco_entry${entry}_key_equal_n]
  move_loads $key_n $key_new
  add_cell AO21x1_ASAP7_75t_SL eco_entry${entry}_key_equal A1 [lindex $state 1] A2 $replaying B $key_n Y $key_new
}

puts "eco: [llength $added] cells added, [llength $flops] of them flops"

# Places: a flop beside the registers that it serves, a gate at the middle of the old cells on
# its nets, the gates between new cells last
set targets {}
# A new cell counts at its target, since it stands at the origin until it is placed. Taken at the
# origin, a first version pulled gates that only meet other new cells to the slice's corner.
# A macro counts at the pin that the net reaches.
proc middle {objects} {
  set xs {}
  set ys {}
  foreach object $objects {
    set inst [expr {[string match *dbITerm* $object] ? [$object getInst] : $object}]
    if {[dict exists $::targets $inst]} {
      lassign [dict get $::targets $inst] x y
    } elseif {$inst ne $object && [[$inst getMaster] isBlock]} {
      set box [$object getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$inst getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
# A net of many loads counts only with its driver, and only in the last pass for a cell that no
# other net places, since the driver of a reset or an enable can stand far away.
proc neighbours {inst placed {use_drivers 0}} {
  set found {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wide [expr {[llength [$net getITerms]] > 8}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
      if {!$wide} {
        lappend found $other
      } elseif {[$other isOutputSignal]} {
        lappend drivers $other
      }
    }
  }
  return [expr {[llength $found] || !$use_drivers ? $found : $drivers}]
}
set placed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set placed [$inst getName] 1
  }
}
dict set targets [lindex $flops 0] [middle [list [register u_config.access_valid] [register u_config.page_write] \
  [register "u_config.page_wdata\[1\]"]]]
dict set targets [lindex $flops 1] [middle [lindex $copy_sinks 0]]
dict set targets [lindex $flops 2] [middle [lindex $copy_sinks 1]]
foreach pass {1 2 3 4} {
  foreach inst $added {
    if {[dict exists $targets $inst]} continue
    set target [middle [neighbours $inst $placed [expr {$pass == 4}]]]
    if {[llength $target]} {
      dict set targets $inst $target
    }
  }
  foreach inst [dict keys $targets] {
    dict set placed [$inst getName] 1
  }
}
foreach inst $added {
  if {![dict exists $targets $inst]} {
    error "eco: no place found for [$inst getName]"
  }
  $inst setLocation {*}[dict get $targets $inst]
  $inst setPlacementStatus PLACED
}

# Each new flop takes the clock leaf and scan enable of the nearest register on the ungated
# tree, and enters that register's scan chain just ahead of it.
foreach flop $flops {
  lassign [dict get $targets $flop] x y
  set nearest ""
  set best 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $flops $inst] >= 0} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_clk_regs [$clock getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  set scan_before [pin_net $nearest SI]
  [$flop findITerm CLK] connect [pin_net $nearest CLK]
  [$flop findITerm SE] connect [pin_net $nearest SE]
  [$flop findITerm SI] connect $scan_before
  set scan_pin [$nearest findITerm SI]
  $scan_pin disconnect
  $scan_pin connect [pin_net $flop QN]
  puts "eco: [$flop getName] on [[pin_net $nearest CLK] getName], in the chain ahead of [$nearest getName]"
}

set round_slew_margin $route_slew_margin
source eco/round_end.tcl

check_supplies
write_db $build/7_route.odb
