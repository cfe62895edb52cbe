source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl
set from_database 1
source flow/top/libraries.tcl

read_db $::env(ECO_START)
set_placement_padding -global -left $cell_padding -right $cell_padding
set ::clock_tree_built 1
source flow/common/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports/eco
file mkdir $reports
set_dont_use [get_lib_cells $eco_dont_use]

# one round of the incremental global route holds the change, its repair and the new route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/top/channel_layers.tcl
source eco/round_begin.tcl

# registers by their RTL names, as in the slice's stage
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z]+_[A-Z0-9]+_$} [$inst getName] -> name]} {
    dict set registers [string map {\\[ [ \\] ]} $name] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "top eco: no register $name"
  }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "top eco: [$inst getName]/$pin is unconnected"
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
    error "top eco: cannot create $name ($master)"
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
proc inverse {name net} {
  return [gate INVx1_ASAP7_75t_R $name A $net]
}

# a register's D pin takes the output of a new gate, which reads the old D net
proc patch_d {name master gate_name args} {
  set flop [register $name]
  set pin [$flop findITerm D]
  set old [$pin getNet]
  set new [gate $master $gate_name {*}[string map [list OLD_D $old] $args]]
  $pin disconnect
  $pin connect $new
  return $new
}

# Taps. Every register reads QN, the inverse of its state. The one-hot state register keeps the
# base design's bits (0 IDLE, 1 CLEAR_WRITE, 2 DRAIN, 3 APB_CONFIG, 4 CLEAR_WAIT, 5 EPOCH_WRITE);
# CONTROL_WRITE gets a flop of its own.
set reset [register_out top_reset_n]
set pending_n [register_out u_top_regs.access_pending_q]
set starting_n [register_out u_top_regs.starting]
for {set bit 0} {$bit < 6} {incr bit} {
  set state_n($bit) [register_out "u_top_regs.state_q\[$bit\]"]
}
set epoch_change_n [register_out u_top_regs.epoch_change_q]
set clear_pending_n [register_out u_top_regs.clear_pending_q]
set clear_active_n [register_out u_top_regs.clear_active_q]
for {set bit 0} {$bit < 3} {incr bit} {
  set quiet_n($bit) [register_out "u_top_regs.quiet_q\[$bit\]"]
}
for {set bit 0} {$bit < 10} {incr bit} {
  set address_n($bit) [register_out "u_apb_bridge_c.access_address\[$bit\]"]
}
set write_n [register_out u_apb_bridge_c.access_write]
set data_n [register_out "u_apb_bridge_c.access_wdata\[1\]"]

# The status and admission logic read one net for the inverse of closed_by_drain, the AND of the
# inverted DRAIN, EPOCH_WRITE, CLEAR_WRITE and CLEAR_WAIT bits with the pending changes. It is
# found by those four inputs, which also confirms the state bits above.
set drain_gates {}
foreach inst [$block getInsts] {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set found 1
  foreach bit {1 2 4 5} {
    if {$state_n($bit) ni $inputs} {
      set found 0
    }
  }
  if {$found && [string match AND* [[$inst getMaster] getName]]} {
    lappend drain_gates $inst
  }
}
if {[llength $drain_gates] != 1} {
  error "top eco: [llength $drain_gates] gates read all four drain state bits, one expected"
}
set open_n [pin_net [lindex $drain_gates 0] Y]

# new registers: RATE_CHECK in force, the value written, a pending change and the CONTROL_WRITE state
set flops {}
foreach {name type} {rate_check_q SDFF_PN0 rate_pending_q SDFFE_PN0P control_change_q SDFF_PN0 control_write_q SDFF_PN0} {
  set out_n($name) [add_net eco_${name}_n]
  set next($name) [add_net eco_${name}_d]
  lappend flops [add_cell SDFHx1_ASAP7_75t_L "u_top_regs.$name\$_${type}_" D $next($name) QN $out_n($name)]
}

# access decode: a register access served in IDLE, DRAIN or CLEAR_WAIT
set running [inverse eco_top_running $reset]
set pending [inverse eco_top_pending $pending_n]
set busy [gate NAND2x1_ASAP7_75t_R eco_top_busy A $pending B $starting_n]
set serving_state [gate NAND3x1_ASAP7_75t_R eco_top_serving_state A $state_n(0) B $state_n(2) C $state_n(4)]
set low_zero [gate AND5x1_ASAP7_75t_R eco_top_low_zero A $address_n(0) B $address_n(1) C $address_n(2) \
  D $address_n(3) E $address_n(4)]
