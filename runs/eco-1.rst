eco-1: the rate-check ECO on slice-10's final database
=====================================================

The functional ECO of revision B adds the rate check of the interface
specification (``CONTROL`` bit 1, ``RATE_CHECK``). Its RTL and the
specification's new rows are ``eco/rtl.patch``, which ``make eco-src`` applies
to a copy of the committed tree in ``build/eco/src``. The layout stage
(``make eco-slice``, ``eco/slice_eco.tcl`` and ``eco/slice_route.tcl``) starts
from the final database and SPEF of ``slice-10`` (sign-off run
``slice10b-signoff``) and leaves every old cell where it stands.

The change
----------

With ``RATE_CHECK`` set, a way hits only when its stored rate is at least as
fine as the quad's finest requested rate on both axes. A rate miss allocates
or merges like any miss, and the victim rule sends its fill to the way that
already holds the key. The miss list keeps no rate for each requester, so the
rate that a merged quad asked for is known only through its entry's wanted
rate. The walker therefore marks every requester of a filled entry for lookup
while the check is on, as after a failed completion. A requester that the fill
serves hits the way just written, and one that asked finer than the
completion's rate rate-misses and is shaded again at the wanted rate. A filled
entry answers no lookup while the check is on, because its rate may be coarser
than a new quad asks.

A first version of the patch (commit ``6db21ca``) sent a replay back through
lookup only when its entry's filled rate was coarser than its wanted rate. On
the routed netlist the wanted rate exists only inside the merged select of the
finest-rate register, so that compare would have needed a new 32-way select of
the wanted rate at stage 1, about 100 cells on the path into the tag macros'
enables. It was replaced before the layout stage by the walker's flag, which
costs one gate.

The slice's ``CONTROL`` register keeps the bit, reset to 0. The top never
forwarded ``CONTROL`` writes to the slices, so the top changes too: its
register block holds the bit in force for reads, the bit written and a pending
change, and applies a change only at the end of a drain, as for ``EPOCH``. No
quad, replay or entry is therefore in the unit while the bit changes. The
top's ECO on its routed database is not part of this run.

The layout stage
----------------

No tool computes the patch. The stage adds it by script on the routed
netlist, finding every tap by the register or macro pin that it starts or ends
at:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Taps
   * - ``RATE_CHECK`` and its write
     - 3 flops, 9 gates
     - ``u_config.access_addr``, ``access_valid``, ``page_write`` (the
       access's write flag), ``page_wdata[1]``, ``reset_n``
   * - hit compare, four ways
     - 24 gates
     - tag macro outputs ``rd_out[13:10]``, ``u_lookup.s2_finest``, the
       ``D`` pin of ``u_lookup.s3_way_hit``
   * - walker flag
     - 1 gate
     - ``u_walker.walk_failed`` into the replay queue slots
   * - replaying entries, 32 entries
     - 64 gates
     - ``QN`` of ``u_resolve.key_equal`` and of each entry's state flops

The resolve stage's change is made on each entry's key match register instead
of on the OR of the matches, which the routed netlist merges with the pending
match and the hit. A match register is masked for an entry in state 5
(``REPLAYING``) while the check is on. That is equal to the RTL's mask of
``any_replaying``, because a replaying entry is never pending. The enable has
two copies beside the pending-miss table, each driving 16 masks, so that no
buffer tree stands in the pending-miss loop. The three flops are named as
synthesis names the RTL register (``u_config.rate_check$_SDFFE_PN0P_`` and
its copies ``_a`` and ``_b``). Each takes the clock leaf and scan enable of
the nearest register on the ungated tree and enters that register's chain
just ahead of it.

Each new cell takes the nearest run of fill cells that is wide enough for it,
and every old cell is locked while the new ones are legalized, so the
legalizer moved nothing. The nets whose pins changed lose their wires.

The stage's own log (``build/afu_slice_eco/logs/8_eco.log``)::

   eco: 101 cells added, 3 of them flops
   eco: u_config.rate_check$_SDFFE_PN0P_ on clknet_leaf_4_clk_regs, in the chain ahead of u_config.access_addr\[3\]$_DFFE_PP_
   eco: u_config.rate_check_a$_SDFFE_PN0P_ on clknet_leaf_156_clk_regs, in the chain ahead of u_pmt.staged_data\[22\]$_DFFE_PP_
   eco: u_config.rate_check_b$_SDFFE_PN0P_ on clknet_leaf_156_clk_regs, in the chain ahead of u_pmt.staged_data\[24\]$_DFFE_PP_
   eco: 443 fill cells taken out
   total displacement          0.0 u
   eco: 101 cells added, 0 old cells moved
   eco: 275 nets to route

A first placement took fill out of a fixed window around each new cell and
removed 10,347 fill cells, which the nearest run replaced.

The patched RTL synthesized with the slice's own settings (``make
eco-slice-synth``, the netlist that the equivalence check compares the layout
with) has 27,172 cells against 27,076 for the base RTL, 96 more.

