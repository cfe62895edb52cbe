proc place_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# a net never takes its driver's name, since a Verilog netlist has one namespace for both
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      return $driver_inst
    }
    set iterm [$driver_inst findITerm A]
  }
  return ""
}

# mean of the slow and fast arrival (ps) of each register, grouped by its clock gate; "current" keeps
# the parasitics in place, since an incremental global route refuses a new estimate
proc gated_arrivals {parasitics} {
  if {$parasitics ne "current"} {
    estimate_parasitics $parasitics
  }
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set gate [clock_gate_of [sta::sta_to_db_inst [$pin instance]]]
    set arrival [expr {([dict get $corners slow] + [dict get $corners fast]) / 2 * 1e12}]
    dict lappend groups [expr {$gate eq "" ? "" : [$gate getName]}] $arrival
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc delay_ahead_of_pin {iterm name} {
  global delay_buffer
  lassign [$iterm getAvgXY] found x y
  set next [clock_net $name]
  place_buffer $name $delay_buffer $x $y [$iterm getNet] $next
  $iterm disconnect
  $iterm connect $next
}

# offset (ps) that a gate's registers are meant to stand after the ungated mean: gated_offsets pairs
# a pattern of gate names with it, and other gates take none
proc gate_target {gate} {
  global gated_offsets
  foreach {pattern offset} $gated_offsets {
    if {[string match $pattern $gate]} {
      return $offset
    }
  }
  return 0.0
}

# The tree builder balances each clock gate's branch on its own. On top-11 the registers behind the
# gates stood up to 85 ps before the ungated ones at global route, which took that much from every
# path into a response head and into a gate's enable. Delay buffers ahead of each early gate bring
# its registers to the ungated registers' mean arrival, or to the offset after it that the gate is
# given, so that every spine register sees one. The first round takes a delay buffer for 24 ps,
# more than it gives, so that it does not overshoot; the second tops up from what each gate's
# buffers gave in the first. The tree stage balances on placement wires, and the global route
# again on its own wires, with the earlier rounds' buffers kept (prefix names each call's).
proc balance_gated_branches {parasitics {prefix delay} {rounds {1 2}}} {
  set block [ord::get_db_block]
  set tolerance 10.0
  set added {}
  set first_early {}
  set groups [gated_arrivals $parasitics]
  foreach round $rounds {
    if {$round > [lindex $rounds 0]} {
      set groups [gated_arrivals $parasitics]
    }
    set reference [mean [dict get $groups ""]]
    dict for {gate arrivals} $groups {
      if {$gate eq ""} continue
      set early [expr {$reference + [gate_target $gate] - [mean $arrivals]}]
      set count [expr {[dict exists $added $gate] ? [dict get $added $gate] : 0}]
      if {$round == 1} {
        dict set first_early $gate $early
        set step 24.0
      } elseif {$count > 0} {
        set step [expr {max(([dict get $first_early $gate] - $early) / $count, 10.0)}]
      } else {
        set step 24.0
      }
      set more [expr {$early > $tolerance ? int(round($early / $step)) : 0}]
      for {set k 1} {$k <= $more} {incr k} {
        delay_ahead_of_pin [[$block findInst $gate] findITerm CLK] ${gate}_${prefix}_[expr {$count + $k}]
      }
      dict set added $gate [expr {$count + $more}]
    }
  }
  puts [format "gated branches: %d delay buffers added" [tcl::mathop::+ {*}[dict values $added]]]
}

# each gate's registers against the ungated mean and against the gate's target
proc report_gated_branches {parasitics} {
  set groups [gated_arrivals $parasitics]
  set reference [mean [dict get $groups ""]]
  set earliest 0.0
  dict for {gate arrivals} $groups {
    if {$gate eq ""} continue
    set early [expr {$reference + [gate_target $gate] - [mean $arrivals]}]
    set earliest [expr {max($earliest, $early)}]
    puts [format "gated branch: %s %d registers, %.1f ps from the ungated mean, %.1f from its target" \
      $gate [llength $arrivals] [expr {[mean $arrivals] - $reference}] [expr {-$early}]]
  }
  puts [format "gated branches: ungated mean %.1f ps, earliest branch %.1f ps before its target" $reference $earliest]
}
