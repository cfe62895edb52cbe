set design afu_top
set build $::env(TOP_BUILD)
set slice_views $::env(TOP_SLICE_VIEWS)
set constraints constraints/afu_top.sdc
set macros {}

# floorplan
set channel 10.8
set core_inset_x 0.432
set core_inset_y 0.54
set slice_halo 1.08
set tap_distance 25
set die_area_limit 164200.0

# spine track budget
set tracks_per_um 36.0
set track_use 0.6

# scan: chains 32 to 34 on clk, 35 on pclk
set scan_excluded {*sync_stage* *.u_sync.*}
set scan_clk_chains {32 33 34}
set scan_pclk_chains {35}

# placement
# After pass 1 of top-15's detailed route, 80% of its markers lay between x 125 and 250 um and 72%
# between y 175 and 225 um, where the spine's cells gathered at a density of 0.55, and nearly a
# third lay on M1 and M2, so the target density is lowered and every cell gets a free site on each
# side for pin access.
set place_density 0.40
set cell_padding 1
set setup_margin 10

# every port meets a buffer first; the clock ports get theirs from the tree
set port_buffer BUFx4_ASAP7_75t_R
set clock_ports {clk pclk}

# inputs that the constraints bound by set_max_delay instead of an input delay
set asynchronous_inputs {rst_n presetn}

# bumps that feed the mesh
set bump_pitch 50.0
set bump_pad 16.0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set slice_pin_buffer BUFx16f_ASAP7_75t_L
set hold_margin 15
# Offsets (ps) after the ungated mean for the registers behind clock gates (flow/top/clock_balance.tcl).
# The response heads take rsp_ready from the south pins across the slice row and also drive the
# response pins across it, and their paths from the answer slots stay inside the spine. On top-24
# the head gate of cluster 3 ended 92 ps before the port budgets' reference at SS, and its input
# paths missed by 84 ps, while the output paths missed by 82 ps on wires that the router had run on
# M3 and M5 in the slices' margins. With those layers closed there, the heads are given a small
# part of the output paths' slack.
set gated_offsets {*u_head_clock_gate* 25.0}
set tree_repair_iterations 300

# routing: signals to M7, M8 and M9 carry the mesh
set signal_layers M2-M7
set clock_layers M4-M7
# Global-route capacity taken off each layer. Pass 0 of top-15's detailed route put 7,122 markers on
# M2 (4,581 end-of-line keep-outs) and 2,549 on M3, the pin-access layers, while the global route
# used 18 to 27% of M2 to M4 (top-18), so the pin-access layers keep the slice's reductions and the
# upper layers take more of the wire.
set route_adjustment {M2 0.6 M3 0.5 M4 0.15 M5 0.1 M6 0.1 M7 0.1}
# vertical layers closed in the channels beside the slices (flow/top/channel_layers.tcl)
set channel_adjustment {M3 1.0 M5 0.9}
# and in the slices' side margins beside them
set margin_adjustment {M3 1.0 M5 1.0}
# ROUTE_END_ITERATION bounds a trial route, whose layout is then judged with the markers left
set route_end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : 20}]

# repair on the extracted route
set eco_slew_margin 10
set eco_setup_margin 5
set eco_hold_margin 6
set max_slew 320
set hold_buffers {*/HB*_ASAP7*}
# Flavour swaps only, so that every routed wire stays. With buffers and a route of the touched nets
# again, the new route lengthened the long port wires behind the buffers sized for the old ones, and
# setup after extraction fell from -122.0 to -312.5 ps (top-20) and from -118.4 to -262.9 ps (top-22).
set eco_new_cells [expr {[info exists ::env(ECO_NEW_CELLS)] ? $::env(ECO_NEW_CELLS) : 0}]
set eco_design_options {}
set eco_setup_options {-skip_buffer_removal}
# On top-20 the repair gave BUFx2 drivers to long port wires, which the new route then lengthened
# (48.7 fF, setup -312.5 ps at SS after extraction), so it buffers with x4 and larger only, and the
# touched nets are routed again with the layers' resistance weighed and the channels closed.
set eco_dont_use {*/BUFx2_ASAP7* */BUFx3_ASAP7*}
set eco_route_options {-resistance_aware}
# every flavour in use needs its own fillers, or the filler placement stops (DPL-0050)
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