Routing only the changed nets
-----------------------------

The first route used ``global_route -start_incremental`` and
``-end_incremental`` around the edits and then ``detailed_route``. Its track
assignment took 175,500 vertical and 131,777 horizontal wires, as many as
``slice-10``'s full route (174,655 and 131,095), because the final database
keeps the guides of every net, and after 16 minutes its first pass had not
reached 10% on one shared core. It was stopped. The route stage now drops
every guide, copies the wires of every net that keeps them as special wiring
and makes those nets special for the router, so that the global and detailed
routes see only the changed nets, and gives the nets their own wires back
afterwards.

The second route held 31,278 nets with 692,579 shapes and left 280 nets to
the router, whose global route made 7,327 guides. Its first pass ran 48
minutes on one core that another job shared, with the router's markers at
154 after 30% of the die and 531 after 80% (``8_eco_route.log``). The rest
of this run is given under Results.

Results
-------

The patched RTL with the revision A testbench (``signoff run
signoff/afu_slice_eco.toml -j 1 --only design,bench``, run
``afu_slice_eco_bench``, 1094 s on one shared core)::

   PASS  design       14 of 14 items passed, 19 s
   FAIL  bench        13 of 14 items passed, 1094 s
           fail run/test=frames,seed=8: BENCH FAIL frames: 20 errors, after: ERROR cycle 3408: CONTROL: register 000 reads 00000002, expected 00000000
   figures: bench_quads_per_kcycle=3701 bench_max_hit_cycles=10

That testbench writes ``0xfffffffe`` to ``CONTROL`` and expects it to read 0,
as revision A's bit 1 does. In revision B the write sets ``RATE_CHECK``, and
the shading requests of the rate misses that follow are errors to that
testbench's model. The other 13 runs never set the bit and pass with the
figures of revision A. The testbench's own ECO changes (``eco/bench.patch``)
did not exist during this run.

A trial outside the project's files ran eight runs of a copy of that
testbench in which the page setup also writes ``RATE_CHECK`` and the
scheduler shades at the requested rate. ``workload``, ``full_table``,
``pages`` and ``stall`` passed. ``merge``, ``random``, ``races`` and
``one_slice`` failed only on that testbench's expectations of shading
requests (a key shaded again in its frame, or a request at a wanted rate that
combines two quads' axes). No assertion of the RTL fired in any run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-10``
     - ``eco-1``
   * - synthesized cells
     - 27,076
     - 27,172
   * - cells added by the ECO
     -
     - 101 (3 of them flops)
   * - old cells moved or removed
     -
     - 0 (443 fill cells taken out)
   * - nets routed again
     -
     - 275 (280 at the router)
   * - router markers
     - 0
     - 748, 115, 65, 11 and 11 after passes 0 to 4 (stopped in pass 5)
   * - setup at SS, hold at FF, compare and resolve margins
     - +5.7 ps, +0.7 ps, 268.7 ps, 94.4 ps
     - not measured

Not run or open
---------------

The detailed route of the changed nets did not end in the time of this run.
Its markers fell from 748 after the first pass to 115, 65 and 11, stayed at 11
after the fifth pass, and the route was stopped in its sixth, the first on
stubborn tiles, after 1 hour 52 minutes on the shared core. Whether the 11
markers lie against the held wiring, which the router cannot move, was not
traced. The stage therefore has no routed database yet
(``build/afu_slice_eco/8_eco_placed.odb`` holds the placed ECO), and the
final stage (fill, extraction, GDS), the scan shift
simulation, the compare and resolve margins (``make eco-slice-checks``) and
the ECO slice's sign-off run (``make eco-slice-signoff``) were not run. The
equivalence of the layout with the patched RTL is unproved until that run.

The sign-off run's ``record`` check will find no row for ``afu_slice_eco`` in
``runs/signoff.csv`` until a passing run is recorded, and its ``bench``,
``gatesim``, ``coverage`` and ``mutants`` checks need the testbench's ECO
changes.

The top's register change is in the patch but the top's layout has no ECO
stage, so ``signoff/afu_top_eco.toml`` names a database that does not exist
yet.

Route of the changed nets on four threads
-----------------------------------------

The route step was run again from the placed ECO database on four threads of
their own (``ROUTE_END_ITERATION=7``): the markers went to 11 in the first
passes and stayed at 10 through the eighth (33 minutes 34 seconds, cpu time
2 hours 4 minutes), and the router then stopped with a segmentation fault while
writing its access points back to the database::

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

so no routed ECO database was written. Where the ten markers lie, and whether
the fault comes from the nets held as special wiring, was not traced. The
final stage, the ECO level's sign-off, its scan shift and margin checks, and
the top's ECO (the three flops that forward ``CONTROL`` to the slices) remain
to be run.
