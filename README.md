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

The routed slice (run `slice-12`): tag ways and page table in the west and south
east columns, miss list at the north east, all ports on the south edge.

## Status

**Neither level is signed off on the present RTL.** The RTL of `rtl-8`
(`runs/rtl-8.rst`) mends five faults that tests at the pins showed: the ports
now follow the asynchronous assertion of their resets, the admission's choice
of one port, the allocator's replay grants and its order among equally old
quads rotate past the one chosen, two misses of one set no longer get the same
way, and the slice's request, tag-fill and walker picks start above the entry
taken last, so that no entry waits for more than 31 others. Each fault has a
step in the testbench that fails on the earlier RTL, except the allocator's
order among equally old quads, for which no traffic was found that tells the
two orders apart. The figures below name their runs: `slice-12` was signed
off with the configuration of commit `f165018`, `eco-4` ran the ECO scripts
of commit `822583b`, and `top-23` ran the flow of commit `8dee092` and was
signed off with the configuration of commit `d6b8f98`.

The slice of that RTL is laid out again in its outline frozen at RTL freeze
(run `slice-12`, `runs/slice-12.rst`), at a starting utilization of 54.6%
instead of 52%, since the mends added 9% of cell area. With the tree's
double spacing off the clock nets its detailed route ended clean in 20
minutes on eight threads (`slice-10`: 5 hours 57 minutes), and the repair on
the extracted route now adds hold buffers and routes their nets again. Its
sign-off run gives setup +13.1 ps at SS and hold +0.06 ps at FF after
extraction, no router marker, DRC and LVS clean, and passes equivalence,
structure, crossings, clocks, constraints, electrical and grid; power and IR
could not run, since their activity comes from the listed workload run, so
the slice's IR drop on this layout is not judged. The ECO's resolve margin is
30.4 ps at SS against 60 ps, behind a chain of slew buffers on one stage-3
register's fanout. The scan shift and four-state reset simulations pass.

The top of that RTL is laid out on `slice-12` in run `top-23`
(`runs/top-23.rst`). Its predecessor `top-22` (`runs/top-22.rst`) placed the
top on the slice's tree-stage views, whose obstructions end up to 1 um inside
the routed slice's shapes, and its router ran port wires on M3 in those
margins. Sign-off's LVS found six shorts there. The tree stage now blocks the
margins over every slice and fails on any routed wire in them, and `top-23`
ran the tree and every later stage again on `top-22`'s placement. Its global
route has no overflow (M7 at 10.65%) and reads setup -64.0 ps at SS with hold
+15.0 ps. The detailed route left 16 markers after 20 passes in 68 minutes on
seven threads, all short jogs into the blocked margins, and LVS is clean. The
repair on the extracted route now swaps flavours only, since its buffers and
new route had made setup worse twice. The final stage reads setup -145.6 ps at
SS (`q1_rsp_ready` into the response heads), hold -1.8 ps at FF and 97 slew
pins over the limit. Its sign-off run fails on setup (-122.4 ps at SS on those paths, -115.8 ps on
the response data outputs), hold at FF (-9.9 ps on two scan inputs into
`u_slice_0`), 97 slew pins at the south port buffers and the 16 route
markers, besides the listed cell count and bench items. LVS, equivalence, structure, crossings, clocks, exceptions and
constraints pass. DRC breaks one rule item only, M4.W.3, on the slices' vias
over their nested memory macros, whose metal the command merges into the
slice's own DRC but not into the top's. That item stands in
`signoff/pending` as a fault of the command, with the slice's clean DRC of the
same GDS in its place. The macros check finds the tree-stage views'
obstructions in the database's slice master, which the tree stage now
replaces. Power and IR could not run. The scan shift of all 36 chains passes
on this layout.

The bench passes on both levels except two listed runs: `hot_slice` (20 hits
of 12 to 16 cycles) and, since the allocator's order among equally old quads
changed, the workload run (one hit of 12 cycles in 86,323). Because the
workload run gives sign-off its activity, the power and IR checks of each
level cannot run while it fails, and coverage and mutants cannot be judged.
The top's synthesized logic is 42,043 cells against sign-off's ceiling of
42,000. The rate and latency goals cannot both be met by this structure: a
bound of 11 cycles for every arrival pattern allows at most 3.5 quads a cycle
with a registered `req_ready`, and no bound on a hit's latency is derived (the
plan's section on the hit latency bound). The peak rate on warm tags is 3,913
quads per 1000 cycles on seed 1 of the workload run.

The functional ECO (a hit also needs the stored shading rate to be at least as
fine as the quad asks, under a new CONTROL bit) is a patch in `eco/` with its
bench patch, refreshed on the present RTL. Its stages now make the change
inside one round of the incremental global route and route the whole block
again on its guides (`runs/eco-4.rst`). The earlier route scripts, which held every other net as special wiring, stay in `eco/` outside the make flow, and ran last at commit `80d5c99` (`eco-3`). On `slice-12` the ECO adds 119 cells
(16 slew buffers and 2 hold buffers among them) and moves none, and its
sign-off meets setup (+13.7 ps at SS) and hold (+0.5 ps at FF), proves
equivalence, is LVS and DRC clean with no router marker and no slew miss, and
fails only on the base revision's listed workload hit and the checks that
wait on it. The top's ECO round on `top-22` was stopped, since that base holds the
shorts. Its round on `top-23` routed to 25 markers, as the base's margins
leave, and its final stage and sign-off are not in this landing. `make handoff`
wrote the hand-off views of `slice-12` and `top-23` at commit `d6b8f98`, with
the timing models in `func` (`doc/integration.rst`).

