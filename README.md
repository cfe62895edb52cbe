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

**Not signed off.** The RTL of both levels, the testbench, the protocol models
and the flow through placement exist at full size; routing, the clock trees and
the full sign-off run have not been done. Figures below come from the runs named
in `runs/` on the commit that carries this README, unless another commit is
named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| workload rate (`bench_quads_per_kcycle`) | at least 3950 | 3454 (miss) | bench `test=workload`, seed 1 |
| longest hit (`bench_max_hit_cycles`) | at most 11 | 11 (seed 1); 12 on some other seeds | bench, seed sweep in `runs/bench-1.rst` |
| bench runs | all pass | 11 of 11 on the RTL | `make bench` |
| slice cells | about 26,000 (ceiling 52,000) | 27,624 synthesized | `slice-2` |
| top cells | about 14,000 (ceiling 28,000) | about 31,000 (generic synthesis, slice as black box) | `runs/bench-1.rst` |
| slice setup at SS, placed | WNS no worse than -55 ps | +9.2 ps (-74.7 ps at trial global route) | `slice-2` |
| top setup at SS, placed | WNS no worse than -55 ps | -551.8 ps (miss) | `top-1` |
| top outline | two rows of four slices, channels at most 12 um | 354.7 x 428.2 um, spine 106.4 um for 2,293 crossing wires | `top-1` |
| slice SLVT share | at most 35% | 21.5% | `slice-2` |
| slice starting utilization, aspect | 52%, 1:2 | 51.4%, 75.6 x 151.2 um | `slice-2` |
| hold at FF | met | not repaired yet (-9.5 ps ideal clocks, slice) | `slice-2` |
| static IR drop | 1% slice, 2% top | not run | |
| DRC, LVS, routing | clean | not run | |

Open items and their reasons stand in `signoff/pending`.

## Using it

Tools: the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make test` | the landing checks: the testbench through `signoff run --only lock,design,bench`, mutants, the slice flow through global placement with its floorplan check and early sign-off, and the top's early sign-off on its synthesized netlist |
| `make model` | the two Murphi models of the miss protocol (outside CI) |
| `make slice-place slice-report` | the slice flow through detailed placement, with reports |
| `make top-place top-report` | the top flow through placement on the slice abstract |

CI runs `.ci/run`, which calls `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/lib`, `rtl/slice`, `rtl/top` | SystemVerilog RTL, one module per file |
| `rtl/macros` | behavioural models of the three SRAM macros |
| `model` | reference model (SystemVerilog package) and the Murphi models |
| `tb` | self-checking top-level testbench |
| `constraints` | SDC of each level, modes `func` and `shift` |
| `flow` | ORFS synthesis settings and the project's floorplan, grid and placement stages |
| `designs`, `signoff` | sign-off configurations and the locked limits |
| `scripts` | the project's own floorplan and scan check |
| `doc` | plan, interface specification, design review, protocol models, integration notes |
| `runs` | table of runs and a record of each run that decided something |
