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

![Placed slice](doc/images/afu_slice_placed.png)

The placed slice (run `slice-2`): tag ways and page table in the west and south
east columns, miss list at the north east, all ports on the south edge.

## Status

**Not signed off.** The RTL of both levels, the testbench, the protocol models,
the project's own checks and the flow exist at full size. The slice reaches its
clock tree and global route; its detailed route has not converged, so no level
has a routed database, GDS, IR analysis or full sign-off run yet. The top is
placed on a provisional slice abstract. Figures come from the runs named in
`runs/` on commit `d73e1bc` unless another is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| workload rate (`bench_quads_per_kcycle`) | at least 3950 | 3351 (miss) | bench `test=workload`, seed 1 |
| longest hit (`bench_max_hit_cycles`) | at most 11 | 10 (seed 1); 12 to 14 cycles on 8 of 31 workload seeds (miss) | bench; seed sweep in `runs/top-2.rst` |
| bench runs | all pass | 11 of 11 at the top, 11 of 11 at the slice | `make bench` |
| mutants | 85% of all, 70% of control | top 24 of 30 (miss), 19 of 20; slice 25 of 30 (miss; 26 before the top rework), 18 of 20 | `make mutants`, `runs/bench-2.rst` |
| coverage | 90% lines and branches | top 99.4% / 98.9%, slice 99.0% / 98.6% | `runs/bench-2.rst` |
| slice cells | about 26,000 (ceiling 52,000) | 27,082 synthesized | `slice-5` |
| top cells | about 14,000 (ceiling 28,000; sign-off allows 42,000 at synthesis) | 49,547 synthesized (miss) | `top-3` |
| slice setup at SS | WNS no worse than -55 ps at placement | +22.1 ps placed, +5.9 ps after the clock tree, -9.7 ps after repair at global route | `slice-5` |
| slice compare and resolve margin | at least 60 ps at SS | resolve 116.4 ps placed, 80.9 ps at a trial global route | `slice-3` |
| top setup at SS, placed | WNS no worse than -55 ps | -223.9 ps (-272.6 ps at global route) (miss) | `top-3` |
| top outline | two rows of four slices, channels at most 12 um | 354.7 x 428.2 um, spine 106.4 um, channels 10.8 um; global route without overflow | `top-3` |
| SLVT share | at most 35% | slice 10.8% after the tree, top 15.3% placed | `slice-5`, `top-3` |
| slice starting utilization, aspect | 52%, 1:2 | 51.4%, 75.6 x 151.2 um | `slice-2` |
| hold at FF | met | slice -7.5 ps after repair at global route | `slice-5` |
| four-state reset simulation | no control output unknown | pass | `make checks-reset` |
| scan shift simulation | every chain | slice pass (4 chains), top failed on `scan_out[32..35]` before the stitching fix, not rerun | `doc/checks.rst` |
| static IR drop | 1% slice, 2% top | not run | |
| DRC, LVS, routing | clean | slice detailed route stopped at 7,245 violations after its third pass | `slice-5` |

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
| `make slice-cts slice-route slice-final slice-views` | the slice's clock tree, routing, fill and GDS, and its views for the top |
| `make top-place top-report` | the top flow through placement on the slice abstract, with reports at placement and global route |
| `make top-cts top-route` | the top's clock tree and routing (first versions, not yet run through) |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, targets (`doc/checks.rst`) |
| `make signoff` | every level to GDS and its sign-off, then the own checks; it stops at the top, which has no final stage yet |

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