set high_zero [gate AND5x1_ASAP7_75t_R eco_top_high_zero A $address_n(5) B $address_n(6) C $address_n(7) \
  D $address_n(8) E $address_n(9)]
set control [gate AND2x2_ASAP7_75t_R eco_top_control A $low_zero B $high_zero]
set control_read [gate AND4x1_ASAP7_75t_R eco_top_control_read A $pending B $starting_n C $serving_state D $control]
set control_read_n [inverse eco_top_control_read_n $control_read]
set write [inverse eco_top_write $write_n]
set control_write_n [gate NAND2x1_ASAP7_75t_R eco_top_control_write_n A $control_read B $write]
set control_write [inverse eco_top_control_write $control_write_n]

# the drain's end: DRAIN, quiet for four cycles, no access served and no epoch change
set drain [inverse eco_top_drain $state_n(2)]
set quiet_high [inverse eco_top_quiet_high $quiet_n(2)]
set quiet [gate AND3x1_ASAP7_75t_R eco_top_quiet A $quiet_high B $quiet_n(1) C $quiet_n(0)]
set drained [gate AND4x1_ASAP7_75t_R eco_top_drained A $drain B $busy C $quiet D $epoch_change_n]
set drained_n [inverse eco_top_drained_n $drained]
set to_control [gate AND3x1_ASAP7_75t_R eco_top_to_control A $drained B $clear_pending_n C $running]
set to_control_n [inverse eco_top_to_control_n $to_control]

# config_done: every slice named by target_q has answered
set equal {}
for {set bit 0} {$bit < 8} {incr bit} {
  set seen [gate NAND2x1_ASAP7_75t_R eco_top_seen_$bit A [register_out "u_top_regs.done_seen_q\[$bit\]"] \
    B [register_out "cfg_done_q\[$bit\]"]]
  lappend equal [gate XOR2x1_ASAP7_75t_R eco_top_equal_$bit A $seen B [register_out "u_top_regs.target_q\[$bit\]"]]
}
set done_low [gate AND4x1_ASAP7_75t_R eco_top_done_low A [lindex $equal 0] B [lindex $equal 1] \
  C [lindex $equal 2] D [lindex $equal 3]]
set done_high [gate AND4x1_ASAP7_75t_R eco_top_done_high A [lindex $equal 4] B [lindex $equal 5] \
  C [lindex $equal 6] D [lindex $equal 7]]
set config_done [gate AND2x2_ASAP7_75t_R eco_top_config_done A $done_low B $done_high]
set config_done_n [inverse eco_top_config_done_n $config_done]

# rate_pending_q takes bit 1 of every CONTROL write
set pending_hold [gate AO22x1_ASAP7_75t_R eco_top_rate_pending_hold A1 $control_write A2 $data_n \
  B1 $control_write_n B2 $out_n(rate_pending_q)]
add_cell NOR2x1_ASAP7_75t_R eco_top_rate_pending_reset A $reset B $pending_hold Y $next(rate_pending_q)

# rate_check_q takes the pending value at the drain's end
set check_hold [gate AO22x1_ASAP7_75t_R eco_top_rate_check_hold A1 $drained A2 $out_n(rate_pending_q) \
  B1 $drained_n B2 $out_n(rate_check_q)]
add_cell NOR2x1_ASAP7_75t_R eco_top_rate_check_reset A $reset B $check_hold Y $next(rate_check_q)

# control_change_q: set by a write that changes the value, cleared at the drain's end
set differs [gate XOR2x1_ASAP7_75t_R eco_top_differs A $data_n B $out_n(rate_pending_q)]
set changed [gate AND2x2_ASAP7_75t_R eco_top_changed A $control_write B $differs]
set kept [gate NOR2x1_ASAP7_75t_R eco_top_change_kept A $out_n(control_change_q) B $drained]
set change_n [gate NOR2x1_ASAP7_75t_R eco_top_change_n A $changed B $kept]
add_cell NOR2x1_ASAP7_75t_R eco_top_change_reset A $reset B $change_n Y $next(control_change_q)

