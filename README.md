# hornfels-afu

hornfels-afu is the foveated texture-space shading atlas fetch unit of a headset
GPU. It answers texel-address lookups for four shader clusters: each cluster
sends one quad of four pixels a cycle on a 128-bit request port and gets one
24-bit texel address per pixel on a 112-bit response port. A fixed GF(2)-linear
hash spreads the quads over eight identical slices (`afu_slice`, hardened once),
each with a four-way tag store, a page table, a pending-miss table that merges
repeat misses into one shading request, and a miss list from which a walker
replays the waiting quads after completion. The top (`afu_top`) holds the issue
windows, allocator, admission, response FIFOs, shading arbiter and the APB
bridge in a spine between two rows of four slices. ASAP7, 900 MHz, 48 SRAM
macros.

![Routed slice](doc/images/afu_slice_routed.png)

The routed slice (run `slice-6`): tag ways and page table in the west and south
east columns, miss list at the north east, all ports on the south edge.

## Status

**Not signed off.** The slice has been routed (with 400 router violations left
by a bounded route), filled, extracted, streamed to GDS and judged by one whole
sign-off run, which failed. The top is placed on the slice's final views; its
clock tree, routing, GDS and sign-off have not been run. RTL freeze has not
been declared. Slice figures come from run `slice-6` and top figures from
`top-4` and `top-6`, on commit `48cf95a`; the bench figures are from the present top RTL (runs `top-5`),
two RTL commits after the placed top netlist.

| Target | Limit | Measured | Run |
|---|---|---|---|
| workload rate (`bench_quads_per_kcycle`) | at least 3950 | 3701 (miss) | bench `test=workload`, seed 1 |
| longest hit (`bench_max_hit_cycles`) | at most 11 | 10 (seed 1); at most 11 on workload seeds 1 to 31 and stall seeds 1 to 20; 15 to 17 in the hot_slice run outside the bench (miss) | bench; sweeps in `runs/top-5.rst` |
| bench runs | all pass | 11 of 11 at the top, 11 of 11 at the slice | `make bench` |
| mutants | 85% of all, 70% of control | top 23 of 30 on the present RTL (miss); slice 26 of 30 | `make mutants` on the present RTL |
| coverage | 90% lines and branches | top 99.5% / 99.0%, slice 99.0% / 98.6% | `runs/bench-3.rst` |
| slice cells | about 26,000 (ceiling 52,000) | 27,076 synthesized, 30,491 after routing | `slice-6` |
| top cells | about 14,000 (ceiling 28,000; sign-off allows 42,000 at synthesis) | 45,478 synthesized (miss) | `top-5` |
| slice setup at SS | met after extraction | -20.7 ps, 32 endpoints (miss) | `slice-6` |
| slice hold at FF | met after extraction | -8.8 ps, 12 endpoints (miss) | `slice-6` |
| slice compare and resolve margin | at least 60 ps at SS | 116.4 ps placed, 80.9 ps at a trial global route | `slice-3` |
| top setup at SS, placed | WNS no worse than -55 ps | -130.0 ps on the final slice views (miss) | `top-6` |
| top outline | two rows of four slices, channels at most 12 um | 373.7 x 439.0 um, spine 106.4 um, channels 10.8 um; global route without overflow, M7 at 5% | `top-6` |
| SLVT share | at most 35% | slice 10.5% routed, top 13.5% placed | `slice-6`, `top-6` |
| slice starting utilization, aspect | 52%, 1:2 | 51.4%, 75.6 x 151.2 um core; 61.6% after routing | `slice-2`, `slice-6` |
| slice clock insertion and spread at SS | | 331.1 ps mean, 67.5 ps spread over 5,334 registers | `slice-6` |
| static IR drop | 1% slice, 2% top | slice 2.59% VDD, 2.57% VSS at the miss-list macro (miss); top not run | `slice-6` |
| DRC, LVS, routing | clean | slice: 400 router violations, 7 DRC markers, 41 shorts (miss) | `slice-6` |
| equivalence | proved | slice netlist equal to its RTL | `slice-6` |
| four-state reset simulation | no control output unknown | pass | `make checks-reset` |
| scan shift simulation | every chain | slice pass (4 chains), top not rerun since the stitching fix | `doc/checks.rst` |

Open items and their reasons stand in `signoff/pending`.

## Using it

Tools: the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make test` | the landing checks: the testbench of both levels through `signoff run --only lock,design,bench`, mutants of both levels, the slice flow through global placement with its floorplan check and early sign-off, and the top's early sign-off on its synthesized netlist |
| `make model` | the two Murphi models of the miss protocol (outside CI) |
| `make slice-place slice-report` | the slice flow through detailed placement, with reports |
| `make slice-cts slice-route slice-final slice-views` | the slice's clock tree, global and detailed routing, fill and GDS, and its views for the top |
| `make top-place top-report` | the top flow through placement on the slice abstract, with reports at placement and global route |
| `make top-cts top-route top-final top-signoff` | the top's clock tree, routing, final stage with the slice's GDS merged, and its sign-off (not yet run through) |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, targets (`doc/checks.rst`) |
| `make signoff` | every level to GDS and its sign-off, then the own checks (the top's route and final stages have not yet been run through) |

CI runs `.ci/run`, which calls `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/lib`, `rtl/slice`, `rtl/top` | SystemVerilog RTL, one module per file |
| `rtl/macros` | behavioural models of the three SRAM macros |
| `model` | reference model (SystemVerilog package) and the Murphi models |
| `tb` | self-checking top-level testbench, also run at each slice instance |
| `constraints` | SDC of each level, modes `func` and `shift` |
| `flow` | ORFS synthesis settings and the project's floorplan, grid, placement, clock tree, routing and view stages |
| `designs`, `signoff` | sign-off configurations and the locked limits |
| `scripts` | the project's own checks: floorplan, scan shift, four-state reset, flat timing, targets |
| `doc` | plan, interface specification, design review, protocol models, integration notes |
| `runs` | table of runs and a record of each run that decided something |
