include = "signoff/afu_top.limits.toml"
design = "designs/afu_top.json"

[vars]
build = "build/afu_top"
slice_views = "build/afu_slice/abstract"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/afu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afu_top.sdc"]

[[timing.port]]                 # scan chains in functional mode: half the clock period outside
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]                 # every port while shifting at 100 MHz
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[macro]]
name = "afu_slice"
lef = "$slice_views/afu_slice.lef"
lib = { slow = "$slice_views/afu_slice_SS.lib", typical = "$slice_views/afu_slice_TT.lib", fast = "$slice_views/afu_slice_FF.lib" }
gds = "build/afu_slice/final.gds"
report = "build/signoff/afu_slice/report.json"

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain ones at placement, and the top's chains 32 to 35 are stitched by location"

[[allow]]
what = "constant_output"
names = ["sh_req_data[60]", "sh_req_data[61]", "sh_req_data[62]", "sh_req_data[63]"]
reason = "bits 63:60 of the shading request are reserved and driven as zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "accesses are 32-bit, so the byte address is ignored, and the bridge starts an access on apb_psel in the setup phase and ends it with apb_pready, so it needs no apb_penable"

[[allow]]
what = "unread_input"
names = [
  "q0_req_data[41]", "q0_req_data[42]", "q0_req_data[43]", "q0_req_data[44]", "q0_req_data[45]", "q0_req_data[50]", "q0_req_data[51]", "q0_req_data[52]",
  "q0_req_data[53]", "q0_req_data[54]", "q0_req_data[64]", "q0_req_data[65]", "q0_req_data[66]", "q0_req_data[67]", "q0_req_data[68]", "q0_req_data[73]",
  "q0_req_data[74]", "q0_req_data[75]", "q0_req_data[76]", "q0_req_data[77]", "q0_req_data[87]", "q0_req_data[88]", "q0_req_data[89]", "q0_req_data[90]",
  "q0_req_data[91]", "q0_req_data[96]", "q0_req_data[97]", "q0_req_data[98]", "q0_req_data[99]", "q0_req_data[100]", "q0_req_data[110]", "q0_req_data[111]",
  "q0_req_data[112]", "q0_req_data[113]", "q0_req_data[114]", "q0_req_data[119]", "q0_req_data[120]", "q0_req_data[121]", "q0_req_data[122]", "q0_req_data[123]",
  "q1_req_data[41]", "q1_req_data[42]", "q1_req_data[43]", "q1_req_data[44]", "q1_req_data[45]", "q1_req_data[50]", "q1_req_data[51]", "q1_req_data[52]",
  "q1_req_data[53]", "q1_req_data[54]", "q1_req_data[64]", "q1_req_data[65]", "q1_req_data[66]", "q1_req_data[67]", "q1_req_data[68]", "q1_req_data[73]",
  "q1_req_data[74]", "q1_req_data[75]", "q1_req_data[76]", "q1_req_data[77]", "q1_req_data[87]", "q1_req_data[88]", "q1_req_data[89]", "q1_req_data[90]",
  "q1_req_data[91]", "q1_req_data[96]", "q1_req_data[97]", "q1_req_data[98]", "q1_req_data[99]", "q1_req_data[100]", "q1_req_data[110]", "q1_req_data[111]",
  "q1_req_data[112]", "q1_req_data[113]", "q1_req_data[114]", "q1_req_data[119]", "q1_req_data[120]", "q1_req_data[121]", "q1_req_data[122]", "q1_req_data[123]",
  "q2_req_data[41]", "q2_req_data[42]", "q2_req_data[43]", "q2_req_data[44]", "q2_req_data[45]", "q2_req_data[50]", "q2_req_data[51]", "q2_req_data[52]",
  "q2_req_data[53]", "q2_req_data[54]", "q2_req_data[64]", "q2_req_data[65]", "q2_req_data[66]", "q2_req_data[67]", "q2_req_data[68]", "q2_req_data[73]",
  "q2_req_data[74]", "q2_req_data[75]", "q2_req_data[76]", "q2_req_data[77]", "q2_req_data[87]", "q2_req_data[88]", "q2_req_data[89]", "q2_req_data[90]",
  "q2_req_data[91]", "q2_req_data[96]", "q2_req_data[97]", "q2_req_data[98]", "q2_req_data[99]", "q2_req_data[100]", "q2_req_data[110]", "q2_req_data[111]",
  "q2_req_data[112]", "q2_req_data[113]", "q2_req_data[114]", "q2_req_data[119]", "q2_req_data[120]", "q2_req_data[121]", "q2_req_data[122]", "q2_req_data[123]",
  "q3_req_data[41]", "q3_req_data[42]", "q3_req_data[43]", "q3_req_data[44]", "q3_req_data[45]", "q3_req_data[50]", "q3_req_data[51]", "q3_req_data[52]",
  "q3_req_data[53]", "q3_req_data[54]", "q3_req_data[64]", "q3_req_data[65]", "q3_req_data[66]", "q3_req_data[67]", "q3_req_data[68]", "q3_req_data[73]",
  "q3_req_data[74]", "q3_req_data[75]", "q3_req_data[76]", "q3_req_data[77]", "q3_req_data[87]", "q3_req_data[88]", "q3_req_data[89]", "q3_req_data[90]",
  "q3_req_data[91]", "q3_req_data[96]", "q3_req_data[97]", "q3_req_data[98]", "q3_req_data[99]", "q3_req_data[100]", "q3_req_data[110]", "q3_req_data[111]",
  "q3_req_data[112]", "q3_req_data[113]", "q3_req_data[114]", "q3_req_data[119]", "q3_req_data[120]", "q3_req_data[121]", "q3_req_data[122]", "q3_req_data[123]",
]
reason = "the fractional bits u[4:0] and v[4:0] of every pixel's texel coordinate select no texel address, so they are unread"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge_p.request*", "u_apb_bridge_c.acknowledge*"]
reason = "the bridge's four-phase request and acknowledge, each through a two-stage afu_sync"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_reset_sync_clk.sync_stage2*", "u_reset_sync_pclk.sync_stage2*"]
reason = "each side of the bridge sees the other side's reset through its afu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge_p.hold_write*", "u_apb_bridge_p.hold_address*", "u_apb_bridge_p.hold_wdata*"]
reason = "access fields are held from the request until the acknowledge, and taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge_c.read_data*"]
reason = "read data is held from the acknowledge until the request falls, and taken only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously and released through afu_reset_sync"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "test_mode hands both resets straight to the flops, driven by the tester in step with the shift clocks"

