rtl-10: service turns for fills and replays
===========================================

Tests at the pins of ``afu_top`` on the RTL of ``rtl-9`` showed that a slice
offered a quad in every cycle never made the tag fill or the replays of a
completed shading. Port 0 streamed hits of one slice, one a cycle, and another
port sent one miss of that slice. The miss was requested and completed at
once, and its quad was answered 2,191 cycles after the completion, 21 cycles
after the stream ended. A port that has a quad's answer in every cycle had the
same fault for the answers of its replays.

Causes
------

* A slice scheduled a tag fill only in a cycle in which the top's
  ``in_waiting`` was low, and that input stays high while a quad for the slice
  waits in a window. A slice that gets a quad in every cycle never has such a
  cycle.
* The allocator granted a replay only in a slot that no quad wanted. Its forced
  grant after ``REPLAY_WAIT`` cycles also required that no quad for the slice
  was offered (``URGENT_AGE`` was 0), so it never went through either.
* A response store sent a replay's answer only in a cycle in which no quad's
  answer waited, and with all four words of its ring taken the cluster gets no
  further replay grants.

Mend
----

The allocator counts three service turns, each once every 16 cycles from the
main reset (commits ``d5d183e`` and ``c0bea3e``):

* In the fill turn every slice sees ``in_waiting`` low and makes a tag fill if
  it holds a filled entry. A claim that meets the fill is held one cycle on its
  bus, as at a page-table access. The slice's logic is unchanged.
* Six cycles later, in the answer turn, every response store that holds a
  replay's answer sends it ahead of the quads' answers.
* Two cycles after that, in the replay turn, each cluster grants one replay to
  the next slice whose replay pick names it, even when quads want that slice,
  and no quad is claimed there in that cycle. The word that the answer turn
  freed in the cluster's ring is first seen in this cycle.

``URGENT_AGE`` is gone. The plan derives the hit bound again with one cycle for
each turn that meets a hit's wait, 40 cycles instead of 32, and a new bound
for fills and replays (plan, fill and replay bound): a completion's tag is
written within 775 cycles of its arrival, and the first requester of each
cluster is granted within about 706,000 cycles in the worst case. The replay
figure multiplies 344 grants of one slice's queue by 2,048 cycles, a worst
case that needs every slice busy, the page-table accesses and the ring at
their worst, and hundreds of replays of one cluster ahead. The interface
states both bounds and the edges of the turns, so that the testbench can allow
a lone hit one more cycle when it meets a turn.

Figures
-------

From ``signoff run signoff/afu_top.toml --only design,bench`` on the RTL before
(commit ``3699e2f``, the new run) and on commit ``d5d183e`` (``c0bea3e`` where
it differs):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtl-9``
     - ``rtl-10``
   * - ``hit_stream``: completion to answer while port 0 streams
     - none within 1,000 cycles (6 errors); answered 21 to 33 cycles after the stream
     - 44 and 51 cycles (misses from ports 1 and 2), 39 to 50 among other traffic
   * - port 0's rate during the stream
     - 999 per 1000
     - 993 to 998 per 1000
   * - peak rate on warm tags (``bench_quads_per_kcycle``)
     - 3,913; 3,907 to 3,913 over workload seeds 1 to 5
     - 3,913; 3,907 to 3,913 over workload seeds 1 to 5 (the bench binary of the run, ``+test=workload``)
   * - frame workload (``bench_frame_quads_per_kcycle``)
     - 3,677
     - 3,649 (3,651 on ``c0bea3e``); 3,634 to 3,671 over seeds 1 to 5
   * - longest hit, workload run (``bench_max_hit_cycles``)
     - 12
     - 12
   * - longest hit in the listed runs (``fill_burst``)
     - 17
     - 17
   * - top cells at synthesis
     - 48,331
     - 49,848 (49,159 on ``c0bea3e``)

The turns cost the frame workload 26 to 28 quads per 1000 cycles: its misses
now take fill and replay slots from quads. The 828 cells of ``c0bea3e`` are
mostly the replay turn's rotating search over the eight slices for each
cluster with its registers, and the answer turn's select in each response
store.

Timing
------

The first layout of ``d5d183e`` (stopped at the global route) put 700 of the
allocator's claim-bus payload registers and its bus registers over their setup
after the tree (worst -66 ps, from a window's slice register), where
``top-25`` had none: the replay turn's eight-way search over the slices and its
gate on every quad's win lengthened the claim path. Commit ``c0bea3e``
searches a cycle ahead into a register, drops a slice whose pick a grant has
just moved and passes it as if granted, cancels quad claims for the served
slice through the mask that already cancels claims for blocked slices, and
settles bus 1's replay choice before the late second quad selects it.
``make allocator-timing`` (the allocator alone, SS, ideal clocks) gives:

.. list-table::
   :header-rows: 1

   * - Worst path from
     - ``rtl-9``
     - ``d5d183e``
     - ``c0bea3e``
   * - the windows' eligibility
     - 743.6 ps
     - 802.7 ps
     - 769.2 ps
   * - the entry ages
     - 651.1 ps
     - 723.6 ps
     - 681.7 ps
   * - ``in_ready``
     - 801.9 ps
     - 835.2 ps
     - 808.9 ps
   * - register to register
     - 596.3 ps
     - 666.8 ps
     - 614.3 ps
   * - cells
     - 9,913
     - 11,346
     - 11,226

The bench's ``lone_hits`` and ``fill_hits`` steps failed on the mended RTL
until their exact-timing checks allowed one cycle for a turn: 18 lone hits of
7 cycles at first, all at the fill turn's or the replay turn's edge, then one
burst answer a cycle late at an answer turn.

The allocator's reference copy carries the same turns, and ``make formal``'s
stages (``sby`` on the miter, one core each) prove ``offered``, ``order``,
``load``, ``swap``, ``kept``, ``onehot``, ``taken`` and ``outputs`` on
``c0bea3e``. ``onehot`` first failed there from a start state in which the
registered slice of the replay turn had several bits set, which no run
reaches; the miter now proves the search one-hot or zero and takes the
register as such (commit ``b5a7381``). ``won`` did not end within 45
minutes, as on ``rtl-9``.

``.ci/run`` on a clean clone of ``c0bea3e`` (two pinned cores, empty HOME)
passes in 57 minutes: the bench, coverage and mutants of both levels and the
early sign-offs. The top's mutants leave survivors 15, 18, 20 and 29 (all
logic) and 91 and 92 (control), those of ``bench-7`` less survivor 11, a
slice number stuck in ``slice_waiting``, which ``hit_stream`` now kills. On
``d5d183e`` mutant 104, ``oldest_won[1]`` stuck at 1 in the term that selects
the second quad's entry for bus 1, survived. That select only feeds bus 1's
payload and its claim, which are used only when the second quad takes the
bus, and that decision has its own copy of the term, so the mutant changed no
output. Revision B's bench passes with the mend (``signoff run
signoff/afu_top_eco.toml --only design,bench``, 16 of 16, on ``d5d183e``).

Not run or open
---------------

The case in which every port sends random traffic over 48 keys at the rated
clocks, with completions 3 to 30 cycles after their requests, was not built
as a test; ``fill_burst`` and ``hit_stream`` cover its cause. The hit bound of
40 cycles is derived, not measured: the longest hit measured stays 17. The
replay bound's worst case is not approached by any run.
