include = "signoff/afu_top.limits.toml"
design = "designs/afu_top.json"

[vars]
build = "build/afu_top"
slice_views = "build/afu_top/provisional"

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
