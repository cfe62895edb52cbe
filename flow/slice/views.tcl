source flow/slice/settings.tcl
source flow/common/checks.tcl

# One corner a session, because with several loaded every view gets the slow clock-to-output.
# The SDC leaves out the top's repeater here, since write_timing_model would count it into every arc.
set tag $::env(VIEW_CORNER)
set ::env(SLICE_VIEW) 1

# The views are written in func, the mode that the hand-off's Liberty is delivered in. Without the case
# analysis they would differ only by scan_en's checks, which the top holds constant in both sign-off modes.
set ::env(SIGNOFF_MODE) func

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach flavour {LVT RVT SLVT} {
  read_liberty $library/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $library/$macro.lib
}

# VIEW_SOURCE=cts writes early views from the clock tree's database with wires estimated from the
# placement, so that the top can start before the slice is routed; its clock latency then differs
# from the routed slice's, and the top's figures on them are provisional
set early [expr {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) eq "cts"}]
if {$early} {
  read_db $build/6_cts.odb
} else {
  read_db $build/final.odb
}
set ::clock_tree_built 1
source_constraints $constraints

# The top drives the clock pin from a buffer beside it, so the views take the edge that the top
# delivers there, and no driving cell. Each view carries its edge as the clock pin's max_transition,
# so that the top's timer, its checks and sign-off hold the top to that edge at every corner.
# VIEW_CLOCK_SLEW (ps) writes a trial view at another edge.
set clock_edge [dict get {SS 40 TT 30 FF 25} $tag]
if {[info exists ::env(VIEW_CLOCK_SLEW)]} {
  set clock_edge $::env(VIEW_CLOCK_SLEW)
}
set_input_transition $clock_edge [get_ports clk]
if {$early} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set views $build/abstract_cts
} else {
  read_spef $build/final.spef
  set views $build/abstract
}
file mkdir $views
set view $views/afu_slice_$tag.lib
write_timing_model -library_name afu_slice_$tag -cell_name $design $view

# The registers' mean insertion behind the pin, which the top's tree balances against, goes in as an
# attribute of its own, because the clock tree paths of the view also span the macros' clock pins.
set insertion [mean_clock_arrival clk]
set stream [open $view]
set text [read $stream]
close $stream
set library_found [regsub {^(library \([^)]*\) \{\n)} $text "\\1  define (mean_clock_insertion, pin, float);\n" text]
set pin_found [regsub {(\n(\s*)pin\("clk"\) \{\n\s*direction : input;\n)} $text \
  "\\1\\2  max_transition : $clock_edge;\n\\2  mean_clock_insertion : [format %.1f $insertion];\n" text]
if {!$library_found || !$pin_found} {
  fail "$view: no library head or clock pin to carry the edge and the insertion"
}
set stream [open $view w]
puts -nonewline $stream $text
close $stream
puts [format "insertion %s: %.1f ps behind the clock pin at a %.0f ps edge" $tag $insertion $clock_edge]

# the LEF and the netlist are the same at every corner
if {$tag eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/afu_slice.lef
  write_verilog $views/afu_slice.v
}

# An ECO revision keeps the base's abstract, which the top was placed and routed on, where the base's
# obstructions cover the revision's and the pins are the same.
if {$tag eq "TT" && [info exists ::env(VIEW_BASE_LEF)]} {
  proc lef_parts {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs]} {
      fail "$path: no obstruction block"
    }
    set rects {}
    set layer ""
    foreach line [split [string range $text {*}$obs] "\n"] {
      if {[regexp {LAYER\s+(\S+)\s+;} $line -> layer]} continue
      if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+;} $line -> x1 y1 x2 y2]} {
        dict lappend rects $layer [list $x1 $y1 $x2 $y2]
      } elseif {[string trim $line] ni {"" OBS END}} {
        fail "$path: obstruction line not read: $line"
      }
    }
    return [list [string replace $text {*}$obs ""] $rects]
  }
  lassign [lef_parts $::env(VIEW_BASE_LEF)] base_pins base_rects
  lassign [lef_parts $views/afu_slice.lef] own_pins own_rects
  if {$base_pins ne $own_pins} {
    fail "the pins differ from $::env(VIEW_BASE_LEF)"
  }
  dict for {layer rects} $own_rects {
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      set covered 0
      foreach base [expr {[dict exists $base_rects $layer] ? [dict get $base_rects $layer] : {}}] {
        lassign $base bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "$layer obstruction $rect is outside the base's obstructions"
      }
    }
  }
  file copy -force $::env(VIEW_BASE_LEF) $views/afu_slice.lef
  puts "abstract: the base's, whose obstructions cover this layout's"
}
