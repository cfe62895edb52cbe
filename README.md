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

The routed slice (run `slice-10`): tag ways and page table in the west and south
east columns, miss list at the north east, all ports on the south edge.

## Status

**`afu_slice` is signed off; `afu_top` is not.** The slice's sign-off run
gives SIGNOFF PASS (run `slice10b-signoff`, slice flow and sign-off
configuration of commit `e8ac32f`): routed to zero markers in ten passes from
its floorplan, setup +5.7 ps at SS and hold +0.7 ps at FF after extraction,
DRC and LVS clean, IR drop 0.64% (`runs/slice-10.rst`). The same database
signs off again with the present RTL and bench (run `slice-11-signoff`, commit
`1ac2b68`, SIGNOFF PASS, recorded in `runs/signoff.csv`). The slice flow has
changed since and has not been run through again: its global route takes the
tree's non-default rule off every clock net (`runs/route-1.rst`), and its
repair stage on the extracted route is now a script shared with the top, which
on `slice-10`'s routed database makes exactly the swaps of `slice-10` (11 for
slew, 100 for hold, 12 for setup).

The present top RTL (`rtl-5`) is routed to zero markers for the first time in
run `top-20` (`runs/top-20.rst`). The tree stage now orders the top's scan
chains by clock gate and leaf buffer, which cut its hold buffers from 5,222 to
643 and the global route's database from 74,594 to 69,593 instances, and the
global route takes per-layer capacity adjustments (`runs/top-19.rst`). After
the repaired global route setup was -37.3 ps at SS with hold +15.0 ps, and the
detailed route ended clean by itself after seven passes in 1 hour 19 minutes
on eight threads, against two bounded passes of 36 to 52 minutes each that
left 4,566 violations in `top-15`. Extraction then put setup at -122.0 ps at
SS. The worst paths are the response data outputs and the response heads,
through port wires that the global route had left on M3 in the channels
between slices (`runs/top-21.rst`), and a global route that takes M3 and M5
out of the channels is the next step. The new repair stage on the extracted
route estimates setup at -6.1 ps and hold met, but its first route of the
touched nets stopped on a router error (DRT-1231). With the nets beside every
changed cell routed again as well, its rerun routed clean, but extraction then
read setup -312.5 ps at SS, because its slew repair had put weak buffers on
long port wires that the new route lengthened. That stage makes the top worse
as it stands, and no repaired top layout is signed off.
A sign-off run of the route without the repair (run `top-20`, final stage from
the route's database, checkout of commit `c02d358`) gives func setup -72.6 ps
at SS against -243.3 ps in `top-15`, output setup -106.3 ps at SS, hold
-12.2 ps at SS on three endpoints, shift removal -52.3 ps at SS, 247 slew pins
over the limit at SS (the same port wires), and met setup at TT and FF. LVS is
clean for the first time, and equivalence, structure, the RTL checks,
placement, grid, parasitics, corners and power pass. DRC finds one rule item
only, M4.W.3 (4,447 markers), on the slices' own macro-grid vias over their
nested memory macros, whose metal exists only in the macros' LEF views
(`runs/route-1.rst`). Its routing check had not ended when this was written.

The shift-mode reset constraints of `sdc-2` (`runs/sdc-2.rst`) give each reset
the scan inputs' budget against both clocks and keep the crossing bound to
`func`. Sign-off's timing on `top-15` then meets shift setup at every corner
(+4,164.4 ps at SS, was -212.8 ps) with every `func` figure unchanged, and
the flow's own mode shows the synchronizers' removal checks to hold repair.

The rate and latency goals cannot both be met by this structure: a bound of 11
cycles for every arrival pattern allows at most 3.5 quads a cycle with a
registered `req_ready` (the plan's section on the hit latency bound). The
peak rate on warm tags is 3,896 to 3,912 quads per 1000 cycles over 40 seeds.
No bound on a hit's latency is derived: completions that reach one slice one a
cycle halve its rate, and the allocator's turn among equally old quads can
fall on every tag fill, so one cluster's hits of that slice wait until the
completions end. The longest hit measured is 36 cycles, and 17 in traffic
without tag fills or page-table writes; of three admission attempts, the one
that holds 11 cycles in the bench takes 3,165 (`runs/rtl-6.rst`). Both stay
listed.

The functional ECO (a hit also needs the stored shading rate to be at least as
fine as the quad asks, under a new CONTROL bit) is a patch in `eco/` with its
bench patch. Its slice stage on `slice-10`'s final database adds 101 cells
and moves none, routes the touched nets in three groups to no router marker,
and its final stage gives setup +1.9 ps at SS, hold +0.7 ps at FF and a
resolve margin of 62.0 ps (`runs/eco-2.rst`). Its sign-off run fails: the
router does not check corner and end-of-line spacing against the wiring that
the ECO route holds, one route session let the reset net cross a tag macro,
the new flops break the slew limit, and the scan shift check fails on three
scan buffers that the placement stage moved (fixed in the scripts, not run
again). The top's part of the ECO (four flops) has a stage that was tried on
`top-15` only. `make handoff` writes the hand-off views of each level
(`runs/handoff-1.rst`, `doc/integration.rst`).

**RTL freeze** is declared on the RTL of commit `65216dc` (the response
store's age fix, `runs/rtl-1.rst`). Later RTL changes need a reason from a
report, a review finding or a failing test. Coverage runs in CI with the bench
from here on. Three changes followed. The response store's head takes
`rsp_ready` at a hold mux instead of a clock gate enable, because top-9's
sign-off timing failed that enable by 428 ps (`runs/rtl-3.rst`). A second
followed at commit `f2bea13`: the allocator's payload clock gates open in
every cycle in which their bus keeps no claim, without the quad selects,
because that enable was the top's worst endpoint at global route (-142.8 ps,
`runs/rtl-4.rst`). A third shortens the allocator's claim path without
changing any of its outputs or registers in any cycle, which `make formal`
proves: the window quads' path through the allocator alone goes from 958.6 to
696.0 ps at ideal clocks (`runs/rtl-5.rst`), and the placed top gains 95 ps
(`top-16`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| peak rate on warm tags (`bench_quads_per_kcycle`) | at least 3950 | 3,896 to 3,912 over seeds 1 to 40, 3907 on seed 1 (miss; on seed 1, 1,271 of 1,843 refused port cycles by the window room check, 572 by the run check); frame workload 3,633 to 3,709 (3,675 on seed 1), whose frame starts bound it at about 3,800 | bench `test=workload`, seeds 1 to 40, RTL of `5cb141a` with `3275f24` and `2d40ee0` merged (traffic in the interface specification's rate and latency figures); refusals of seed 1 in `runs/bench-6.rst` |
| longest hit (`bench_max_hit_cycles`) | at most 11 | 36, the longest measured, with no bound derived (miss; behind completions that reach the hit's slice one a cycle); the workload run 11 to 13 over seeds 1 to 40, 11 on seed 1; the listed `hot_slice` run 12 to 15 on seed 13 | 415 runs of the bench with scratch traffic, RTL of `5cb141a` with `3275f24` and `2d40ee0` merged (plan, hit latency bound); `runs/rtl-6.rst` |
| bench runs | all pass | top 15 of 16 items, the listed `hot_slice` run failing (hits of 12 to 15 cycles); slice 14 of 14 | `.ci/run` on commit `e54a849`, four pinned cores, 32 min |
| mutants | 85% of all, 70% of control | slice passes; top listed, since every run must pass with no mutant in while `hot_slice` fails; on the other eleven runs 26 of 30 (86.7%) and 20 of 20 in control logic | `.ci/run` on commit `e54a849`; `runs/bench-6.rst` |
| coverage | 90% lines and branches | slice passes; top listed for the same reason; 99.4% of lines and 98.3% of branches on the other eleven runs | `.ci/run` on commit `e54a849`; `runs/bench-6.rst` |
| slice cells | about 26,000 (ceiling 52,000) | 27,076 synthesized (sign-off's count), 31,596 after routing | `slice-10` sign-off |
| top cells | about 14,000 (ceiling 28,000; sign-off allows 42,000 at synthesis) | 46,572 synthesized (response FIFOs 21,572, allocator and claim buses 13,410, admission 3,558, issue windows 2,043, APB 1,810, port registers 1,088, answer lanes 958, other 2,133), 49,821 placed (miss); 53,761 routed in `top-20` (SLVT 15.7%), against 59,406 in `top-15` | `make cells-by-unit` on `top-16`'s netlist, `top-18`, `top-20` final stage (plan, Sizes) |
| slice setup at SS | met after extraction | +5.7 ps (shift +1,703 ps) | `slice-10` sign-off (`slice10b-signoff`, commit `e8ac32f`) |
| slice hold at FF | met after extraction | +0.7 ps (SS +11.1 ps) | `slice-10` sign-off |
| slice compare and resolve margin | at least 60 ps at SS | compare 268.7 ps, resolve 94.4 ps after extraction | `make checks-margin` on `slice-10`'s final database |
| top setup at SS, placed | WNS no worse than -55 ps | -48.3 ps, TNS -1,968 ps on the spread spine; `top-16` -24.2 ps, TNS -2,131 ps | `top-18` (RTL of `rtl-5`, `slice-10`'s views), `top-16` |
| top setup at SS, global route | | -37.3 ps, TNS -5,207 ps, hold +15.0 ps after the repair, no overflow (before it -61.1 ps); `top-18` -47.6 ps | `top-20` |
| top setup and hold after extraction | met | func: setup -72.6 ps at SS (502 of 18,756 endpoints, `q1_rsp_ready` into the response heads), output setup -106.3 ps at SS and -27.8 ps at TT, hold -12.2 ps at SS on three endpoints; setup at TT and FF and hold at FF met; shift: removal -52.3 ps at SS at the reset synchronizer, shift setup met (miss; the route without its repair stage) | `top-20` sign-off of the route without repair (RTL of `rtl-5`, final stage from commit `c02d358`) |
| top static IR drop | 2% | 1.45% VDD, 1.87% VSS (pass) | `top-15` sign-off |
| top outline | two rows of four slices, channels at most 12 um | 373.7 x 439.0 um, spine 106.4 um (21.9% filled), channels 10.8 um; global route without overflow, M7 at 13.5% | `top-15`, `make checks-targets` |
| top clock balance | spine and slice registers at one mean arrival | routed: spine registers 575.6 to 664.4 ps at SS (mean 626.2 ps, 8,524 registers), slice clock pins 273.6 to 281.6 ps; after the tree, slices later by -21.8 ps at SS and 24.0 ps at FF, no gated branch more than 13.2 ps before the ungated mean | `top-20` |
| top routing, DRC, LVS | clean | `top-20`: no router marker after seven passes, LVS clean (traced to the cells' pins), DRC 4,447 markers all M4.W.3 on the slices' vias over nested macros (miss), sign-off's routing check had not ended; `top-15`: 7,073 DRC markers in 14 rule items | `top-20` sign-off of the route without repair, `top-15` sign-off |
| flat timing across the hierarchy | met in every corner and mode | func SS setup -243.3 ps, hold +8.5 ps; func FF setup -52.7 ps; shift SS setup +355.4 ps and removal -65.6 ps with shift reset constraints that were then withdrawn (miss; `top-15` has no setup repair and no removal padding) | `scripts/flat_timing.tcl` of `sdc-1` on `slice-10` and `top-15` |
| SLVT share | at most 35% | slice 10.0% routed, top 11.5% routed, 10.3% of the whole unit | `slice-10`, `top-15` (`make checks-targets`) |
| slice starting utilization, aspect | 52%, 1:2 | 51.5%, 75.6 x 151.2 um core; 63.9% after routing | `slice-10` (floorplan of `slice-8`'s netlist) |
| slice clock insertion and spread at SS | | 295.1 ps mean, 35.5 ps spread over 5,334 registers | `slice-10` |
| port-register skew | sign-off's bar | slice 19.7 ps; top 48.1 ps (clock skew 77.4 ps over 8,524 registers at SS) | `slice-10` sign-off, `top-15` sign-off |
| top power | reported | 412.3 mW at TT with the bench's activity, 389.4 mW of it the slices' macros | `top-15` sign-off |
| static IR drop | 1% slice, 2% top | slice 0.64% (4.5 mV) | `slice-10` sign-off |
| DRC, LVS, routing | clean | slice: DRC and LVS clean, no router marker | `slice-10` sign-off |
| slew, capacitance, fanout | within Liberty's and the SDC's limits | slice: pass | `slice-10` sign-off |
| equivalence | proved | slice netlist equal to its RTL after routing | `slice-10` sign-off |
| four-state reset simulation | no control output unknown | pass | `make checks-reset`, commit `f2bea13` |
| scan shift simulation | every chain | slice pass on the `slice-10` final database (4 chains of 1,333 and 1,334 flops); top pass, 36 chains on the `top-20` global route's database (chains ordered after the tree) with `slice-10`'s inside | `make checks-scan-slice` (commit `fb39402` on `slice-10`), `make checks-scan-top` on `top-20` |

Open items and their reasons stand in `signoff/pending`.

## Using it

Tools: the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3, and Debian's `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make test` | the landing checks: the testbench of both levels and its coverage through `signoff run --only lock,design,bench,coverage` (coverage since RTL freeze), mutants of both levels, the slice flow through global placement with its floorplan check and early sign-off, and the top's early sign-off on its synthesized netlist |
| `make model` | the two Murphi models of the miss protocol (outside CI) |
| `make formal` | the proof that the allocator's outputs and registers equal those of its copy before `rtl-5` (outside CI) |
| `make allocator-timing` | the allocator alone and that copy, synthesized at SS and timed at ideal clocks |
| `make slice-place slice-report` | the slice flow through detailed placement, with reports |
| `make slice-cts slice-route slice-final slice-views` | the slice's clock tree, global and detailed routing, fill and GDS, and its views for the top; `make slice-views-cts` writes early views from the clock tree's database |
| `make top-place top-report` | the top flow through placement on the slice abstract, with reports at placement and global route |
| `make top-cts top-global-route top-route top-eco top-final top-signoff` | the top's clock tree (with the scan chains ordered after it), global route with its repair, detailed route, repair on the extracted route with the touched nets routed again, final stage with the slice's GDS merged, and its sign-off (`top-20` ran through the final stage; its repair stage left setup worse, `runs/top-20.rst`) |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, targets, the slice's ECO margin (`doc/checks.rst`) |
| `make handoff` | the hand-off views of each level in `build/handoff` (database, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC per mode) with a manifest |
| `make cells-by-unit` | the top's cells by unit from its synthesized netlist and a routed database |
| `make eco-src eco-slice eco-slice-final eco-slice-signoff eco-slice-checks` | the ECO revision: the patches in `eco/` applied to a copy, the slice's ECO stage on its final database, its GDS, sign-off and own checks |
| `make signoff` | every level to GDS and its sign-off, then the own checks; with the default, unbounded routes it takes many hours on this machine and has not been run through in one go |

Trial settings, read from the environment: `ROUTE_END_ITERATION` bounds the
detailed route of either level (`slice-8` used 1, `top-9` 0),
`ECO_NEW_CELLS` sets whether the repair stage on the extracted route may add cells (the default of both levels is 1; 0 swaps flavours only), and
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
