rtl-6: hit latency bound against the peak rate in admission
============================================================

The ``hot_slice`` run of the bench gives hits of 15 to 17 cycles against the
bound of 11, and the peak traffic of the workload run gives 3907 quads per 1000
cycles against the goal of 3950 (``runs/bench-6.rst``). The plan's section on
the hit latency bound now derives the worst case for an admission whose
``req_ready`` comes from a register. Quads on the ports open at edge k - 1 and
on those opened for edge k are not seen before they transfer, and all of them
may be hits for one slice. Eight quads at two edges need eight claims of that
slice while their bounds leave seven, so the last is answered after 12
cycles. A bound of 11 for every arrival pattern therefore allows at most seven
ports open over any two consecutive edges, which is 3.5 quads a cycle. This
structure cannot hold both targets, and three attempts were made on the
admission to find what each one costs.

Attempts
--------

Attempt 1 (``admit-a1``, commit ``614de93``) drops the run check and the limit
of six waiting quads per slice and opens at most ``8 - u - max(K, 1)`` ports,
where u is the number of ports open now and K the most quads waiting in the
windows for one slice. That is the derivation's condition, so every hit is
claimed in time as long as each slice with a waiting quad takes one at every
edge. Its inputs are the window registers and ``ready_q``, as before.

Attempt 2 (``admit-a2``, commit ``d6f159f``) keeps the present checks and aims
at the rate. Two thirds of the refused port cycles in ``bench-6`` came from the
window room, which leaves out the claims of the current cycle. The allocator's
``quad_claims`` now widens the room of a port whose window only those claims
free, in the cycles in which every port may open. The claims reach ``ready_q``
late, so this is a path from the allocator into the register.

Attempt 3 (``admit-a3``, commit ``46ac550``) keeps the count of attempt 1 at 12
claims instead of 8, which bounds a hit at 15 cycles, and adds the window room
of attempt 2, to see whether a looser but stated bound leaves the rate at its
goal.

Results
-------

Attempt 1 was run on the bench after its peak traffic joined the workload run
(``bench-6``), with the testbench binary built as ``signoff`` builds it and
pinned to one core. All twelve runs of the list pass, ``hot_slice`` seed 13
among them::

   peak: 63310 quads in 20000 cycles from cycle 6539, refused port cycles 4156 4189 4158 4187, quads per slice 7302 7565 8639 7792 8016 7850 8019 8127
   FIGURE quads_per_kcycle 3165
   FIGURE max_hit_cycles 11
   +test=hot_slice +seed=13: 2848 hits timed, from 6 to 11 cycles, BENCH PASS

The workload run gives 3157 to 3165 on seeds 1 to 5, with hits of at most 11
cycles, and ``hot_slice`` at most 11 cycles on seeds 1 to 10 and 13 to 15.

The three attempts were compared before that, on a scratch copy of the
testbench with its own peak run (a warm-up of 256 keys on all eight slices,
then every port offering a uniformly drawn warm key in every cycle for 4,000
cycles), seeds 1 to 3. It gives 3900 to 3903 on the RTL before, where the
bench's peak traffic gives 3907, and 3155 to 3162 on attempt 1, where the
bench gives 3165. The frame workload is the workload run of the earlier bench,
which is the ``frame_quads_per_kcycle`` of the present one. Cells are
``afu_admission`` alone, synthesized as ``make allocator-timing`` synthesizes
the allocator, at SS.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``hot_slice``, longest hit (seeds)
     - Scratch peak, seeds 1 to 3, longest hit
     - Frame workload, seed 1
     - Bench list
     - Admission cells, latest arrival at a register
   * - before (``main``)
     - 15 to 17 (1 to 10)
     - 3903, 3903, 3900, hits 12, 11, 11
     - 3701
     - pass (earlier bench)
     - 3,721, 603.4 ps
   * - attempt 1
     - 11 (1 to 10, 13 to 15)
     - 3162, 3156, 3155, hits 9, 9, 10
     - 2994 (2,951 to 3,065 on seeds 2 to 12, longest hit 11)
     - pass (both benches); stall seeds 1, 2, 3, 5, 7, 10, 11, 18 pass
     - 3,078, 677.4 ps
   * - attempt 2
     - 16 to 17 (1 to 10)
     - 3925, 3932, 3912, hits 13, 12, 12
     - 3671 (3,625 to 3,667 on seeds 2 to 4)
     - pass (earlier bench)
     - 3,519, 608.6 ps, and 953.1 ps from ``quad_claims``
   * - attempt 3
     - 15 to 16 (1 to 3)
     - 3947, 3938, 3938, hits 11, 12, 12
     - 3708
     - ``one_slice`` fails with hits of 12 to 15 cycles, as its bound allows,
       the other eleven pass (earlier bench)
     - 3,600, 900.5 ps, and 964.0 ps from ``quad_claims``

