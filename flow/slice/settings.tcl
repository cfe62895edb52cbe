set design afu_slice
set build $::env(DESIGN_BUILD)
set constraints constraints/afu_slice.sdc
set macros {fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64}

# floorplan
set utilization 0.52
set height_over_width 2.0
# The outline was frozen at RTL freeze, sized from slice-8's netlist at the starting utilization, so
# later RTL changes raise the utilization instead of moving the slice's edges and the top's floorplan.
set core_outline {75.6 151.2}
set core_margin 2.16
set macro_keepout 1.08
# between the macros of one column: a multiple of the row height and of the M4 pitch (0.27 and 0.048 um),
# so that every macro keeps its pins on tracks and the rows stay whole
set macro_stack_gap 2.16
set pin_edge_band 5.4
set pin_edge_band_density 50
set hit_select_density 72
set pin_layer M5
set pin_pitch_tracks 3
set tap_distance 25

# scan
set scan_chains 4
set scan_excluded {*sync_stage*}

# power grid
# Every crossing of an M2 rail and an M5 strap holds a via stack that blocks M3 and M4, so the
# straps stand 10.8 um apart, which still crosses the top's M7 straps at their own pitch.
set strap_pitch 10.8
# The miss list draws 14 mA from the feed points where the top's M7 straps cross the M6 supply
# pins, and its drop was 2.6%. Pins every 5.4 um (those at 10.8 um stay where they were) double
# the feed points, and M5 straps ten times denser over the macros spread the current from them.
set pin_strap_pitch 5.4
set macro_strap_width 0.312
set macro_strap_pitch 1.08

# placement
# The cells take about 47% of the free area at global placement. A target a little above that
# spreads them, because the router's misses gather where the placer packs pins densely.
set place_density 0.56
set setup_margin 20

# a clock gate whose registers spread wider than this (half perimeter, um) gets a clone for each
# group of nearby registers, down to groups of the smaller size
set clock_gate_leaf_span 40
set clock_gate_min_sinks 6

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_macro_buffer BUFx4_ASAP7_75t_L
# hold within the block reads 4 to 6 ps better than flat timing across both levels
set hold_margin 6
set hold_buffers {*/HB*_ASAP7*}

# routing
set signal_layers M2-M5
# Clock leaves route on M2 to M5 like signals. Held to M4 and M5, the gated leaves in the
# crowded pending-miss table detoured and arrived up to 130 ps late at global route.
set clock_layers M2-M5
# M2 and M3 carry every pin access, so the global route leaves most of them free and moves wires
# up to M4 and M5 (the router's first pass left 13,100 markers, against 16,942 at 0.4 and 0.3)
set route_adjustment {M2 0.6 M3 0.5 M4 0.15 M5 0.1}
# the repair at global route aims this far (%) under the slew limit: in slice-9 the extracted route
# put five input buffers' loads up to 8% over the limit that this repair had met with 10% to spare
set route_slew_margin 25

# the router's last pass, counted from 0; passes after the fourth repair only around the markers
# and stop once none is left
# ROUTE_END_ITERATION bounds a trial route, whose layout is then judged with the markers left
set route_end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : 30}]

# repair on the extracted route, with margins for the wires that the repair itself reroutes
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 6
# the kit's limit on every input's transition at SS, in ps
set max_slew 320
# Flavour swaps alone left three hold endpoints 0.9 to 1.4 ps short at FF on slice-12, so the repair
# may add hold buffers, and the nets of the cells that it adds or moves, and of those beside them,
# are routed again (452 nets, clean after seven passes).
set eco_new_cells [expr {[info exists ::env(ECO_NEW_CELLS)] ? $::env(ECO_NEW_CELLS) : 1}]
# new cells keep the footprint of the cell they replace
set eco_design_options {-match_cell_footprint}
set eco_setup_options {-match_cell_footprint -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal}
set eco_route_options {}

# finishing
# every flavour has its own implant layers, so each needs its own fillers; no decap is added
# after routing, since it can break spacing to the wires
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
