bench-6: peak rate on warm tags, and hot_slice in the list
===========================================================

The rate goal ``bench_quads_per_kcycle`` is the unit's peak rate, but the
workload run measured it on foveated frames, where every frame starts with no
tile shaded in its epoch. The first answer of each frame leaves 56 to 63
cycles after its first transfer, which holds a frame of about 1,100 cycles
near 3,800 quads per 1000 cycles whatever the design does afterwards. The
``workload`` run now follows its four frames with peak traffic on the last
frame's tiles, which are then resident and current, and takes the rate from
that traffic. The frames are unchanged and print their own figures. The
``hot_slice`` run joins the bench's list as a listed miss. The RTL was not
changed. Figures are from the testbench binary built as ``signoff`` builds it,
pinned to one core, unless a line names a ``signoff run``.

Peak traffic
------------

After the last frame every port offers a quad in every cycle with
``rsp_ready`` high. Each quad asks for a tile of that frame, drawn from a
shuffled deck in which each tile appears as often as the frame sent it (14 to
18 times), so that the slices get the spread that the hash gives a foveated
frame. After 200 cycles the quads taken in 20,000 cycles are counted
(``+peak_cycles`` changes the length). The run fails if a port had no quad to
offer in a cycle of the window, or if any shading request is seen in it. In a
scratch copy of the bench in which cluster 1 offers in only 90% of the cycles
of the window, the first check fails::

   ERROR cycle 7534: peak: ports offered no quad in 213 port cycles

The second was not seen to fail on a bad input. A scratch copy that wrote a
new ``EPOCH`` before the window stopped on the bench's other request checks
first. With ``+frames=0`` the run fails at once, because no tile is warm::

   ERROR cycle 662: peak: no tiles were shaded by the frames

On the present RTL the peak rate misses its goal::

   peak: 78157 quads in 20000 cycles from cycle 5534, refused port cycles 489 463 465 426, quads per slice 9016 9352 10644 9609 9894 9699 9904 10039
   FIGURE quads_per_kcycle 3907
   FIGURE max_hit_cycles 11

The ports were refused in 1,843 of 80,000 port cycles (2.3%), and 3950 allows
1,000. A scratch copy of the bench, not committed, bound a probe into
``afu_admission`` that reads the conditions from which ``req_ready`` is
registered and charges each refused cycle to the first condition that failed,
in the order below.

.. list-table::
   :header-rows: 1

   * - Condition behind a refused cycle
     - Port 0
     - Port 1
     - Port 2
     - Port 3
     - All
   * - issue window could be full (``window_ok``)
     - 348
     - 312
     - 317
     - 294
     - 1,271
   * - last two quads to one slice, deep queue there (``queue_ok``)
     - 141
     - 151
     - 148
     - 132
     - 572
   * - response room, cluster cap, depth of six, pending-miss pool
     - 0
     - 0
     - 0
     - 0
     - 0

No slice is short of cycles over the window: the busiest (slice 2) took 10,644
quads, 0.53 a cycle. The loss comes from short conflicts, in which quads of
several ports wait for one slice, the windows fill and admission closes the
port. Two thirds of it is the window count, which leaves out the claims of the
current cycle, and one third is the run check. Without the run check the rate
could reach at most about 3936 (572 more quads), so the window count must
change as well to reach 3950. This is left for the RTL.

Frame workload
--------------

The frames print ``frame_quads_per_kcycle`` (3701 on seed 1, unchanged) and
``first_answer_cycles`` (63, the largest over the four frames, which give 63,
62, 62 and 56). The interface specification defines both, with the bound that
the wait for the first answers puts on a frame. Its section on throughput and
latency now defines every figure that the bench prints for the goals.

The first version of the frame figures failed a frame whose quads were all
taken before any of them was answered. Admission holds at most 256 quads
before the first answer, against about 4,060 in a frame, so that check could
never fail, and a scratch run with a scheduler latency of 3,000 cycles passed
it. The frame now waits for its first answer instead. That change was checked
with Verilator's lint only; the runs above are from the bench before it, in
which the wait is never reached.

hot_slice
---------

``hot_slice`` (seed 13) is in the list and fails: 20 of its 3,266 timed hits
take 12 to 15 cycles, against the bound of 11, for the cause given in top-5.
Eight hits from the four ports reach one idle slice in the two edges before
``req_ready`` can react. Its row stands in ``signoff/pending`` under
``afu_top:bench:run/test=hot_slice,seed=13``, since ``signoff`` accepts only
one list of open items::

   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

The row must name the bench's item, ``run/`` included. A row without it
matched nothing, and the run then failed the bench.

A failing run in the list reaches the other function checks as well. Coverage
builds its own binary and runs every run, and a run that fails makes the check
end in an error with no figure::

   ERROR coverage     1 of 2 items passed, 1288 s
           error run: run test=hot_slice,seed=13 of afu_top_tb does not pass: BENCH FAIL hot_slice: 20 errors, ...

The mutation check needs every run to pass without a mutant (its help, and
bench-5, where a failing run of the list failed it as a whole), and
gate-level simulation needs every run to pass on both netlists from every
start, so ``hot_slice`` fails there too. Neither was run on the full list here.
While ``hot_slice`` stands in the list, ``make test`` fails on coverage and
mutants at the top, and these checks give figures only from a copy of the
design file without that run, as below. No pending row was added for coverage
or mutants, because a row would leave them without figures.

