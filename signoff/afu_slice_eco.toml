include = "signoff/afu_slice.limits.toml"
design = "designs/afu_slice_eco.json"

[vars]
build = "build/afu_slice_eco"
base = "build/afu_slice"

# the netlist that the equivalence check compares the layout with is the patched RTL synthesized
# with the slice's own settings
[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# the ECO starts from the base revision's final database, whose macros, pins, outline and clock
# tree it leaves as they are, and it places its cells without moving or removing any old one
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.rate_check*"]
reason = "the CONTROL register's RATE_CHECK bit is a new flop, with two copies beside the pending-miss table, each a new sink on the leaf of the ungated register tree nearest to it"

[[goal]]                       # the ECO's own bound: cells added or moved in the slice
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/afu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afu_slice.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/src/rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into four chains after global placement"

[[allow]]
what = "constant_output"
names = ["sh_req_data[5]"]
reason = "the request's entry number is six bits wide, and its top bit stays 0 while PMT_ENTRIES is 32"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset is synchronous and it holds no reset synchronizer, so test_mode has nothing to bypass; the port keeps the slice's boundary as specified"

# port budgets, derived from the top's paths in the plan; the top drives every input from a
# spine repeater (BUFx2) and loads every output with about 40 um of spine wire (10 fF)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.111]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.3, 10]
output_pct = [0.0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "in_*"
input_pct = [2.7, 65]

[[timing.port]]
name = "rp_gnt*"
input_pct = [2.7, 65]

[[timing.port]]
name = "sh_*"
input_pct = [2.7, 65]

[[timing.port]]
name = "cfg_*"
input_pct = [2.7, 65]
output_pct = [0.0, 65]

[[timing.port]]
name = "out_*"
output_pct = [0.0, 65]

[[timing.port]]
name = "sh_req_data*"
output_pct = [0.0, 65]

[[timing.port]]
name = "rst_n"
input_pct = [2.7, 36]

[[timing.port]]
name = "scan_in*"
input_pct = [2.7, 50]

[[timing.port]]
name = "in_ready"
output_pct = [0.0, 81]

[[timing.port]]
name = "rp_req*"
output_pct = [0.0, 81]

[[timing.port]]
name = "rp_full*"
output_pct = [0.0, 81]

[[timing.port]]
name = "sh_req_valid"
output_pct = [0.0, 81]
# Feed points where the top's M7 straps cross the slice's M6 supply pins, printed by
# flow/slice/supply_points.tcl from the final database. The straps' phase differs between the
# eight copies, so one is chosen.
[power]
sources.VDD = [
  ["M6", 5.400, 148.857], ["M6", 16.200, 148.857], ["M6", 27.000, 148.857], ["M6", 37.800, 148.857],
  ["M6", 48.600, 148.857], ["M6", 59.400, 148.857], ["M6", 70.200, 148.857], ["M6", 5.400, 143.457],
  ["M6", 16.200, 143.457], ["M6", 27.000, 143.457], ["M6", 37.800, 143.457], ["M6", 48.600, 143.457],
  ["M6", 59.400, 143.457], ["M6", 70.200, 143.457], ["M6", 5.400, 138.057], ["M6", 16.200, 138.057],
  ["M6", 27.000, 138.057], ["M6", 37.800, 138.057], ["M6", 48.600, 138.057], ["M6", 59.400, 138.057],
  ["M6", 70.200, 138.057], ["M6", 5.400, 132.657], ["M6", 16.200, 132.657], ["M6", 27.000, 132.657],
  ["M6", 37.800, 132.657], ["M6", 48.600, 132.657], ["M6", 59.400, 132.657], ["M6", 70.200, 132.657],
  ["M6", 5.400, 127.257], ["M6", 16.200, 127.257], ["M6", 27.000, 127.257], ["M6", 37.800, 127.257],
  ["M6", 48.600, 127.257], ["M6", 59.400, 127.257], ["M6", 70.200, 127.257], ["M6", 5.400, 121.857],
  ["M6", 16.200, 121.857], ["M6", 27.000, 121.857], ["M6", 37.800, 121.857], ["M6", 48.600, 121.857],
  ["M6", 59.400, 121.857], ["M6", 70.200, 121.857], ["M6", 5.400, 116.457], ["M6", 16.200, 116.457],
  ["M6", 27.000, 116.457], ["M6", 37.800, 116.457], ["M6", 48.600, 116.457], ["M6", 59.400, 116.457],
  ["M6", 70.200, 116.457], ["M6", 5.400, 111.057], ["M6", 16.200, 111.057], ["M6", 27.000, 111.057],
  ["M6", 37.800, 111.057], ["M6", 48.600, 111.057], ["M6", 59.400, 111.057], ["M6", 70.200, 111.057],
  ["M6", 5.400, 105.657], ["M6", 16.200, 105.657], ["M6", 27.000, 105.657], ["M6", 37.800, 105.657],
  ["M6", 48.600, 105.657], ["M6", 59.400, 105.657], ["M6", 70.200, 105.657], ["M6", 5.400, 100.257],
  ["M6", 16.200, 100.257], ["M6", 27.000, 100.257], ["M6", 37.800, 100.257], ["M6", 48.600, 100.257],
  ["M6", 59.400, 100.257], ["M6", 70.200, 100.257], ["M6", 5.400, 94.857], ["M6", 16.200, 94.857],
  ["M6", 27.000, 94.857], ["M6", 37.800, 94.857], ["M6", 48.600, 94.857], ["M6", 59.400, 94.857],
  ["M6", 70.200, 94.857], ["M6", 5.400, 89.457], ["M6", 16.200, 89.457], ["M6", 27.000, 89.457],
  ["M6", 37.800, 89.457], ["M6", 48.600, 89.457], ["M6", 59.400, 89.457], ["M6", 70.200, 89.457],
  ["M6", 5.400, 84.057], ["M6", 16.200, 84.057], ["M6", 27.000, 84.057], ["M6", 37.800, 84.057],
  ["M6", 48.600, 84.057], ["M6", 59.400, 84.057], ["M6", 70.200, 84.057], ["M6", 5.400, 78.657],
  ["M6", 16.200, 78.657], ["M6", 27.000, 78.657], ["M6", 37.800, 78.657], ["M6", 48.600, 78.657],
  ["M6", 59.400, 78.657], ["M6", 70.200, 78.657], ["M6", 5.400, 73.257], ["M6", 16.200, 73.257],
  ["M6", 27.000, 73.257], ["M6", 37.800, 73.257], ["M6", 48.600, 73.257], ["M6", 59.400, 73.257],
  ["M6", 70.200, 73.257], ["M6", 5.400, 67.857], ["M6", 16.200, 67.857], ["M6", 27.000, 67.857],
  ["M6", 37.800, 67.857], ["M6", 48.600, 67.857], ["M6", 59.400, 67.857], ["M6", 70.200, 67.857],
  ["M6", 5.400, 62.457], ["M6", 16.200, 62.457], ["M6", 27.000, 62.457], ["M6", 37.800, 62.457],
  ["M6", 48.600, 62.457], ["M6", 59.400, 62.457], ["M6", 70.200, 62.457], ["M6", 5.400, 57.057],
  ["M6", 16.200, 57.057], ["M6", 27.000, 57.057], ["M6", 37.800, 57.057], ["M6", 48.600, 57.057],
  ["M6", 59.400, 57.057], ["M6", 70.200, 57.057], ["M6", 5.400, 51.657], ["M6", 16.200, 51.657],
  ["M6", 27.000, 51.657], ["M6", 37.800, 51.657], ["M6", 48.600, 51.657], ["M6", 59.400, 51.657],
  ["M6", 70.200, 51.657], ["M6", 5.400, 46.257], ["M6", 16.200, 46.257], ["M6", 27.000, 46.257],
  ["M6", 37.800, 46.257], ["M6", 48.600, 46.257], ["M6", 59.400, 46.257], ["M6", 70.200, 46.257],
  ["M6", 5.400, 40.857], ["M6", 16.200, 40.857], ["M6", 27.000, 40.857], ["M6", 37.800, 40.857],
  ["M6", 48.600, 40.857], ["M6", 59.400, 40.857], ["M6", 70.200, 40.857], ["M6", 5.400, 35.457],
  ["M6", 16.200, 35.457], ["M6", 27.000, 35.457], ["M6", 37.800, 35.457], ["M6", 48.600, 35.457],
  ["M6", 59.400, 35.457], ["M6", 70.200, 35.457], ["M6", 5.400, 30.057], ["M6", 16.200, 30.057],
  ["M6", 27.000, 30.057], ["M6", 37.800, 30.057], ["M6", 48.600, 30.057], ["M6", 59.400, 30.057],
  ["M6", 70.200, 30.057], ["M6", 5.400, 24.657], ["M6", 16.200, 24.657], ["M6", 27.000, 24.657],
  ["M6", 37.800, 24.657], ["M6", 48.600, 24.657], ["M6", 59.400, 24.657], ["M6", 70.200, 24.657],
  ["M6", 5.400, 19.257], ["M6", 16.200, 19.257], ["M6", 27.000, 19.257], ["M6", 37.800, 19.257],
  ["M6", 48.600, 19.257], ["M6", 59.400, 19.257], ["M6", 70.200, 19.257], ["M6", 5.400, 13.857],
  ["M6", 16.200, 13.857], ["M6", 27.000, 13.857], ["M6", 37.800, 13.857], ["M6", 48.600, 13.857],
  ["M6", 59.400, 13.857], ["M6", 70.200, 13.857], ["M6", 5.400, 8.457], ["M6", 16.200, 8.457],
  ["M6", 27.000, 8.457], ["M6", 37.800, 8.457], ["M6", 48.600, 8.457], ["M6", 59.400, 8.457],
  ["M6", 70.200, 8.457], ["M6", 5.400, 3.057], ["M6", 16.200, 3.057], ["M6", 27.000, 3.057],
  ["M6", 37.800, 3.057], ["M6", 48.600, 3.057], ["M6", 59.400, 3.057], ["M6", 70.200, 3.057],
]
sources.VSS = [
  ["M6", 5.784, 148.473], ["M6", 16.584, 148.473], ["M6", 27.384, 148.473], ["M6", 38.184, 148.473],
  ["M6", 48.984, 148.473], ["M6", 59.784, 148.473], ["M6", 70.584, 148.473], ["M6", 5.784, 143.073],
  ["M6", 16.584, 143.073], ["M6", 27.384, 143.073], ["M6", 38.184, 143.073], ["M6", 48.984, 143.073],
  ["M6", 59.784, 143.073], ["M6", 70.584, 143.073], ["M6", 5.784, 137.673], ["M6", 16.584, 137.673],
  ["M6", 27.384, 137.673], ["M6", 38.184, 137.673], ["M6", 48.984, 137.673], ["M6", 59.784, 137.673],
  ["M6", 70.584, 137.673], ["M6", 5.784, 132.273], ["M6", 16.584, 132.273], ["M6", 27.384, 132.273],
  ["M6", 38.184, 132.273], ["M6", 48.984, 132.273], ["M6", 59.784, 132.273], ["M6", 70.584, 132.273],
  ["M6", 5.784, 126.873], ["M6", 16.584, 126.873], ["M6", 27.384, 126.873], ["M6", 38.184, 126.873],
  ["M6", 48.984, 126.873], ["M6", 59.784, 126.873], ["M6", 70.584, 126.873], ["M6", 5.784, 121.473],
  ["M6", 16.584, 121.473], ["M6", 27.384, 121.473], ["M6", 38.184, 121.473], ["M6", 48.984, 121.473],
  ["M6", 59.784, 121.473], ["M6", 70.584, 121.473], ["M6", 5.784, 116.073], ["M6", 16.584, 116.073],
  ["M6", 27.384, 116.073], ["M6", 38.184, 116.073], ["M6", 48.984, 116.073], ["M6", 59.784, 116.073],
  ["M6", 70.584, 116.073], ["M6", 5.784, 110.673], ["M6", 16.584, 110.673], ["M6", 27.384, 110.673],
  ["M6", 38.184, 110.673], ["M6", 48.984, 110.673], ["M6", 59.784, 110.673], ["M6", 70.584, 110.673],
  ["M6", 5.784, 105.273], ["M6", 16.584, 105.273], ["M6", 27.384, 105.273], ["M6", 38.184, 105.273],
  ["M6", 48.984, 105.273], ["M6", 59.784, 105.273], ["M6", 70.584, 105.273], ["M6", 5.784, 99.873],
  ["M6", 16.584, 99.873], ["M6", 27.384, 99.873], ["M6", 38.184, 99.873], ["M6", 48.984, 99.873],
  ["M6", 59.784, 99.873], ["M6", 70.584, 99.873], ["M6", 5.784, 94.473], ["M6", 16.584, 94.473],
  ["M6", 27.384, 94.473], ["M6", 38.184, 94.473], ["M6", 48.984, 94.473], ["M6", 59.784, 94.473],
  ["M6", 70.584, 94.473], ["M6", 5.784, 89.073], ["M6", 16.584, 89.073], ["M6", 27.384, 89.073],
  ["M6", 38.184, 89.073], ["M6", 48.984, 89.073], ["M6", 59.784, 89.073], ["M6", 70.584, 89.073],
  ["M6", 5.784, 83.673], ["M6", 16.584, 83.673], ["M6", 27.384, 83.673], ["M6", 38.184, 83.673],
  ["M6", 48.984, 83.673], ["M6", 59.784, 83.673], ["M6", 70.584, 83.673], ["M6", 5.784, 78.273],
  ["M6", 16.584, 78.273], ["M6", 27.384, 78.273], ["M6", 38.184, 78.273], ["M6", 48.984, 78.273],
  ["M6", 59.784, 78.273], ["M6", 70.584, 78.273], ["M6", 5.784, 72.873], ["M6", 16.584, 72.873],
  ["M6", 27.384, 72.873], ["M6", 38.184, 72.873], ["M6", 48.984, 72.873], ["M6", 59.784, 72.873],
  ["M6", 70.584, 72.873], ["M6", 5.784, 67.473], ["M6", 16.584, 67.473], ["M6", 27.384, 67.473],
  ["M6", 38.184, 67.473], ["M6", 48.984, 67.473], ["M6", 59.784, 67.473], ["M6", 70.584, 67.473],
  ["M6", 5.784, 62.073], ["M6", 16.584, 62.073], ["M6", 27.384, 62.073], ["M6", 38.184, 62.073],
  ["M6", 48.984, 62.073], ["M6", 59.784, 62.073], ["M6", 70.584, 62.073], ["M6", 5.784, 56.673],
  ["M6", 16.584, 56.673], ["M6", 27.384, 56.673], ["M6", 38.184, 56.673], ["M6", 48.984, 56.673],
  ["M6", 59.784, 56.673], ["M6", 70.584, 56.673], ["M6", 5.784, 51.273], ["M6", 16.584, 51.273],
  ["M6", 27.384, 51.273], ["M6", 38.184, 51.273], ["M6", 48.984, 51.273], ["M6", 59.784, 51.273],
  ["M6", 70.584, 51.273], ["M6", 5.784, 45.873], ["M6", 16.584, 45.873], ["M6", 27.384, 45.873],
  ["M6", 38.184, 45.873], ["M6", 48.984, 45.873], ["M6", 59.784, 45.873], ["M6", 70.584, 45.873],
  ["M6", 5.784, 40.473], ["M6", 16.584, 40.473], ["M6", 27.384, 40.473], ["M6", 38.184, 40.473],
  ["M6", 48.984, 40.473], ["M6", 59.784, 40.473], ["M6", 70.584, 40.473], ["M6", 5.784, 35.073],
  ["M6", 16.584, 35.073], ["M6", 27.384, 35.073], ["M6", 38.184, 35.073], ["M6", 48.984, 35.073],
  ["M6", 59.784, 35.073], ["M6", 70.584, 35.073], ["M6", 5.784, 29.673], ["M6", 16.584, 29.673],
  ["M6", 27.384, 29.673], ["M6", 38.184, 29.673], ["M6", 48.984, 29.673], ["M6", 59.784, 29.673],
  ["M6", 70.584, 29.673], ["M6", 5.784, 24.273], ["M6", 16.584, 24.273], ["M6", 27.384, 24.273],
  ["M6", 38.184, 24.273], ["M6", 48.984, 24.273], ["M6", 59.784, 24.273], ["M6", 70.584, 24.273],
  ["M6", 5.784, 18.873], ["M6", 16.584, 18.873], ["M6", 27.384, 18.873], ["M6", 38.184, 18.873],
  ["M6", 48.984, 18.873], ["M6", 59.784, 18.873], ["M6", 70.584, 18.873], ["M6", 5.784, 13.473],
  ["M6", 16.584, 13.473], ["M6", 27.384, 13.473], ["M6", 38.184, 13.473], ["M6", 48.984, 13.473],
  ["M6", 59.784, 13.473], ["M6", 70.584, 13.473], ["M6", 5.784, 8.073], ["M6", 16.584, 8.073],
  ["M6", 27.384, 8.073], ["M6", 38.184, 8.073], ["M6", 48.984, 8.073], ["M6", 59.784, 8.073],
  ["M6", 70.584, 8.073], ["M6", 5.784, 2.673], ["M6", 16.584, 2.673], ["M6", 27.384, 2.673],
  ["M6", 38.184, 2.673], ["M6", 48.984, 2.673], ["M6", 59.784, 2.673], ["M6", 70.584, 2.673],
]
