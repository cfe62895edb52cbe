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

**Not signed off.** The slice has one routed, filled and extracted layout with
GDS and views (run `slice-6`, commit `48cf95a`), judged by one whole sign-off
run, which failed; the slice figures below come from it unless another run is
named. Its next layout (`slice-7`, flow of commit `22cd11a`: clock gates split
at their registers, a denser grid and supply pins, a repair stage on the
extracted route, an unbounded route) has reached the detailed route; its first
route was interrupted in its sixth pass at 272 router violations and was
restarted from its global route. The top RTL of commit `fbc925b` is placed on
the slice-6 views and has its own clock tree (run `top-8`); a trial route of
that tree without timing repair is the top's furthest stage. The top has no
GDS or sign-off run yet. RTL freeze has not been declared.

| Target | Limit | Measured | Run |
|---|---|---|---|
| workload rate (`bench_quads_per_kcycle`) | at least 3950 | 3701 (miss) | bench `test=workload`, seed 1, commit `49d5ed7` |
| longest hit (`bench_max_hit_cycles`) | at most 11 | 10 (seed 1); at most 11 on workload seeds 1 to 31 and stall seeds 1 to 20; 15 to 17 in the hot_slice run outside the bench (miss) | bench; sweeps in `runs/top-5.rst` |
| bench runs | all pass | 11 of 12 at the top (`answer_order` fails, listed), 35.1 s; 11 of 11 at the slice (not rerun) | `runs/bench-5.rst` |
| mutants | 85% of all, 70% of control | top 26 of 30 and 20 of 20 with the former order check in `answer_order` (the check fails while that run fails); slice 26 of 30 and 19 of 20 | `runs/bench-5.rst`, `runs/bench-4.rst` |
| coverage | 90% lines and branches | top 99.5% / 99.0%, slice 99.0% / 98.6% | `runs/bench-3.rst` |
| slice cells | about 26,000 (ceiling 52,000) | 27,076 synthesized, 30,491 after routing; 31,419 at global route in `slice-7` | `slice-6`, `slice-7` |
| top cells | about 14,000 (ceiling 28,000; sign-off allows 42,000 at synthesis) | 45,686 synthesized (miss) | `rtl-1` |
| slice setup at SS | met after extraction | -20.7 ps, 32 endpoints (miss); +14.9 ps after a trial of the repair stage without its route | `slice-6`, `slice-7` |
| slice hold at FF | met after extraction | -8.8 ps, 12 endpoints (miss); +0.7 ps in the same trial | `slice-6`, `slice-7` |
| slice compare and resolve margin | at least 60 ps at SS | 116.4 ps placed, 80.9 ps at a trial global route | `slice-3` |
| top setup at SS, placed | WNS no worse than -55 ps | -87.5 ps (miss; quad ports across the south row) | `top-8` |
| top outline | two rows of four slices, channels at most 12 um | 373.7 x 439.0 um, spine 106.4 um, channels 10.8 um; global route of the tree's database without overflow, M7 at 8.2% | `top-8` |
| top clock balance | spine and slice registers at one mean arrival | slices -15.9 ps at SS, +27.5 ps at FF; spine registers 610 to 699 ps at SS | `top-8` |
| SLVT share | at most 35% | slice 10.5% routed, top 13.5% placed | `slice-6`, `top-6` |
| slice starting utilization, aspect | 52%, 1:2 | 51.5%, 75.6 x 151.2 um core; 61.6% after routing | `slice-7`, `slice-6` |
| slice clock insertion and spread at SS | | 331.1 ps mean, 67.5 ps spread over 5,334 registers | `slice-6` |
| static IR drop | 1% slice, 2% top | slice 2.59% VDD, 2.57% VSS (miss); 0.64% and 0.56% by the flow's own analysis of the `slice-7` placement, not by sign-off; top not run | `slice-6`, `slice-7` |
| DRC, LVS, routing | clean | slice: 400 router violations, 7 DRC markers, 41 shorts (miss) | `slice-6` |
| equivalence | proved | slice netlist equal to its RTL, also after the clock-gate split | `slice-6`, `slice-7` |
| four-state reset simulation | no control output unknown | pass | `make checks-reset` |
| scan shift simulation | every chain | slice pass (4 chains, slice-6); top pass, 36 chains through the eight slices on the top-8 placement | `make checks-scan-top`, commit `02878e1` |

Open items and their reasons stand in `signoff/pending`.

## Using it

Tools: the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make test` | the landing checks: the testbench of both levels and its coverage through `signoff run --only lock,design,bench,coverage` (coverage since RTL freeze), mutants of both levels, the slice flow through global placement with its floorplan check and early sign-off, and the top's early sign-off on its synthesized netlist |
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
