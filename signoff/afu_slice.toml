include = "signoff/afu_slice.limits.toml"
design = "designs/afu_slice.json"

[vars]
build = "build/afu_slice"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/afu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afu_slice.sdc"]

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
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into four chains after global placement"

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
