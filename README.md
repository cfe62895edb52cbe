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

**The slice (`afu_slice`) is signed off on the present RTL (SIGNOFF PASS on
commit `65a5f8b`); its ECO revision, the top and the top's ECO
revision are not signed off.** The RTL of `rtl-11` (`runs/rtl-11.rst`, on
`rtl-10`) bounds the latency of every hit and of every completion's tag
fill and replay. Quads are claimed and answered in transfer order, ranked by
ages that count to 31 cycles, and tag fills and replays take a slot that a
quad wants only in three service turns, each one cycle once every 16 cycles:
the fill turn, in which every slice may write a filled entry's tag, the
answer turn, in which every response store sends a replay's answer first
(or in the first cycle after it in which its port registers have room), and
the replay turn, in which every cluster grants one replay even to a slice
that quads want. The plan derives from these rules that a hit whose port
stays ready is answered within 42 cycles (section hit latency bound), and
that a completion's tag is written within 775 cycles of its arrival and the
first replay of each cluster is granted within about 706,000 cycles, however
busy its slice (section fill and replay bound). The testbench asserts the hit
bound on every hit, checks that a hit that waits for nothing takes six
cycles, or seven when it meets a turn, that the misses of a slice to which
another port streams a hit in every cycle are answered within 1,000 cycles of
their completion (`hit_stream`, 39 to 51 cycles measured), and that a miss of
a port that streams hits with its `q<c>_rsp_ready` low at every odd edge or
before every answer turn is answered too (`answer_phase`, 41 to 58 cycles
from its transfer). A hit that its cluster offers as the second quad, while an
older quad of the cluster waits for another slice, takes six cycles in every
draw of `second_quad` (`runs/bench-8.rst`). The longest hit measured is 17
cycles.

The slice's logic is unchanged since `rtl-9`, and the slice's bench runs
through the top's RTL. `slice-13`'s sign-off on commit `c0bea3e` ended in
SIGNOFF PASS (29 checks passed, figures in `runs/signoff.csv` from
`a6049d5`): setup +8.6 ps at SS and hold +0.6 ps at FF after extraction,
power 49.2 mW, static drop 0.85% and 0.91% against 1%, DRC and LVS clean,
equivalence, gate-level runs, coverage and mutants. Its sign-off on the RTL
of `rtl-11` (commit `65a5f8b`, the layout rebuilt as `slice-13`) ends in SIGNOFF PASS. The ECO slice (`eco-5`) passed 29 checks of its
sign-off on commit `c0bea3e` and failed its gate-level runs (listed): the
patched top RTL that it runs in stops on its register block's unique case
when the flops start multi-hot, before reset.

The last finished top layout is `top-26` (`runs/top-26.rst`), of the RTL of
`rtl-10` (commit `c0bea3e`), with its sign-off run at commit `b9255ea` and
DRC on its own at `12a56e4`. It failed on setup at SS (-55.3 ps from
`q1_rsp_ready` into the response heads, outputs -15.9 ps), 59 slew pins at
the south output buffers, the listed cell count, the bench goals and the
record row, all in the pending list, and DRC broke one rule item only, M4.W.3
(4,324 markers on the slices' vias over their nested memory macros, whose
metal sign-off merges only at the slice level), a fault of the command. The
top of `rtl-11` is laid out as `top-27` (`runs/top-27.rst`, final -62.2 ps at
SS, one route marker); its sign-off without DRC on commit `9240326` ends
SIGNOFF FAIL on routing (the one marker) and open on size, slack (setup
-63.8 ps at SS), electrical, goals and record. Its DRC, flat timing, scan
shift, revision B's top (routing when this was written) and the hand-off
views have not been run on it.

The bench passes on both levels and both revisions with every run of its
lists, so sign-off reads the workload run's goals, which stay outside the
requirements: 3,913 quads per 1000 cycles on warm tags against 3,950 (3,907
to 3,913 over seeds 1 to 5), and a longest hit of 12 cycles against 11.

The functional ECO (a hit also needs the stored shading rate to be at least as
fine as the quad asks, under a new CONTROL bit) is a patch in `eco/` with its
bench patch. Its stages make the change inside one round of the incremental
global route and route the whole block again on its guides (`runs/eco-4.rst`).
The earlier route scripts, which held every other net as special wiring, stay
in `eco/` outside the make flow and ran last at commit `80d5c99` (`eco-3`). On
`slice-13` the ECO adds 119 cells and moves none and routes to no marker
(`runs/eco-5.rst`). The patch's register block is written as the circuit
that the ECO builds, one-hot state bits and all (commit `009da4c`,
`runs/eco-6.rst`), so that equivalence proves the layout register by register.
The ECO slice's views keep the base slice's abstract, whose obstructions
cover its own, so that the top's ECO keeps one slice master. The last
finished sign-off of revision B's top is `eco-7`'s, on `top-25` and the RTL
before the service turns (`runs/eco-7.rst`). The views in `build/handoff`
were last written for `slice-13` and `top-25` (commit `d26d509`).

