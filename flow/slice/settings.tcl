set design afu_slice
set build $::env(DESIGN_BUILD)
set constraints constraints/afu_slice.sdc
set macros {fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64}

# floorplan
set utilization 0.52
set height_over_width 2.0
set core_margin 2.16
set macro_keepout 1.08
set pin_edge_band 5.4
set pin_edge_band_density 50
set pin_layer M5
set pin_pitch_tracks 3
set tap_distance 25

# scan
set scan_chains 4
set scan_excluded {*sync_stage*}

# power grid
set strap_pitch 5.4

# placement
set place_density 0.62
set setup_margin 20
