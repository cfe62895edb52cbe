rtl-5: the allocator's claim path without counts
================================================

After the top's tree the allocator's endpoints are the second worst group by
total slack, after the response heads (``runs/top-14.rst``,
``runs/top-15.rst``):

.. list-table::
   :header-rows: 1

   * - Run
     - Allocator endpoints failing
     - Worst or total
   * - ``top-14``, placed (response heads at the die edge)
     - 661
     - -84.9 ps worst
   * - ``top-15``, after the tree
     - 706
     - -46,833 ps total (response heads -62,764 ps over 455)

In ``top-14``'s placement its worst path ran from a window's port register
through about 37 gates into ``u_allocator.slice_busy_q[6]``, 1,138 ps with
placement wires. The chain was serial: a count of older eligible quads for the offers, a mux of each
cluster's age for each slice, the age compare across clusters, the replay
forcing, the entry wins, a second count of older winners for the first and
second quads, the loads, the swap and ``kept``. A pipeline stage would add a
cycle to a hit, whose longest is 10 to 11 cycles against the bound of 11, so
the chain was shortened instead, with every output and register of the
allocator unchanged in every cycle.

Change
------

At most two quads of a cluster are offered, its oldest eligible quad and, with
room for two claims, the second. Both are now found by one-hot logic ("none
older" and "exactly one older") instead of a count. Every pair of window quads
of two clusters is ranked by age and tie rule and compared by slice from the
window registers alone, in parallel with the offers, so a quad's win needs only
the offers of the others on top (``beaten``). The first and second winners of a
cluster follow from the rank known at the offer: the oldest if it won, else the
second, and the second only when both won. Their slices are decoded from the
rank early, and whether each candidate's slice is blocked is looked up in
parallel and picked by the win. A slice wanted by any offer cannot go to an
idle replay, which no longer waits for the compare. The bus and slice
registers take the claimed slice as ``fin_slice & ~slice_blocked``, since a
bus carries one slice at most. ``in_ready`` still enters only through the
holds, the swap and ``kept``.

The rank and the parallel compare rest on two properties of the windows:
eligible quads of a cluster are in a strict order by ``entry_older``, and they
have different slices. The allocator now asserts both, so the testbench checks
them in every run.

Proof
-----

``make formal`` (``formal/allocator``) runs SymbiYosys on a miter of the new
allocator and a reference copy of the one before it (as of commit ``706fec4``), on
shared inputs, from one shared but otherwise free register state, with
``rst_n`` free in every cycle. The only assumptions are the two properties
above. The payload clock gates are a plain clock in the proof, so the payload
selects are compared in every cycle. A single run that compared all outputs at
once did not end (yices was still on the first compared cycle after 30
minutes, and ABC's ``pdr`` was stopped after two minutes with its outputs
timing out one after another), so the proof is split at eight
internal points, each proved with those before it given, in every cycle in
which the registers agree, and a last run proves every output and register
with all points given. Induction over the cycles joins the runs.

All nine runs pass, each by k-induction (``make formal FORMAL_CPUS=14``, one
thread)::

   offered: DONE (PASS, rc=0), successful proof by k-induction, 13 s
   won: DONE (PASS, rc=0), successful proof by k-induction, 402 s
   order: DONE (PASS, rc=0), successful proof by k-induction, 39 s
   load: DONE (PASS, rc=0), successful proof by k-induction, 32 s
   swap: DONE (PASS, rc=0), successful proof by k-induction, 28 s
   kept: DONE (PASS, rc=0), successful proof by k-induction, 20 s
   onehot: DONE (PASS, rc=0), successful proof by k-induction, 30 s
   taken: DONE (PASS, rc=0), successful proof by k-induction, 26 s
   outputs: DONE (PASS, rc=0), successful proof by k-induction, 188 s

The check was seen to fail on a copy of the new allocator with the tie rule
inverted (``tie_rank[c] > tie_rank[d]``)::

   engine_0.basecase: ##   0:00:01  BMC failed!
   engine_0.basecase: ##   0:00:01  Assert failed in afu_top: afu_top.sv:198.11-198.29
   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   DONE (FAIL, rc=2)

That is the run of the winning quads (``won``), in the first cycle of its
base case. A second copy, whose ``replay_claims`` took bus 0's ``kept``
instead of bus 1's, failed the last run (``outputs``) in its first cycle on
the ``replay_claims`` assertion, so that run is not vacuous under the points
it takes as given. Neither copy is kept.

Timing
------

``make allocator-timing`` synthesizes the allocator alone, new and reference,
as ORFS does (``read_slang``, ABC with the speed script, the LVT, RVT and SLVT
SS libraries, the flow's dont-use list) and times it with OpenSTA at ideal
clocks with the top's period (1,111 ps, 35 ps uncertainty). Inputs from
registers arrive 70 ps after the edge. ``entry_eligible`` arrives at 206 ps and
``entry_age`` at 126 ps, measured on a window synthesized the same way, and
``in_ready`` at 360 ps (the slice's 211 ps share and 150 ps of spine wire).
Cells are counted on the worst path after its start.

.. list-table::
   :header-rows: 1

   * - Worst path (arrival at the register, cells)
     - Before
     - After
   * - from ``entry_eligible``
     - 958.6 ps, 24
     - 696.0 ps, 17
   * - from ``entry_age``
     - 844.3 ps, 21
     - 618.9 ps, 18
   * - from ``entry_slice``
     - 811.1 ps, 26
     - 563.6 ps, 16
   * - from ``entry_older``
     - 810.0 ps, 25
     - 545.3 ps, 16
   * - from ``in_ready``
     - 852.2 ps, 14
     - 812.0 ps, 12
   * - register to register
     - 777.4 ps, 23
     - 557.9 ps, 18
   * - input to register, worst
     - 958.6 ps (slack 109.1 ps)
     - 812.0 ps (slack 255.9 ps)
   * - input to output (claims), worst
     - 959.0 ps, 23
     - 802.3 ps, 10
   * - cells, area
     - 7,786, 981.5 um2
     - 8,045, 1,025.9 um2

The window quads' path loses 263 ps and 7 cells. It is no longer the
allocator's worst path at these input delays. ``in_ready`` is, through the
holds, the swap and ``kept``, 452 ps after its arrival against 492 ps before.
The allocator grows by 259 cells (3.3%): it adds the age and slice compares of
96 quad pairs and drops the per-slice age selects, compares and counts.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check (commit ``6e85b3f``, one core)
     - Result
   * - ``make bench``
     - top 16 of 16 items (649 s of runs) and coverage pass; slice bench 14 of
       14 and coverage pass; 3701 quads per 1000 cycles, longest hit 10, both
       as before
   * - ``make formal``
     - nine runs pass by k-induction, as above
   * - ``signoff run signoff/afu_top.toml -j 1 --only mutants``
     - started at 14:10 UTC on one core once the RTL was final; it had not
       ended when this record was written

Not done
--------

The top was not synthesized, placed or routed with this RTL, so its gain with
wires is not measured.
