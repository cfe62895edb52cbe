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
  ["M9", 16.432, 13.300], ["M9", 70.432, 13.300], ["M9", 59.632, 13.300], ["M9", 113.632, 13.300],
  ["M9", 167.632, 13.300], ["M9", 221.632, 13.300], ["M9", 210.832, 13.300], ["M9", 264.832, 13.300],
  ["M9", 318.832, 13.300], ["M9", 308.032, 13.300], ["M9", 38.032, 38.300], ["M9", 92.032, 38.300],
  ["M9", 146.032, 38.300], ["M9", 135.232, 38.300], ["M9", 189.232, 38.300], ["M9", 243.232, 38.300],
  ["M9", 232.432, 38.300], ["M9", 297.232, 38.300], ["M9", 286.432, 38.300], ["M9", 340.432, 38.300],
  ["M9", 16.432, 63.300], ["M9", 70.432, 63.300], ["M9", 59.632, 63.300], ["M9", 113.632, 63.300],
  ["M9", 167.632, 63.300], ["M9", 221.632, 63.300], ["M9", 210.832, 63.300], ["M9", 264.832, 63.300],
  ["M9", 318.832, 63.300], ["M9", 308.032, 63.300], ["M9", 38.032, 88.300], ["M9", 92.032, 88.300],
  ["M9", 146.032, 88.300], ["M9", 135.232, 88.300], ["M9", 189.232, 88.300], ["M9", 243.232, 88.300],
  ["M9", 232.432, 88.300], ["M9", 297.232, 88.300], ["M9", 286.432, 88.300], ["M9", 340.432, 88.300],
  ["M9", 16.432, 113.300], ["M9", 70.432, 113.300], ["M9", 59.632, 113.300], ["M9", 113.632, 113.300],
  ["M9", 167.632, 113.300], ["M9", 221.632, 113.300], ["M9", 210.832, 113.300], ["M9", 264.832, 113.300],
  ["M9", 318.832, 113.300], ["M9", 308.032, 113.300], ["M9", 38.032, 138.300], ["M9", 92.032, 138.300],
  ["M9", 146.032, 138.300], ["M9", 135.232, 138.300], ["M9", 189.232, 138.300], ["M9", 243.232, 138.300],
  ["M9", 232.432, 138.300], ["M9", 297.232, 138.300], ["M9", 286.432, 138.300], ["M9", 340.432, 138.300],
  ["M9", 16.432, 163.300], ["M9", 70.432, 163.300], ["M9", 59.632, 163.300], ["M9", 113.632, 163.300],
  ["M9", 167.632, 163.300], ["M9", 221.632, 163.300], ["M9", 210.832, 163.300], ["M9", 264.832, 163.300],
  ["M9", 318.832, 163.300], ["M9", 308.032, 163.300], ["M9", 38.032, 188.300], ["M9", 92.032, 188.300],
  ["M9", 146.032, 188.300], ["M9", 135.232, 188.300], ["M9", 189.232, 188.300], ["M9", 243.232, 188.300],
  ["M9", 232.432, 188.300], ["M9", 297.232, 188.300], ["M9", 286.432, 188.300], ["M9", 340.432, 188.300],
  ["M9", 16.432, 213.300], ["M9", 70.432, 213.300], ["M9", 59.632, 213.300], ["M9", 113.632, 213.300],
  ["M9", 167.632, 213.300], ["M9", 221.632, 213.300], ["M9", 210.832, 213.300], ["M9", 264.832, 213.300],
  ["M9", 318.832, 213.300], ["M9", 308.032, 213.300], ["M9", 38.032, 238.300], ["M9", 92.032, 238.300],
  ["M9", 146.032, 238.300], ["M9", 135.232, 238.300], ["M9", 189.232, 238.300], ["M9", 243.232, 238.300],
  ["M9", 232.432, 238.300], ["M9", 297.232, 238.300], ["M9", 286.432, 238.300], ["M9", 340.432, 238.300],
  ["M9", 16.432, 263.300], ["M9", 70.432, 263.300], ["M9", 59.632, 263.300], ["M9", 113.632, 263.300],
  ["M9", 167.632, 263.300], ["M9", 221.632, 263.300], ["M9", 210.832, 263.300], ["M9", 264.832, 263.300],
  ["M9", 318.832, 263.300], ["M9", 308.032, 263.300], ["M9", 38.032, 288.300], ["M9", 92.032, 288.300],
  ["M9", 146.032, 288.300], ["M9", 135.232, 288.300], ["M9", 189.232, 288.300], ["M9", 243.232, 288.300],
  ["M9", 232.432, 288.300], ["M9", 297.232, 288.300], ["M9", 286.432, 288.300], ["M9", 340.432, 288.300],
  ["M9", 16.432, 313.300], ["M9", 70.432, 313.300], ["M9", 59.632, 313.300], ["M9", 113.632, 313.300],
  ["M9", 167.632, 313.300], ["M9", 221.632, 313.300], ["M9", 210.832, 313.300], ["M9", 264.832, 313.300],
  ["M9", 318.832, 313.300], ["M9", 308.032, 313.300], ["M9", 38.032, 338.300], ["M9", 92.032, 338.300],
  ["M9", 146.032, 338.300], ["M9", 135.232, 338.300], ["M9", 189.232, 338.300], ["M9", 243.232, 338.300],
  ["M9", 232.432, 338.300], ["M9", 297.232, 338.300], ["M9", 286.432, 338.300], ["M9", 340.432, 338.300],
  ["M9", 16.432, 363.300], ["M9", 70.432, 363.300], ["M9", 59.632, 363.300], ["M9", 113.632, 363.300],
  ["M9", 167.632, 363.300], ["M9", 221.632, 363.300], ["M9", 210.832, 363.300], ["M9", 264.832, 363.300],
  ["M9", 318.832, 363.300], ["M9", 308.032, 363.300], ["M9", 38.032, 388.300], ["M9", 92.032, 388.300],
  ["M9", 146.032, 388.300], ["M9", 135.232, 388.300], ["M9", 189.232, 388.300], ["M9", 243.232, 388.300],
  ["M9", 232.432, 388.300], ["M9", 297.232, 388.300], ["M9", 286.432, 388.300], ["M9", 340.432, 388.300],
  ["M9", 16.432, 413.300], ["M9", 70.432, 413.300], ["M9", 59.632, 413.300], ["M9", 113.632, 413.300],
  ["M9", 167.632, 413.300], ["M9", 221.632, 413.300], ["M9", 210.832, 413.300], ["M9", 264.832, 413.300],
  ["M9", 318.832, 413.300], ["M9", 308.032, 413.300],
]
sources.VSS = [
  ["M9", 45.632, 13.300], ["M9", 34.832, 13.300], ["M9", 88.832, 13.300], ["M9", 142.832, 13.300],
  ["M9", 132.032, 13.300], ["M9", 196.832, 13.300], ["M9", 186.032, 13.300], ["M9", 240.032, 13.300],
  ["M9", 294.032, 13.300], ["M9", 283.232, 13.300], ["M9", 337.232, 13.300], ["M9", 13.232, 38.300],
  ["M9", 67.232, 38.300], ["M9", 121.232, 38.300], ["M9", 110.432, 38.300], ["M9", 164.432, 38.300],
  ["M9", 218.432, 38.300], ["M9", 207.632, 38.300], ["M9", 272.432, 38.300], ["M9", 261.632, 38.300],
  ["M9", 315.632, 38.300], ["M9", 45.632, 63.300], ["M9", 34.832, 63.300], ["M9", 88.832, 63.300],
  ["M9", 142.832, 63.300], ["M9", 132.032, 63.300], ["M9", 196.832, 63.300], ["M9", 186.032, 63.300],
  ["M9", 240.032, 63.300], ["M9", 294.032, 63.300], ["M9", 283.232, 63.300], ["M9", 337.232, 63.300],
  ["M9", 13.232, 88.300], ["M9", 67.232, 88.300], ["M9", 121.232, 88.300], ["M9", 110.432, 88.300],
  ["M9", 164.432, 88.300], ["M9", 218.432, 88.300], ["M9", 207.632, 88.300], ["M9", 272.432, 88.300],
  ["M9", 261.632, 88.300], ["M9", 315.632, 88.300], ["M9", 45.632, 113.300], ["M9", 34.832, 113.300],
  ["M9", 88.832, 113.300], ["M9", 142.832, 113.300], ["M9", 132.032, 113.300], ["M9", 196.832, 113.300],
  ["M9", 186.032, 113.300], ["M9", 240.032, 113.300], ["M9", 294.032, 113.300], ["M9", 283.232, 113.300],
  ["M9", 337.232, 113.300], ["M9", 13.232, 138.300], ["M9", 67.232, 138.300], ["M9", 121.232, 138.300],
  ["M9", 110.432, 138.300], ["M9", 164.432, 138.300], ["M9", 218.432, 138.300], ["M9", 207.632, 138.300],
  ["M9", 272.432, 138.300], ["M9", 261.632, 138.300], ["M9", 315.632, 138.300], ["M9", 45.632, 163.300],
  ["M9", 34.832, 163.300], ["M9", 88.832, 163.300], ["M9", 142.832, 163.300], ["M9", 132.032, 163.300],
  ["M9", 196.832, 163.300], ["M9", 186.032, 163.300], ["M9", 240.032, 163.300], ["M9", 294.032, 163.300],
  ["M9", 283.232, 163.300], ["M9", 337.232, 163.300], ["M9", 13.232, 188.300], ["M9", 67.232, 188.300],
  ["M9", 121.232, 188.300], ["M9", 110.432, 188.300], ["M9", 164.432, 188.300], ["M9", 218.432, 188.300],
  ["M9", 207.632, 188.300], ["M9", 272.432, 188.300], ["M9", 261.632, 188.300], ["M9", 315.632, 188.300],
  ["M9", 45.632, 213.300], ["M9", 34.832, 213.300], ["M9", 88.832, 213.300], ["M9", 142.832, 213.300],
  ["M9", 132.032, 213.300], ["M9", 196.832, 213.300], ["M9", 186.032, 213.300], ["M9", 240.032, 213.300],
  ["M9", 294.032, 213.300], ["M9", 283.232, 213.300], ["M9", 337.232, 213.300], ["M9", 13.232, 238.300],
  ["M9", 67.232, 238.300], ["M9", 121.232, 238.300], ["M9", 110.432, 238.300], ["M9", 164.432, 238.300],
  ["M9", 218.432, 238.300], ["M9", 207.632, 238.300], ["M9", 272.432, 238.300], ["M9", 261.632, 238.300],
  ["M9", 315.632, 238.300], ["M9", 45.632, 263.300], ["M9", 34.832, 263.300], ["M9", 88.832, 263.300],
  ["M9", 142.832, 263.300], ["M9", 132.032, 263.300], ["M9", 196.832, 263.300], ["M9", 186.032, 263.300],
  ["M9", 240.032, 263.300], ["M9", 294.032, 263.300], ["M9", 283.232, 263.300], ["M9", 337.232, 263.300],
  ["M9", 13.232, 288.300], ["M9", 67.232, 288.300], ["M9", 121.232, 288.300], ["M9", 110.432, 288.300],
  ["M9", 164.432, 288.300], ["M9", 218.432, 288.300], ["M9", 207.632, 288.300], ["M9", 272.432, 288.300],
  ["M9", 261.632, 288.300], ["M9", 315.632, 288.300], ["M9", 45.632, 313.300], ["M9", 34.832, 313.300],
  ["M9", 88.832, 313.300], ["M9", 142.832, 313.300], ["M9", 132.032, 313.300], ["M9", 196.832, 313.300],
  ["M9", 186.032, 313.300], ["M9", 240.032, 313.300], ["M9", 294.032, 313.300], ["M9", 283.232, 313.300],
  ["M9", 337.232, 313.300], ["M9", 13.232, 338.300], ["M9", 67.232, 338.300], ["M9", 121.232, 338.300],
  ["M9", 110.432, 338.300], ["M9", 164.432, 338.300], ["M9", 218.432, 338.300], ["M9", 207.632, 338.300],
  ["M9", 272.432, 338.300], ["M9", 261.632, 338.300], ["M9", 315.632, 338.300], ["M9", 45.632, 363.300],
  ["M9", 34.832, 363.300], ["M9", 88.832, 363.300], ["M9", 142.832, 363.300], ["M9", 132.032, 363.300],
  ["M9", 196.832, 363.300], ["M9", 186.032, 363.300], ["M9", 240.032, 363.300], ["M9", 294.032, 363.300],
  ["M9", 283.232, 363.300], ["M9", 337.232, 363.300], ["M9", 13.232, 388.300], ["M9", 67.232, 388.300],
  ["M9", 121.232, 388.300], ["M9", 110.432, 388.300], ["M9", 164.432, 388.300], ["M9", 218.432, 388.300],
  ["M9", 207.632, 388.300], ["M9", 272.432, 388.300], ["M9", 261.632, 388.300], ["M9", 315.632, 388.300],
  ["M9", 45.632, 413.300], ["M9", 34.832, 413.300], ["M9", 88.832, 413.300], ["M9", 142.832, 413.300],
  ["M9", 132.032, 413.300], ["M9", 196.832, 413.300], ["M9", 186.032, 413.300], ["M9", 240.032, 413.300],
  ["M9", 294.032, 413.300], ["M9", 283.232, 413.300], ["M9", 337.232, 413.300],
]