**RTL freeze** is declared on the RTL of commit `65216dc` (the response
store's age fix, `runs/rtl-1.rst`). Later RTL changes need a reason from a
report, a review finding or a failing test: the response head's hold mux
(`runs/rtl-3.rst`), the allocator's payload clock gates (`runs/rtl-4.rst`),
its shorter claim path, proved equal by `make formal` (`runs/rtl-5.rst`), the
mends of `rtl-8`, the hit bound of `rtl-9`, the service turns of `rtl-10` and
the held answer turn of `rtl-11`, which failing tests at the pins called for.

| Target | Limit | Measured | Run |
|---|---|---|---|
| peak rate on warm tags (`bench_quads_per_kcycle`) | at least 3950 | 3,913 on seed 1 (miss); 3,907 to 3,913 over seeds 1 to 5; frame workload 3,651, whose frame starts bound it at about 3,800 | `signoff run --only lock,design,bench` on the RTL of `rtl-11` (`runs/rtl-11.rst`); seeds in `runs/rtl-10.rst`; refusals in `runs/bench-6.rst` |
| longest hit (`bench_max_hit_cycles`) | at most 11 | 12 cycles in the workload run (miss); the design's own bound is 42 cycles (plan, hit latency bound), and the bench measures at most 17 (`fill_burst`, completions of the hit's slice one a cycle), 16 in `hot_slice` | `signoff run --only lock,design,bench` on the RTL of `rtl-11`; `runs/rtl-10.rst` |
| fills and replays while the slice is busy | a bound | a completion's tag within 775 cycles and each cluster's first replay granted within about 706,000 cycles (plan, fill and replay bound); 39 to 51 cycles from completion to answer in `hit_stream`; 41 to 58 cycles from transfer to answer in `answer_phase`, whose port is not ready at every odd edge or before every answer turn | `runs/rtl-10.rst`, `runs/rtl-11.rst` |
| bench runs | all pass | every run on both levels and both revisions, `second_quad` included | `signoff run --only design,bench` of `afu_top`, `afu_slice`, `afu_top_eco` and `afu_slice_eco` on commit `680d1e3` (`runs/bench-8.rst`) |
| mutants | 85% of all, 70% of control | slice 26 of 30, 19 of 20 in control; top 26 of 30, 18 of 20 in control (pass; top survivors 15, 18, 20, 29 and, in control, 91 and 92) | `signoff run --only mutants` of both levels on commit `680d1e3`, `runs/rtl-10.rst`, `runs/bench-7.rst`; a fault of the store's room-for-two flag, outside the draw, is caught by `second_quad` (`runs/bench-8.rst`) |
| coverage | 90% lines and branches | top 99.6% and 98.9%, slice 99.1% and 98.8% (pass) | `signoff run --only design,bench,coverage` of both levels on commit `680d1e3` |
| slice cells | about 26,000 (ceiling 52,000) | 29,720 synthesized (sign-off's count) | `slice-13` sign-off |
| top cells | about 14,000 (ceiling 28,000; sign-off allows 42,000 at synthesis) | 49,151 synthesized, 44,027 logic cells (miss, over sign-off's ceiling by 2,027); 55,934 in `top-26`'s final database; by unit on `top-16`'s netlist: response FIFOs 21,572, allocator and claim buses 13,410, admission 3,558, issue windows 2,043, APB 1,810, port registers 1,088, answer lanes 958, other 2,133 | `top-26` sign-off; `make cells-by-unit` on `top-16` (plan, Sizes) |
| slice setup at SS | met after extraction | +8.6 ps | `slice-13` sign-off |
| slice hold at FF | met after extraction | +0.6 ps | `slice-13` sign-off |
| slice compare and resolve margin | at least 60 ps at SS | compare 228.0 ps, resolve 71.6 ps after extraction (pass) | `make checks-margin` on `slice-13`'s final database |
| top setup at SS, placed | WNS no worse than -55 ps | -5.8 ps after the placement's repair, 2 endpoints | `top-26` |
| top setup at SS, global route | | -28.0 ps, TNS -3,443 ps, hold +15.1 ps after the repair and the second balance, no overflow, M7 at 14.6% | `top-26` |
| top setup and hold after extraction | met | func setup -55.3 ps at SS (487 endpoints, `q1_rsp_ready` into the response heads), outputs -15.9 ps at SS (47 endpoints, the heads to `q<c>_rsp_data`), hold met in every corner (miss) | `top-26` sign-off |
| top static IR drop | 2% | 1.47% on VDD, 1.89% on VSS (pass) | `top-26` sign-off |
| top outline | two rows of four slices, channels at most 12 um, at most 164,200 um2 | 373.68 x 439.02 um, 164,053 um2, the spine capped at 106.38 um by the area limit, channels 10.8 um; global route without overflow, M7 at 14.6% | `top-26` |
| top clock balance | spine and slice registers at one mean arrival | after routing, flat timing puts the slices' registers 40.7 ps before the top's at SS, 18.7 ps at TT and 5.3 ps at FF (miss); the tree stage balances them on placement wires | `top-26`, `make checks-flat` |
| top routing, DRC, LVS | clean | LVS clean, no route marker; DRC 4,324 markers, all M4.W.3 on the slices' vias over their nested memory macros, listed as a fault of the command | `top-26` sign-off and its DRC run on its own |
| flat timing across the hierarchy | met in every corner and mode | func setup -89.4 ps at SS (`scan_in[14]` into `u_slice_3`'s first scan register, timed in func against half the period; the response paths at -55.3 ps), hold -12.2 ps at SS in both modes and -0.9 ps at TT; FF passes (miss) | `make checks-flat` on `slice-13` and `top-26` |
| SLVT share | at most 35% | slice 9.6% (`slice-13` final); top 17.7% (`top-26` final), 11.0% of the whole unit | final reports, `make checks-targets` on `top-26` |
| slice starting utilization, aspect | 52%, 1:2 | 54.2% in the outline frozen at RTL freeze, 75.6 x 151.2 um core (miss) | `slice-13` |
| slice clock insertion at SS | | 321.7 ps mean over the slice's registers at SS, from its final report | `slice-13` |
| port-register skew | sign-off's bar | slice and top pass | `slice-13` and `top-26` sign-off |
| top power | reported | 420.7 mW at TT with the workload's activity, each slice counted at its own 49.2 mW | `top-26` sign-off |
| static IR drop | 1% slice, 2% top | slice 0.85% VDD, 0.91% VSS (pass); top as above | `slice-13` and `top-26` sign-off |
| DRC, LVS, routing | clean | slice: DRC and LVS clean, no router marker | `slice-13` sign-off |
| slew, capacitance, fanout | within Liberty's and the SDC's limits | slice: pass; top: 59 pins over the slew limit at SS, 43 at TT, 36 at FF, inputs of the south output buffers (miss); capacitance and fanout pass | `slice-13` and `top-26` sign-off |
| equivalence | proved | both levels' netlists equal to their RTL after routing | `slice-13` and `top-26` sign-off |
| ECO slice (`afu_slice_eco`) | the same limits, at most 300 cells added or moved | no router or DRC marker, LVS clean, slew within the limit, setup +10.0 ps at SS and hold +0.7 ps at FF, equivalence to the patched RTL proved, 119 cells added and none moved; its sign-off on the RTL of `rtl-10` passes 29 checks and fails the gate-level runs (listed) | `eco-5`; sign-off on commit `c0bea3e` |
| ECO top (`afu_top_eco`) | the same limits, at most 300 cells added or moved | not laid out on the present RTL (`eco-8` stopped in its route); on `top-25`: 82 cells added, none moved, 1 route marker (the base's), setup -63.1 ps and hold -1.6 ps at FF at the final stage, equivalence to the patched RTL proved (miss, as the base) | `eco-7` |
| four-state reset simulation | no control output unknown | pass, with every control output read 1 ps after each reset falls | `make checks-reset` on the RTL of `rtl-10` |
| scan shift simulation | every chain | slice pass on `slice-13`'s final database (4 chains); top pass on `top-25`'s final database (36 chains); on `top-26`'s it had run 20 minutes without a result at this commit and was not finished | `make checks-scan-slice`, `make checks-scan-top` |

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
| `make top-cts top-global-route top-route top-eco top-final top-signoff` | the top's clock tree (with the scan chains ordered after it), global route with its repair, detailed route, repair on the extracted route by flavour swaps, final stage with the slice's GDS merged, and its sign-off (`top-26` ran through all of them, `runs/top-26.rst`) |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, targets, the slice's ECO margin (`doc/checks.rst`) |
| `make handoff` | the hand-off views of each level in `build/handoff` (database, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC per mode) with a manifest |
| `make cells-by-unit` | the top's cells by unit from its synthesized netlist and a routed database |
| `make eco-src eco-slice eco-slice-final eco-slice-signoff eco-slice-checks` | the ECO revision: the patches in `eco/` applied to a copy, the slice's ECO stage on its final database, its GDS, sign-off and own checks |
| `make signoff` | every level to GDS and its sign-off, then the own checks. It has not been run through in one go. The detailed routes took 21 minutes in `slice-13` (seven threads) and 40 minutes in `top-26` (eight threads, 21.0 GB at its peak) |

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