# CONTROL_WRITE: entered at the drain's end when no clear is pending, left on config_done
set waiting [gate NOR2x1_ASAP7_75t_R eco_top_control_waiting A $out_n(control_write_q) B $config_done]
set state_next_n [gate NOR2x1_ASAP7_75t_R eco_top_control_state_n A $to_control B $waiting]
add_cell NOR2x1_ASAP7_75t_R eco_top_control_state_reset A $reset B $state_next_n Y $next(control_write_q)

# IDLE starts a drain for a pending change of the check too
set serving [inverse eco_top_serving $busy]
set no_drain_start [gate OR4x1_ASAP7_75t_R eco_top_no_drain_start A $reset B $state_n(0) C $serving \
  D $out_n(control_change_q)]
set drain_start [inverse eco_top_drain_start $no_drain_start]
set control_done [gate NOR2x1_ASAP7_75t_R eco_top_control_done A $out_n(control_write_q) B $config_done_n]
patch_d "u_top_regs.state_q\[0\]" AO21x1_ASAP7_75t_R eco_top_idle_next A1 OLD_D A2 $no_drain_start B $control_done
patch_d "u_top_regs.state_q\[2\]" OR2x2_ASAP7_75t_R eco_top_drain_next A OLD_D B $drain_start
for {set bit 0} {$bit < 3} {incr bit} {
  patch_d "u_top_regs.quiet_q\[$bit\]" AND2x2_ASAP7_75t_R eco_top_quiet_next_$bit A OLD_D B $no_drain_start
}

# the drain's end goes to CLEAR_WRITE only for a pending clear, and clear_active_q then holds
patch_d "u_top_regs.state_q\[1\]" AND2x2_ASAP7_75t_R eco_top_clear_write_next A OLD_D B $to_control_n
set clear_active [inverse eco_top_clear_active $clear_active_n]
patch_d u_top_regs.clear_active_q AO22x1_ASAP7_75t_R eco_top_clear_active_next A1 $to_control A2 $clear_active \
  B1 $to_control_n B2 OLD_D

# the drain's CONTROL write carries the pending clear and the pending check
set clear_pending [inverse eco_top_clear_pending $clear_pending_n]
patch_d "u_top_regs.cfg_wdata\[0\]" AO22x1_ASAP7_75t_R eco_top_wdata_0 A1 $drained A2 $clear_pending \
  B1 $drained_n B2 OLD_D
set rate_pending [inverse eco_top_rate_pending $out_n(rate_pending_q)]
patch_d "u_top_regs.cfg_wdata\[1\]" AO22x1_ASAP7_75t_R eco_top_wdata_1 A1 $drained A2 $rate_pending \
  B1 $drained_n B2 OLD_D

# CONTROL reads the check in force in bit 1
set rate_check [inverse eco_top_rate_check $out_n(rate_check_q)]
patch_d "u_top_regs.access_rdata\[1\]" AO22x1_ASAP7_75t_R eco_top_rdata_1 A1 $control_read A2 $rate_check \
  B1 $control_read_n B2 OLD_D

# closed_by_drain also covers a pending change and CONTROL_WRITE, for admission and STATUS
set open_new [add_net eco_top_open]
foreach iterm [$open_n getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $open_new
  }
}
add_cell AND3x1_ASAP7_75t_R eco_top_open A $open_n B $out_n(control_change_q) C $out_n(control_write_q) Y $open_new

puts "top eco: [llength $added] cells added, [llength $flops] of them flops"

# Places: a gate at the middle of the old cells on its nets, a flop beside the registers that
# it serves, the gates between new cells last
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
set state_registers {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend state_registers [register "u_top_regs.state_q\[$bit\]"]
}
foreach flop $flops {
  dict set targets $flop [middle $state_registers]
}
foreach pass {1 2 3 4 5} {
  foreach inst $added {
    if {[dict exists $targets $inst]} continue
    set target [middle [neighbours $inst $placed [expr {$pass == 5}]]]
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
    error "top eco: no place found for [$inst getName]"
  }
  $inst setLocation {*}[dict get $targets $inst]
  $inst setPlacementStatus PLACED
}

# Each new flop takes the clock leaf and scan enable of the nearest register on the ungated tree,
# and enters that register's scan chain just ahead of it.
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
  puts "top eco: [$flop getName] on [[pin_net $nearest CLK] getName], in the chain ahead of [$nearest getName]"
}

# the margin of the global route's own repair, which also judges placement estimates
set round_slew_margin 20
source eco/round_end.tcl

check_slices
check_supplies
write_db $build/route.odb