Timing is at ideal clocks with the allocator's script and library set, with the
window and other register inputs at 70 ps, ``answered`` at 540 ps and
``quad_claims`` at 802 ps, the allocator's worst path to its claim outputs in
``rtl-5``. The arrivals above are the latest from the window registers and from
``quad_claims``, against about 1,060 ps that setup leaves. Between the
admission's own registers the longest path goes from 585.3 ps to 652.1 ps in
attempt 1, 592.8 ps in attempt 2 and 864.0 ps in attempt 3.

Scratch variants, built the same way and not committed, place the attempts:

.. list-table::
   :header-rows: 1

   * - Variant
     - ``hot_slice``, longest hit
     - Peak, seeds 1 to 3
   * - present admission without run check and depth limit
     - not run
     - 3927, 3930, 3925, hits 12, 11, 11
   * - the same with the window room of attempt 2, no latency check at all
     - 20 to 22 (seeds 1, 2)
     - 3955, 3956, 3946, hits 13, 12, 13
   * - count of attempt 1 at 10 claims (bound 13)
     - 13 (seeds 1 to 3)
     - 3825, 3818, 3829, hits 11
   * - attempt 3 at 8 claims
     - 11 (seeds 1 to 3)
     - 3162, 3156, 3175, hits 9

With the bound kept at 11 the window room adds nothing, since the count closes
the ports first. Only the variant with no latency check at all reaches 3950,
on two seeds of three, and it gives hits of 12 and 13 cycles in uniform traffic
and up to 22 in ``hot_slice``. The window of four quads and the two claims per
cluster hold the rate near the goal even without a bound, so the goal needs a
change beyond admission whichever bound is kept.

Attempt 3 also gave a hit of 16 cycles on ``hot_slice`` seed 2, one over the 15
that its count allows. The count assumes that a slice with a waiting quad takes
a claim at every edge. The allocator offers only the two oldest eligible quads
of a cluster, and only its oldest while its response store has room for one
claim, so that assumption can fail. The case was not traced further. Attempt 1
showed no hit over 11 in any run.

Choice
------

Attempt 1 is kept. The limit of 11 cycles is what the texture pipes' latency
FIFO is sized to, and only attempt 1 holds it in ``hot_slice``. The rate it
gives is 80% of the goal at the peak, and the frame workload falls from 3701
to 2994. Attempts 2 and 3 are dropped. Neither reaches 3950, attempt 2 adds
hits of 12 and 13 cycles to plain uniform traffic, attempt 3 fails the bench's
``one_slice`` run, and both put the allocator's late claims on the
``req_ready`` register, 96.5 to 114.5 ps from its setup at ideal clocks.

Checks
------

The refactored count of attempt 1 (thermometer of slice depths instead of a
subtraction, the form committed) was proved equal to the form that ran in the
scratch bench by Yosys ``equiv_induct`` on ``afu_admission`` alone, and the
same check failed on a copy with 9 claims (4 unproven ``opened`` bits). The
committed attempt 3 was proved equal to the form that ran in the same way.

``signoff run signoff/afu_top.toml -j 1 --only lock,design,bench,coverage,mutants``
on attempt 1 with the bench merged (commit ``967be33``, one core shared with
other jobs)::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 41 s
   FAIL  bench        16 of 17 items passed, 3984 s
           fail pending/run/test=hot_slice,seed=13: nothing fails under the pending row afu_top:bench:run/test=hot_slice,seed=13: remove the row
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 4082 s

All twelve runs print BENCH PASS, and the workload run gives
``quads_per_kcycle`` 3165 and ``max_hit_cycles`` 11. The bench group fails
only on its pending row for ``hot_slice``, which now passes, so the row has to
go when this admission lands, together with the ``hit_latency`` row, and the
rate goal's row moves to 3165. Those rows were not changed here. The runs took
44 s while other jobs shared the core, over the 40 s that the bench is held to,
and the frames of attempt 1 take longer at their lower rate (1,342 to 1,373
cycles each on seed 1, against about 1,100).

The mutant group did not end. It was stopped after 125 minutes with 29 of its
50 mutants started: 20 were caught by a failing run, four (9, 15, 19 and 21)
passed every run and were in the proofs that decide whether they change an
output, four (18, 22, 24 and 26) left an empty run log whose verdict was not
read, and mutant 28 was running. The mutant result of attempt 1 is therefore
open.

Not run
-------

The top was not synthesized, placed or timed with any attempt, so the
``req_ready`` path to the south pins was not measured with wires, and the
cells above are the admission's alone. Attempts 2 and 3 were not run on the
bench after its peak traffic joined the workload run, nor through coverage and
mutants. ``make formal`` was not run, since no attempt changes the allocator.
The bound of attempt 1 rests on the testbench's assertion on every hit and on
the runs above, not on a proof.

Outcome
-------

Attempt 1 is the one that holds the bound, and the only one that adds no late
path, but it is not in the design yet: its mutant result is open and the top
has not been placed with it, while the routed top of this revision (``top-18``)
carries the admission of ``rtl-5``. The admission of ``rtl-5`` stays, the
plan's section on the hit latency bound states the condition under which it
holds 11 cycles, and both the rate and the ``hot_slice`` miss stay listed. The
three attempts stand on the branches ``admit-a1``, ``admit-a2`` and
``admit-a3``.
