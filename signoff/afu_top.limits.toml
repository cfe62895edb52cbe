# hornfels-afu top: crossbars, arbiters, APB bridge and eight afu_slice blocks
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the estimated 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"               # top signals route up to M7; M8 and M9 carry power

[timing]
max_delay_ns = 1.111           # bound on any crossing or asynchronous input: one main clock period

[[timing.clock]]               # scan shift: every clock at 100 MHz
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]               # main clock, 900 MHz
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]               # APB clock, 100 MHz, asynchronous to clk
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]                # quad request and response ports of the four clusters
name = "q*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]                # shading request and completion ports
name = "sh_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]                # APB, half the pclk period
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]                # every port in every mode: a mid-size driver outside, a short wire and a gate
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]                       # peak sustained rate at the four request ports on warm tags, quads per 1000 cycles
figure = "bench_quads_per_kcycle"
min = 3950

[[goal]]                       # longest hit, request handshake to response valid, in cycles
figure = "bench_max_hit_cycles"
max = 11

[[goal]]                       # outline frozen at RTL freeze: two rows of four slices about the spine
figure = "die_area_um2"
max = 164200