Runs and bench time
-------------------

The bench allows twelve runs, and the list needed fourteen. The frames and the
peak traffic share the ``workload`` run, so the frames warm the tags. The
``stall`` and ``answer_order`` tests share a run, named
``test=stall,answer_order``; a run may now name several tests, which run in
turn, and each test can still be run alone.

All runs together must stay under 40 s, and the eleven runs before this
record took 43.8 s in ``signoff run`` on this machine. Four tests were made
shorter without dropping a check:

* ``answer_order`` runs its four ports at once, each on two slices of its own,
  instead of one port at a time over all eight slices. Each slice still sees
  the quads of one port only, so the quads of a port are still claimed oldest
  first. The 4,720 answers and 236 spells are unchanged.
* ``resets`` makes each of its nine clear-delay passes start with every port
  offering quads as ``rst_n`` falls, in one of eight clock phases, which was a
  separate loop of eight resets. The pages that the quads after each reset do
  not use are no longer mapped, the ``rst_n`` pulse with APB accesses inside it
  is 800 ns instead of 1,500 ns, and the ``presetn`` pulse meets 200 quads
  instead of 400.
* ``reset_pulses`` maps only page 9 after each main reset, the only page that
  its traffic uses.
* ``one_slice`` holds credits back for 120 cycles instead of 400 and holds
  cluster 2's ``rsp_ready`` low for 120 cycles instead of 200, which still
  covers the misses and replays of each pass.

A trial ran the deep-slice passes of ``one_slice`` in all eight slices at
once. It hung: admission closes every port while any slice holds
``PMT_ENTRIES`` quads, and each pass fills a slice's table with held misses,
so the passes must stay one slice at a time. It was withdrawn.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
   * - ``workload`` (frames, then 20,200 cycles of peak traffic)
     - 5,452
     - 25,668
   * - ``merge``
     - 3,121
     - 3,121
   * - ``one_slice``
     - 18,350
     - 15,470
   * - ``stall`` and ``answer_order`` (two runs before)
     - 8,719 and 12,473
     - 12,104
   * - ``pages``
     - 2,140
     - 2,140
   * - ``resets``
     - 24,615
     - 11,843
   * - ``reset_pulses``
     - 16,424
     - 12,653
   * - ``frames``
     - 5,164
     - 5,164
   * - ``random``
     - 4,930
     - 4,930
   * - ``full_table``
     - 10,663
     - 10,663
   * - ``races``
     - 4,894
     - 4,894
   * - ``hot_slice``
     - not listed
     - 2,185
   * - all runs
     - 116,945
     - 110,835

The testbench no longer formats its trace lines outside the trace window,
which saves some CPU time in every run.

Sign-off runs
-------------

All runs were pinned to core 13 with ``-j 1``, which other runs shared for
most of the time, so the times below are long and the CPU times noisy. The
bench before this record took 43.8 s of run time in ``signoff run`` (commit
``0d0711e``), and the CPU time of one unchanged run (``frames``) moved between
1.36 s and 1.86 s with the load, so the cycle counts above compare the two
benches better than their times.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``signoff run signoff/afu_top.toml -j 1 --only lock,design,bench,coverage``
       (commit ``3c95b77``, before the pending row had its ``run/`` prefix)
     - FAIL: bench 15 of 17 items (``hot_slice`` fails and its row matched
       nothing), coverage ERROR on the failing run
     - ``bench_quads_per_kcycle`` 3907, ``bench_max_hit_cycles`` 11,
       ``bench_frame_quads_per_kcycle`` 3701, ``bench_first_answer_cycles`` 63,
       ``rtl_simulation_s`` 31.3
   * - ``--only coverage,mutants`` from a copy of the design file without
       ``hot_slice``, outside the repository
     - coverage PASS, mutants PASS
     - lines 99.4%, branches 98.3% (the uncovered list equals that of the CI
       run on the present RTL); mutants 26 of 30 (86.7%) over all modules and
       20 of 20 in control logic, one more of each proved equivalent, 9 hung
   * - ``signoff run signoff/afu_slice.toml -j 1 --only design,bench,coverage``
       from a checkout of commit ``1faf59d``
     - design and bench PASS (14 of 14); coverage had not ended when this
       record was written
     - the slice's eleven runs took 42 s, its ``workload`` run now holding the
       peak traffic

The four survivors are those of bench-5 (the ``DROPPED`` saturation of slice
1, the word map of slice 2, the drain's ``quiet_q`` compare and the page word's
bit 21 in slice 6). Two catches moved between runs, since the order of runs
follows their length: the issue-window payload mutant is now caught by
``stall,answer_order`` instead of ``workload``, and the clock gate mutant of a
pending-miss entry by ``full_table`` instead of ``stall``.

Not run
-------

The top's bench was not run again with the pending row's final key, and the
frame wait of the last commit was lint-checked only. Gate-level simulation was
not run, because this build has no netlist. The slice's mutation check was not
run; its list still runs ``stall`` without ``answer_order``. Only seed 1 of the
peak traffic was measured.
