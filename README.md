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

The routed slice (run `slice-13`): tag ways and page table in the west and south
east columns, miss list at the north east, all ports on the south edge.

## Status

**The slice (`afu_slice`) and its ECO revision are signed off on the present
RTL; the top and its ECO revision are not.** The RTL of `rtl-9`
(`runs/rtl-9.rst`) gives the design a bound on the hit latency of its own,
because the requirements' 11 cycles cannot be held for every arrival pattern
together with the rate target. A slice now takes a tag fill only in a cycle in
which the top reports that no claim can reach it, so fills never delay a quad,
and the allocator and the response stores rank quads and answers by their age
up to 31 cycles, so quads are claimed and answered in transfer order. The plan
derives 32 cycles from these rules for every hit whose port stays ready
(section hit latency bound). The testbench asserts that bound on every hit,
and that a hit that waits for nothing takes six cycles while fills and
replays run. On the RTL before, hits behind completions took 22 to 26 cycles
and such lone hits 7 cycles in about one of eight; now the longest measured is
17. `rtl-8` (`runs/rtl-8.rst`) before it mended five faults that tests at the
pins showed (the ports at reset, the rotating choices, the way of a miss, the
slice's rotating picks).

Both levels and both revisions are laid out on this RTL, and their sign-off
runs are recorded in `runs/slice-13.rst`, `runs/eco-5.rst`, `runs/top-25.rst`
and `runs/eco-7.rst`. The slice's run on commit `a6049d5` ends in SIGNOFF PASS
(29 checks passed, its figures in `runs/signoff.csv`): setup +8.6 ps at SS and
hold +0.6 ps at FF after extraction, power 49.2 mW, static drop 0.85% and
0.91% against 1%, DRC and LVS clean, equivalence, gate-level runs, coverage
and mutants. The top (`top-25`, flow and constraints of commit `c007c0b`) is
placed on the slice's final views, its
global route keeps M3 and M5 out of the channels and the slices' side margins,
and its response heads are clocked 25 ps after the spine's mean. Its sign-off
passes LVS, equivalence, structure, crossings, the slice master, corners,
parasitics, clocks, constraints, power (420.5 mW), the bench, coverage,
mutants and gate-level runs, and fails on setup at SS (-50.5 ps from
`q<c>_rsp_ready` into the response heads, -51.3 ps on their outputs), hold on
two port registers (-5.4 ps at FF, `q3_req_data[31]`), 57 slew pins at the
south output buffers and one driver 0.06 fF over its capacitance limit, a
static drop of 2.0086% on VSS against 2%, one route marker (a short with
`u_slice_5`'s obstruction), the listed cell count, the bench goals and the
die area (164,255 um2 against the 164,200 um2 frozen at RTL freeze, because
the floorplan sizes the spine from the slice's pins and `in_waiting` added a
row pair). DRC, run on its own, breaks one rule item only, M4.W.3 (4,439
markers on the slices' vias over their nested memory macros, whose metal
sign-off merges only at the slice level), which stands in the pending list as
a fault of the command.

The bench passes on both levels and both revisions with every run of its
lists, so sign-off now reads the workload run's goals, which stay outside the
requirements: 3,913 quads per 1000 cycles on warm tags against 3,950, and a
longest hit of 12 cycles against 11. Coverage passes on both levels, and the
mutants check meets its bars on both (26 of 30 each, `runs/bench-7.rst`). The
top's synthesized logic is 43,065 cells against sign-off's ceiling of 42,000,
1,022 more than before `rtl-9`, mostly in the wider age compares.

The functional ECO (a hit also needs the stored shading rate to be at least as
fine as the quad asks, under a new CONTROL bit) is a patch in `eco/` with its
bench patch. Its stages make the change inside one round of the incremental
global route and route the whole block again on its guides (`runs/eco-4.rst`).
The earlier route scripts, which held every other net as special wiring, stay
in `eco/` outside the make flow and ran last at commit `80d5c99` (`eco-3`). On
`slice-13` the ECO adds 119 cells and moves none, routes to no marker, and its
sign-off (`runs/eco-5.rst`) meets setup and hold, proves equivalence to the
patched RTL, is LVS and DRC clean, and passes the bench, coverage, mutants,
gate-level runs, power and IR. Its sign-off ends in SIGNOFF PASS (30 checks
passed, commit `29795fc`, its figures in `runs/signoff.csv`), so revision B of
the slice is signed off. On the top the ECO (`runs/eco-7.rst`) adds 82 cells
to `top-25`, moves none, and routes to the base's one marker. The patch's
register block is written as the circuit that the ECO builds, one-hot state
bits and all (commit `009da4c`, `runs/eco-6.rst`), so that equivalence proves
the layout register by register. The ECO's sign-off keeps the base's misses
and also fails its slice master check (the ECO slice's LEF no longer matches
the base slice's views that the top was placed on) and its levels check (the
ECO slice's passing report is older than the patch's register block).
`make handoff` wrote the views of `slice-13` and `top-25` at commit `d26d509`
(`build/handoff`, base revision only; the ECO levels were not handed off).

**RTL freeze** is declared on the RTL of commit `65216dc` (the response
store's age fix, `runs/rtl-1.rst`). Later RTL changes need a reason from a
report, a review finding or a failing test: the response head's hold mux
(`runs/rtl-3.rst`), the allocator's payload clock gates (`runs/rtl-4.rst`),
its shorter claim path, proved equal by `make formal` (`runs/rtl-5.rst`), the
mends of `rtl-8` and the hit bound of `rtl-9`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| peak rate on warm tags (`bench_quads_per_kcycle`) | at least 3950 | 3,913 on seed 1 (miss); 3,907 to 3,913 over seeds 1 to 5; frame workload 3,677, whose frame starts bound it at about 3,800 | sign-off of `slice-13` and `top-25`; `runs/bench-7.rst`; refusals in `runs/bench-6.rst` |
| longest hit (`bench_max_hit_cycles`) | at most 11 | 12 cycles in the workload run (miss); the design's own bound is 32 cycles (plan, hit latency bound), and the bench measures at most 17 (up to 16 in `hot_slice`, 11 to 14 in the workload over seeds 1 to 7, 13 to 17 with completions of the hit's slice one a cycle) | sign-off of `slice-13` and `top-25`; `runs/rtl-9.rst` |
| bench runs | all pass | every run on both levels and both revisions | sign-off of `slice-13`, `top-25`, `eco-5` and `eco-7`; `signoff run --only design,bench` on commit `d58d75d` |
| mutants | 85% of all, 70% of control | slice 26 of 30, 19 of 20 in control; top 26 of 30, 18 of 20 in control (pass) | `signoff run --only mutants` on commits `e8c6b51` (slice) and `3e1501c` (top), `runs/bench-7.rst` |
| coverage | 90% lines and branches | top 99.6% and 98.8%, slice 99.1% and 98.8% (pass) | sign-off of `slice-13` and `top-25` |
| slice cells | about 26,000 (ceiling 52,000) | 29,720 synthesized (sign-off's count) | `slice-13` sign-off |
| top cells | about 14,000 (ceiling 28,000; sign-off allows 42,000 at synthesis) | 48,331 synthesized, 43,065 logic cells (miss, over sign-off's ceiling by 1,065); 54,410 in `top-25`'s final database; by unit on `top-16`'s netlist: response FIFOs 21,572, allocator and claim buses 13,410, admission 3,558, issue windows 2,043, APB 1,810, port registers 1,088, answer lanes 958, other 2,133 | `top-25` sign-off; `make cells-by-unit` on `top-16` (plan, Sizes) |
| slice setup at SS | met after extraction | +8.6 ps | `slice-13` sign-off |
| slice hold at FF | met after extraction | +0.6 ps | `slice-13` sign-off |
| slice compare and resolve margin | at least 60 ps at SS | compare 228.0 ps, resolve 71.6 ps after extraction (pass) | `make checks-margin` on `slice-13`'s final database |
| top setup at SS, placed | WNS no worse than -55 ps | -0.6 ps after the placement's repair | `top-24` (not reported in `top-25`) |
| top setup at SS, global route | | -13.3 ps, TNS -230 ps, hold -8.6 ps after the repair and the second balance, no overflow, M7 at 14.8% | `top-25` |
| top setup and hold after extraction | met | func setup -50.5 ps at SS (242 endpoints, `q2_rsp_ready` into the response heads), outputs -51.3 ps at SS (239 endpoints, the heads to `q<c>_rsp_data`), hold -5.4 ps at FF on two endpoints (miss); `top-24`: -84.3 and -82.2 ps, hold met | `top-25` sign-off |
| top static IR drop | 2% | 2.0086% on VSS (miss by 0.0086 points), VDD within it | `top-25` sign-off |
| top outline | two rows of four slices, channels at most 12 um, at most 164,200 um2 | 373.68 x 439.56 um, 164,255 um2 (miss by 55 um2, the spine one row pair taller), channels 10.8 um; global route without overflow, M7 at 14.8% | `top-25` |
| top clock balance | spine and slice registers at one mean arrival | after the tree, against the final views, slices 5.4 ps early at SS and 17.2 ps late at FF; after routing, flat timing puts the slices' registers 27.5 ps before the spine's at SS, while sign-off's port budgets count from a mean 48 ps after the spine's (miss, cause not found) | `top-25`, `make checks-flat` |
| top routing, DRC, LVS | clean | LVS clean; 1 route marker, an M6 short of a net with `u_slice_5`'s obstruction at its east edge; DRC 4,439 markers, all M4.W.3 on the slices' vias over their nested memory macros, listed as a fault of the command | `top-25` sign-off |
| flat timing across the hierarchy | met in every corner and mode | func setup -72.8 ps at SS (the top's response paths), hold -15.6 ps at SS in both modes (`u_slice_<n>`'s shading request registers into the arbiter) and -5.4 ps at TT and FF (miss) | `make checks-flat` on `slice-13` and `top-25` |
| SLVT share | at most 35% | slice 9.6% (`slice-13` final); top 18.5% (`top-25` final), 11.1% of the whole unit | final reports, `make checks-targets` on `top-25` |
| slice starting utilization, aspect | 52%, 1:2 | 54.2% in the outline frozen at RTL freeze, 75.6 x 151.2 um core (miss) | `slice-13` |
| slice clock insertion at SS | | 321.7 ps mean over the slice's registers at SS, from its final report | `slice-13` |
| port-register skew | sign-off's bar | slice and top pass | `slice-13` and `top-25` sign-off |
| top power | reported | 420.5 mW at TT with the workload's activity, each slice counted at its own 49.2 mW | `top-25` sign-off |
| static IR drop | 1% slice, 2% top | slice 0.85% VDD, 0.91% VSS (pass); top as above | `slice-13` and `top-25` sign-off |
| DRC, LVS, routing | clean | slice: DRC and LVS clean, no router marker | `slice-13` sign-off |
| slew, capacitance, fanout | within Liberty's and the SDC's limits | slice: pass; top: 57 pins over the slew limit at SS, inputs of the south output buffers, and one driver at 46.14 fF against 46.08 fF (miss) | `slice-13` and `top-25` sign-off |
| equivalence | proved | both levels' netlists equal to their RTL after routing; the ECO top equal to the patched RTL | `slice-13`, `top-25` and `eco-7` sign-off |
| ECO slice (`afu_slice_eco`) | the same limits, at most 300 cells added or moved | no router or DRC marker, LVS clean, slew within the limit, setup +10.0 ps at SS and hold +0.7 ps at FF, equivalence to the patched RTL proved, 119 cells added and none moved; SIGNOFF PASS | `eco-5` sign-off |
| ECO top (`afu_top_eco`) | the same limits, at most 300 cells added or moved | 82 cells added, none moved, 1 route marker (the base's), setup -63.1 ps and hold -1.6 ps at FF at the final stage, equivalence to the patched RTL proved (miss, as the base) | `eco-7` |
| four-state reset simulation | no control output unknown | pass, with every control output read 1 ps after each reset falls | `make checks-reset` on the RTL of `rtl-9` |
| scan shift simulation | every chain | slice pass on `slice-13`'s final database (4 chains); top pass on `top-25`'s final database (36 chains) | `make checks-scan-slice`, `make checks-scan-top` |

Open items and their reasons stand in `signoff/pending`.

## Using it

Tools: the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make test` | the landing checks: the testbench of both levels and its coverage through `signoff run --only lock,design,bench,coverage` (coverage since RTL freeze), mutants of both levels, the slice flow through global placement with its floorplan check and early sign-off, and the top's early sign-off on its synthesized netlist |
| `make model` | the two Murphi models of the miss protocol (outside CI) |
| `make formal` | the proof that the allocator's outputs and registers equal those of its copy before `rtl-5` (outside CI; on the present RTL every stage is proved but `won`, which did not end within 45 minutes, `runs/rtl-10.rst`) |
| `make allocator-timing` | the allocator alone and that copy, synthesized at SS and timed at ideal clocks |
| `make slice-place slice-report` | the slice flow through detailed placement, with reports |
| `make slice-cts slice-route slice-final slice-views` | the slice's clock tree, global and detailed routing, fill and GDS, and its views for the top; `make slice-views-cts` writes early views from the clock tree's database |
| `make top-place top-report` | the top flow through placement on the slice abstract, with reports at placement and global route |
| `make top-cts top-global-route top-route top-eco top-final top-signoff` | the top's clock tree (with the scan chains ordered after it), global route with its repair, detailed route, repair on the extracted route by flavour swaps, final stage with the slice's GDS merged, and its sign-off (`top-25` ran through all of them, `runs/top-25.rst`) |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, targets, the slice's ECO margin (`doc/checks.rst`) |
| `make handoff` | the hand-off views of each level in `build/handoff` (database, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC per mode) with a manifest |
| `make cells-by-unit` | the top's cells by unit from its synthesized netlist and a routed database |
| `make eco-src eco-slice eco-slice-final eco-slice-signoff eco-slice-checks` | the ECO revision: the patches in `eco/` applied to a copy, the slice's ECO stage on its final database, its GDS, sign-off and own checks |
| `make signoff` | every level to GDS and its sign-off, then the own checks. It has not been run through in one go. The detailed routes took 21 minutes in `slice-13` (seven threads) and 47 minutes in `top-25` (eight threads, 20.9 GB at its peak) |

Trial settings, read from the environment: `ROUTE_END_ITERATION` bounds the
detailed route of either level (`slice-8` used 1, `top-9` 0),
`ECO_NEW_CELLS` sets whether the repair stage on the extracted route may add cells (1, the slice's default) or swaps flavours only (0, the top's default), and
`TOP_NO_SETUP_REPAIR=1` skips the top's setup repair after the tree. The
release flow sets none of them; the top's global route stage always repairs.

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