**RTL freeze** is declared on the RTL of commit `65216dc` (the response
store's age fix, `runs/rtl-1.rst`). Later RTL changes need a reason from a
report, a review finding or a failing test. Coverage runs in CI with the bench
from here on. Four changes followed. The response store's head takes
`rsp_ready` at a hold mux instead of a clock gate enable, because top-9's
sign-off timing failed that enable by 428 ps (`runs/rtl-3.rst`). A second
followed at commit `f2bea13`: the allocator's payload clock gates open in
every cycle in which their bus keeps no claim, without the quad selects,
because that enable was the top's worst endpoint at global route (-142.8 ps,
`runs/rtl-4.rst`). A third shortens the allocator's claim path without
changing any of its outputs or registers in any cycle, which `make formal`
proves: the window quads' path through the allocator alone goes from 958.6 to
696.0 ps at ideal clocks (`runs/rtl-5.rst`), and the placed top gains 95 ps
(`top-16`). A fourth, `rtl-8`, mends the faults that tests at the pins found
(`runs/rtl-8.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| peak rate on warm tags (`bench_quads_per_kcycle`) | at least 3950 | 3,913 on seed 1 (miss); 3,896 to 3,912 over seeds 1 to 40 on the RTL before the allocator's order among equals changed; frame workload 3,633 to 3,709 there, whose frame starts bound it at about 3,800 | bench `test=workload` seed 1 on commit `1f53e3f` (`runs/rtl-8.rst`); seeds 1 to 40 on the RTL of `5cb141a` with `3275f24` and `2d40ee0` merged (plan, rate figures); refusals in `runs/bench-6.rst` |
| longest hit (`bench_max_hit_cycles`) | at most 11 | no bound derived (miss); in the bench 16 cycles in the listed `hot_slice` run and 12 in the listed workload run, 11 to 14 in the workload's peak traffic over seeds 1 to 40; 36 measured behind completions one a cycle on the RTL before the allocator's order among equals changed | bench on commit `1f53e3f` (`runs/rtl-8.rst`); 415 runs with scratch traffic (plan, hit latency bound) |
| bench runs | all pass | top 14 of 16 items, the listed `hot_slice` and workload runs failing on hits over 11 cycles; slice 14 of 15 items, the listed workload run failing on the same hit | `signoff run --only design,bench` on commit `1f53e3f`; `slice-12` sign-off |
| mutants | 85% of all, 70% of control | listed on both levels, since every run must pass with no mutant in while the workload run fails; the slice passed on its earlier list, and the top had 26 of 30 (86.7%) and 20 of 20 in control logic on the eleven runs of `bench-6` | CI of commit `5cb141a`; `runs/bench-6.rst` |
| coverage | 90% lines and branches | listed on both levels for the same reason; the slice passed on its earlier list, the top had 99.4% of lines and 98.3% of branches on the eleven runs of `bench-6` | CI of commit `5cb141a`; `runs/bench-6.rst` |
| slice cells | about 26,000 (ceiling 52,000) | 29,984 synthesized (sign-off's count) | `slice-12` sign-off |
| top cells | about 14,000 (ceiling 28,000; sign-off allows 42,000 at synthesis) | 46,897 synthesized, 42,043 logic cells (miss, over sign-off's ceiling by 43); 54,213 placed in `top-23`; by unit on `top-16`'s netlist: response FIFOs 21,572, allocator and claim buses 13,410, admission 3,558, issue windows 2,043, APB 1,810, port registers 1,088, answer lanes 958, other 2,133 | `top-23` sign-off; `make cells-by-unit` on `top-16` (plan, Sizes) |
| slice setup at SS | met after extraction | +13.1 ps (shift +1,702 ps) | `slice-12` sign-off |
| slice hold at FF | met after extraction | +0.06 ps (SS +12.6 ps); +0.7 ps in `slice-10` | `slice-12` sign-off |
| slice compare and resolve margin | at least 60 ps at SS | compare 204.8 ps, resolve 30.4 ps after extraction (miss; a chain of eight slew buffers on `u_lookup.s3_cluster`'s fanout) | `make checks-margin` on `slice-12`'s final database |
| top setup at SS, placed | WNS no worse than -55 ps | -48.3 ps, TNS -1,968 ps on the spread spine; `top-16` -24.2 ps, TNS -2,131 ps | `top-18` (RTL of `rtl-5`, `slice-10`'s views), `top-16` |
| top setup at SS, global route | | -64.0 ps, TNS -6,983 ps, hold +15.0 ps after the repair, no overflow, M7 at 10.65% (before it -65.9 ps) | `top-23` |
| top setup and hold after extraction | met | func setup -122.4 ps at SS (542 endpoints, `q1_rsp_ready` into the response heads) and -20.3 ps at TT, outputs -115.8 ps at SS and -31.1 ps at TT, hold -9.9 ps at FF on two scan inputs into `u_slice_0`, shift setup and removal met (miss) | `top-23` sign-off |
| top static IR drop | 2% | 1.45% VDD, 1.87% VSS (pass) | `top-15` sign-off |
| top outline | two rows of four slices, channels at most 12 um | 373.7 x 439.0 um, spine 106.4 um (20.8% filled), channels 10.8 um; global route without overflow, M7 at 10.65% | `top-23`, `make checks-targets` |
| top clock balance | spine and slice registers at one mean arrival | after the tree, against the final views, slices 5.1 ps early at SS and 19.4 ps late at FF, balanced on their mean; slice clock pins at 26.2 to 26.4 ps of edge at SS against the views' 40 ps | `top-23` |
| top routing, DRC, LVS | clean | LVS clean; the detailed route left 16 markers after 20 passes, all short jogs into the blocked slice margins; DRC 4,332 markers, all M4.W.3 on the slices' vias over their nested memory macros, whose metal sign-off merges only at the slice level (listed as a fault of the command) | `top-23` sign-off |
| flat timing across the hierarchy | met in every corner and mode | func setup -122.4 ps at SS and -31.1 ps at TT, hold -6.4 ps at FF (the top's scan input into `u_slice_0`); shift setup -11.4 ps at SS (`scan_en` through the slice's own buffers), hold -5.9 ps at FF (miss) | `make checks-flat` on `slice-12` and `top-23` |
| SLVT share | at most 35% | slice 12.3% placed (`slice-12`); top 14.9% routed, 11.2% of the whole unit (`top-23`) | floorplan check of `slice-12`, `make checks-targets` on `top-23` |
| slice starting utilization, aspect | 52%, 1:2 | 54.6% in the outline frozen at RTL freeze, 75.6 x 151.2 um core (miss); 51.5% for `slice-8`'s netlist | `slice-12`, `slice-10` |
| slice clock insertion at SS | | 273.9 ps mean behind the clock pin, from the slice's views | `slice-12` |
| port-register skew | sign-off's bar | slice 34.8 ps (clock skew 59.6 ps at SS); top 35.5 ps (clock skew 67.4 ps at SS) | `slice-12` sign-off, `top-23` sign-off |
| top power | reported | 412.3 mW at TT with the bench's activity, 389.4 mW of it the slices' macros | `top-15` sign-off |
| static IR drop | 1% slice, 2% top | not judged on `slice-12` (the power and IR checks take their activity from the listed workload run); slice 0.64% on `slice-10` | `slice-12` and `slice-10` sign-off |
| DRC, LVS, routing | clean | slice: DRC and LVS clean, no router marker | `slice-12` sign-off |
| slew, capacitance, fanout | within Liberty's and the SDC's limits | slice: pass | `slice-12` sign-off |
| equivalence | proved | slice netlist equal to its RTL after routing | `slice-12` sign-off |
| ECO slice (`afu_slice_eco`) | the same limits, at most 300 cells added or moved | no router or DRC marker, LVS clean, no slew miss, setup +13.7 ps at SS, hold +0.5 ps at FF, equivalence to the patched RTL proved, 119 cells added and none moved; resolve margin 33.7 ps; fails only on the base revision's listed workload hit and what waits on it | `eco-4` sign-off |
| ECO top (`afu_top_eco`) | the same limits | routed on `top-23` to 25 markers (24 against the blocked slice margins), 92 cells added and none moved; final stage and sign-off not in this landing | `eco-4` |
| four-state reset simulation | no control output unknown | pass, with every control output read 1 ps after each reset falls | `make checks-reset` on commit `437e373` |
| scan shift simulation | every chain | slice pass on the `slice-12` final database (4 chains of 1,397 flops); top pass on `top-23`'s final database, 36 chains | `make checks-scan-slice` on `slice-12`, `make checks-scan-top` on `top-23` |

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
| `make top-cts top-global-route top-route top-eco top-final top-signoff` | the top's clock tree (with the scan chains ordered after it), global route with its repair, detailed route, repair on the extracted route by flavour swaps, final stage with the slice's GDS merged, and its sign-off (`top-23` ran through all of them, `runs/top-23.rst`) |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, targets, the slice's ECO margin (`doc/checks.rst`) |
| `make handoff` | the hand-off views of each level in `build/handoff` (database, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC per mode) with a manifest |
| `make cells-by-unit` | the top's cells by unit from its synthesized netlist and a routed database |
| `make eco-src eco-slice eco-slice-final eco-slice-signoff eco-slice-checks` | the ECO revision: the patches in `eco/` applied to a copy, the slice's ECO stage on its final database, its GDS, sign-off and own checks |
| `make signoff` | every level to GDS and its sign-off, then the own checks. It has not been run through in one go. The detailed routes took 20 minutes in `slice-12` (eight threads) and 68 minutes in `top-23` (seven threads, 38 GB at its peak) |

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