# bumps: a 25 um checkerboard of VDD and VSS centred on the die, each rail's bumps 50 um apart, each a 16 um pad
# fed on the M9 straps beneath it (flow/top/bumps.tcl prints this table from the placed database)
[power]
sources.VDD = [
  ["M9", 16.432, 19.510], ["M9", 5.632, 19.510], ["M9", 59.632, 19.510], ["M9", 113.632, 19.510],
  ["M9", 167.632, 19.510], ["M9", 156.832, 19.510], ["M9", 210.832, 19.510], ["M9", 264.832, 19.510],
  ["M9", 254.032, 19.510], ["M9", 318.832, 19.510], ["M9", 308.032, 19.510], ["M9", 362.032, 19.510],
  ["M9", 38.032, 44.510], ["M9", 92.032, 44.510], ["M9", 81.232, 44.510], ["M9", 135.232, 44.510],
  ["M9", 189.232, 44.510], ["M9", 243.232, 44.510], ["M9", 232.432, 44.510], ["M9", 286.432, 44.510],
  ["M9", 340.432, 44.510], ["M9", 329.632, 44.510], ["M9", 16.432, 69.510], ["M9", 5.632, 69.510],
  ["M9", 59.632, 69.510], ["M9", 113.632, 69.510], ["M9", 167.632, 69.510], ["M9", 156.832, 69.510],
  ["M9", 210.832, 69.510], ["M9", 264.832, 69.510], ["M9", 254.032, 69.510], ["M9", 318.832, 69.510],
  ["M9", 308.032, 69.510], ["M9", 362.032, 69.510], ["M9", 38.032, 94.510], ["M9", 92.032, 94.510],
  ["M9", 81.232, 94.510], ["M9", 135.232, 94.510], ["M9", 189.232, 94.510], ["M9", 243.232, 94.510],
  ["M9", 232.432, 94.510], ["M9", 286.432, 94.510], ["M9", 340.432, 94.510], ["M9", 329.632, 94.510],
  ["M9", 16.432, 119.510], ["M9", 5.632, 119.510], ["M9", 59.632, 119.510], ["M9", 113.632, 119.510],
  ["M9", 167.632, 119.510], ["M9", 156.832, 119.510], ["M9", 210.832, 119.510], ["M9", 264.832, 119.510],
  ["M9", 254.032, 119.510], ["M9", 318.832, 119.510], ["M9", 308.032, 119.510], ["M9", 362.032, 119.510],
  ["M9", 38.032, 144.510], ["M9", 92.032, 144.510], ["M9", 81.232, 144.510], ["M9", 135.232, 144.510],
  ["M9", 189.232, 144.510], ["M9", 243.232, 144.510], ["M9", 232.432, 144.510], ["M9", 286.432, 144.510],
  ["M9", 340.432, 144.510], ["M9", 329.632, 144.510], ["M9", 16.432, 169.510], ["M9", 5.632, 169.510],
  ["M9", 59.632, 169.510], ["M9", 113.632, 169.510], ["M9", 167.632, 169.510], ["M9", 156.832, 169.510],
  ["M9", 210.832, 169.510], ["M9", 264.832, 169.510], ["M9", 254.032, 169.510], ["M9", 318.832, 169.510],
  ["M9", 308.032, 169.510], ["M9", 362.032, 169.510], ["M9", 38.032, 194.510], ["M9", 92.032, 194.510],
  ["M9", 81.232, 194.510], ["M9", 135.232, 194.510], ["M9", 189.232, 194.510], ["M9", 243.232, 194.510],
  ["M9", 232.432, 194.510], ["M9", 286.432, 194.510], ["M9", 340.432, 194.510], ["M9", 329.632, 194.510],
  ["M9", 16.432, 219.510], ["M9", 5.632, 219.510], ["M9", 59.632, 219.510], ["M9", 113.632, 219.510],
  ["M9", 167.632, 219.510], ["M9", 156.832, 219.510], ["M9", 210.832, 219.510], ["M9", 264.832, 219.510],
  ["M9", 254.032, 219.510], ["M9", 318.832, 219.510], ["M9", 308.032, 219.510], ["M9", 362.032, 219.510],
  ["M9", 38.032, 244.510], ["M9", 92.032, 244.510], ["M9", 81.232, 244.510], ["M9", 135.232, 244.510],
  ["M9", 189.232, 244.510], ["M9", 243.232, 244.510], ["M9", 232.432, 244.510], ["M9", 286.432, 244.510],
  ["M9", 340.432, 244.510], ["M9", 329.632, 244.510], ["M9", 16.432, 269.510], ["M9", 5.632, 269.510],
  ["M9", 59.632, 269.510], ["M9", 113.632, 269.510], ["M9", 167.632, 269.510], ["M9", 156.832, 269.510],
  ["M9", 210.832, 269.510], ["M9", 264.832, 269.510], ["M9", 254.032, 269.510], ["M9", 318.832, 269.510],
  ["M9", 308.032, 269.510], ["M9", 362.032, 269.510], ["M9", 38.032, 294.510], ["M9", 92.032, 294.510],
  ["M9", 81.232, 294.510], ["M9", 135.232, 294.510], ["M9", 189.232, 294.510], ["M9", 243.232, 294.510],
  ["M9", 232.432, 294.510], ["M9", 286.432, 294.510], ["M9", 340.432, 294.510], ["M9", 329.632, 294.510],
  ["M9", 16.432, 319.510], ["M9", 5.632, 319.510], ["M9", 59.632, 319.510], ["M9", 113.632, 319.510],
  ["M9", 167.632, 319.510], ["M9", 156.832, 319.510], ["M9", 210.832, 319.510], ["M9", 264.832, 319.510],
  ["M9", 254.032, 319.510], ["M9", 318.832, 319.510], ["M9", 308.032, 319.510], ["M9", 362.032, 319.510],
  ["M9", 38.032, 344.510], ["M9", 92.032, 344.510], ["M9", 81.232, 344.510], ["M9", 135.232, 344.510],
  ["M9", 189.232, 344.510], ["M9", 243.232, 344.510], ["M9", 232.432, 344.510], ["M9", 286.432, 344.510],
  ["M9", 340.432, 344.510], ["M9", 329.632, 344.510], ["M9", 16.432, 369.510], ["M9", 5.632, 369.510],
  ["M9", 59.632, 369.510], ["M9", 113.632, 369.510], ["M9", 167.632, 369.510], ["M9", 156.832, 369.510],
  ["M9", 210.832, 369.510], ["M9", 264.832, 369.510], ["M9", 254.032, 369.510], ["M9", 318.832, 369.510],
  ["M9", 308.032, 369.510], ["M9", 362.032, 369.510], ["M9", 38.032, 394.510], ["M9", 92.032, 394.510],
  ["M9", 81.232, 394.510], ["M9", 135.232, 394.510], ["M9", 189.232, 394.510], ["M9", 243.232, 394.510],
  ["M9", 232.432, 394.510], ["M9", 286.432, 394.510], ["M9", 340.432, 394.510], ["M9", 329.632, 394.510],
  ["M9", 16.432, 419.510], ["M9", 5.632, 419.510], ["M9", 59.632, 419.510], ["M9", 113.632, 419.510],
  ["M9", 167.632, 419.510], ["M9", 156.832, 419.510], ["M9", 210.832, 419.510], ["M9", 264.832, 419.510],
  ["M9", 254.032, 419.510], ["M9", 318.832, 419.510], ["M9", 308.032, 419.510], ["M9", 362.032, 419.510],
]
sources.VSS = [
  ["M9", 34.832, 19.510], ["M9", 88.832, 19.510], ["M9", 142.832, 19.510], ["M9", 132.032, 19.510],
  ["M9", 186.032, 19.510], ["M9", 240.032, 19.510], ["M9", 229.232, 19.510], ["M9", 294.032, 19.510],
  ["M9", 283.232, 19.510], ["M9", 337.232, 19.510], ["M9", 13.232, 44.510], ["M9", 67.232, 44.510],
  ["M9", 56.432, 44.510], ["M9", 110.432, 44.510], ["M9", 164.432, 44.510], ["M9", 218.432, 44.510],
  ["M9", 207.632, 44.510], ["M9", 261.632, 44.510], ["M9", 315.632, 44.510], ["M9", 304.832, 44.510],
  ["M9", 369.632, 44.510], ["M9", 358.832, 44.510], ["M9", 34.832, 69.510], ["M9", 88.832, 69.510],
  ["M9", 142.832, 69.510], ["M9", 132.032, 69.510], ["M9", 186.032, 69.510], ["M9", 240.032, 69.510],
  ["M9", 229.232, 69.510], ["M9", 294.032, 69.510], ["M9", 283.232, 69.510], ["M9", 337.232, 69.510],
  ["M9", 13.232, 94.510], ["M9", 67.232, 94.510], ["M9", 56.432, 94.510], ["M9", 110.432, 94.510],
  ["M9", 164.432, 94.510], ["M9", 218.432, 94.510], ["M9", 207.632, 94.510], ["M9", 261.632, 94.510],
  ["M9", 315.632, 94.510], ["M9", 304.832, 94.510], ["M9", 369.632, 94.510], ["M9", 358.832, 94.510],
  ["M9", 34.832, 119.510], ["M9", 88.832, 119.510], ["M9", 142.832, 119.510], ["M9", 132.032, 119.510],
  ["M9", 186.032, 119.510], ["M9", 240.032, 119.510], ["M9", 229.232, 119.510], ["M9", 294.032, 119.510],
  ["M9", 283.232, 119.510], ["M9", 337.232, 119.510], ["M9", 13.232, 144.510], ["M9", 67.232, 144.510],
  ["M9", 56.432, 144.510], ["M9", 110.432, 144.510], ["M9", 164.432, 144.510], ["M9", 218.432, 144.510],
  ["M9", 207.632, 144.510], ["M9", 261.632, 144.510], ["M9", 315.632, 144.510], ["M9", 304.832, 144.510],
  ["M9", 369.632, 144.510], ["M9", 358.832, 144.510], ["M9", 34.832, 169.510], ["M9", 88.832, 169.510],
  ["M9", 142.832, 169.510], ["M9", 132.032, 169.510], ["M9", 186.032, 169.510], ["M9", 240.032, 169.510],
  ["M9", 229.232, 169.510], ["M9", 294.032, 169.510], ["M9", 283.232, 169.510], ["M9", 337.232, 169.510],
  ["M9", 13.232, 194.510], ["M9", 67.232, 194.510], ["M9", 56.432, 194.510], ["M9", 110.432, 194.510],
  ["M9", 164.432, 194.510], ["M9", 218.432, 194.510], ["M9", 207.632, 194.510], ["M9", 261.632, 194.510],
  ["M9", 315.632, 194.510], ["M9", 304.832, 194.510], ["M9", 369.632, 194.510], ["M9", 358.832, 194.510],
  ["M9", 34.832, 219.510], ["M9", 88.832, 219.510], ["M9", 142.832, 219.510], ["M9", 132.032, 219.510],
  ["M9", 186.032, 219.510], ["M9", 240.032, 219.510], ["M9", 229.232, 219.510], ["M9", 294.032, 219.510],
  ["M9", 283.232, 219.510], ["M9", 337.232, 219.510], ["M9", 13.232, 244.510], ["M9", 67.232, 244.510],
  ["M9", 56.432, 244.510], ["M9", 110.432, 244.510], ["M9", 164.432, 244.510], ["M9", 218.432, 244.510],
  ["M9", 207.632, 244.510], ["M9", 261.632, 244.510], ["M9", 315.632, 244.510], ["M9", 304.832, 244.510],
  ["M9", 369.632, 244.510], ["M9", 358.832, 244.510], ["M9", 34.832, 269.510], ["M9", 88.832, 269.510],
  ["M9", 142.832, 269.510], ["M9", 132.032, 269.510], ["M9", 186.032, 269.510], ["M9", 240.032, 269.510],
  ["M9", 229.232, 269.510], ["M9", 294.032, 269.510], ["M9", 283.232, 269.510], ["M9", 337.232, 269.510],
  ["M9", 13.232, 294.510], ["M9", 67.232, 294.510], ["M9", 56.432, 294.510], ["M9", 110.432, 294.510],
  ["M9", 164.432, 294.510], ["M9", 218.432, 294.510], ["M9", 207.632, 294.510], ["M9", 261.632, 294.510],
  ["M9", 315.632, 294.510], ["M9", 304.832, 294.510], ["M9", 369.632, 294.510], ["M9", 358.832, 294.510],
  ["M9", 34.832, 319.510], ["M9", 88.832, 319.510], ["M9", 142.832, 319.510], ["M9", 132.032, 319.510],
  ["M9", 186.032, 319.510], ["M9", 240.032, 319.510], ["M9", 229.232, 319.510], ["M9", 294.032, 319.510],
  ["M9", 283.232, 319.510], ["M9", 337.232, 319.510], ["M9", 13.232, 344.510], ["M9", 67.232, 344.510],
  ["M9", 56.432, 344.510], ["M9", 110.432, 344.510], ["M9", 164.432, 344.510], ["M9", 218.432, 344.510],
  ["M9", 207.632, 344.510], ["M9", 261.632, 344.510], ["M9", 315.632, 344.510], ["M9", 304.832, 344.510],
  ["M9", 369.632, 344.510], ["M9", 358.832, 344.510], ["M9", 34.832, 369.510], ["M9", 88.832, 369.510],
  ["M9", 142.832, 369.510], ["M9", 132.032, 369.510], ["M9", 186.032, 369.510], ["M9", 240.032, 369.510],
  ["M9", 229.232, 369.510], ["M9", 294.032, 369.510], ["M9", 283.232, 369.510], ["M9", 337.232, 369.510],
  ["M9", 13.232, 394.510], ["M9", 67.232, 394.510], ["M9", 56.432, 394.510], ["M9", 110.432, 394.510],
  ["M9", 164.432, 394.510], ["M9", 218.432, 394.510], ["M9", 207.632, 394.510], ["M9", 261.632, 394.510],
  ["M9", 315.632, 394.510], ["M9", 304.832, 394.510], ["M9", 369.632, 394.510], ["M9", 358.832, 394.510],
  ["M9", 34.832, 419.510], ["M9", 88.832, 419.510], ["M9", 142.832, 419.510], ["M9", 132.032, 419.510],
  ["M9", 186.032, 419.510], ["M9", 240.032, 419.510], ["M9", 229.232, 419.510], ["M9", 294.032, 419.510],
  ["M9", 283.232, 419.510], ["M9", 337.232, 419.510],
]
