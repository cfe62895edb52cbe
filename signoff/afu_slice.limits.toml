# hornfels-afu slice, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the estimated 26,000 cells of one slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M5"               # slice signals route up to M5

[power.macro_mw]               # macro power assumed for IR analysis
fakeram7_256x34 = 4.0          # tag way
fakeram7_256x32 = 3.0          # page table
fakeregfile_128x64 = 5.0       # miss list

[timing]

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

[[goal]]                       # outline frozen at RTL freeze: the 1:2 slice at 52% starting utilization
figure = "die_area_um2"
max = 12430
