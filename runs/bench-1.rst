bench-1: first testbench runs, hit latency and rate
===================================================

The testbench was run against the first complete RTL of both levels. Merge,
one_slice and reset_pulses passed. The workload gave 3296 quads per 1000
cycles, and workload, merge, stall and pages missed the 11-cycle hit bound::

   ERROR ... hit took 16 cycles
   FIGURE quads_per_kcycle 3296
   FIGURE max_hit_cycles 16

A hit was answered late when the cluster's response FIFO held answers of
replays and younger hits ahead of it, and when several quads that admission had
let in reached one slice together with tag-fill bubbles. Admission did not
count the response backlog, and the allocator let younger quads pass old ones.
The frames run also accepted quads during an epoch drain, because a phantom
APB access put the bridge one access behind (see below).

Fixes in order, each measured on the workload run with seed 1:

.. list-table::
   :header-rows: 1

   * - Change
     - Quads per 1000 cycles
     - Worst hit
   * - first RTL
     - 3296
     - 16
   * - load limit per cluster, replays only in idle slots
     - 3267
     - 15
   * - strict age order, the slot after a bubble kept, limits tuned
     - 3370
     - 11
   * - fill and page slots counted in the slice queue
     - 3346
     - 11
   * - replay grants in consecutive cycles (``rp_full``), exact cap count,
       FIFO backlog counted above two answers
     - 3454
     - 11

The rate goal of 3950 is not met. With the last RTL a port is not ready in
about 13% of cluster-cycles; the load limit, the per-cluster cap and the wait
limit close it, in that order, and slices are idle in 44% of their slots. A
copy with ``PMT_ENTRIES`` = 48 (cap 12) gave 3489 on average over nine seeds,
so the table size is not the limit. A seed sweep (seeds 21 to 28) still shows
12-cycle hits on two of nine workload seeds: the wait estimate of admission
does not count tag-fill bubbles from completions that arrive after a quad was
admitted, nor answers of younger quads that overtake it in the FIFO. Both are
open.

The top synthesized (generic Yosys mapping to ASAP7 RVT at SS, slice as a black
box) to 32,565 cells on the first RTL and 30,935 cells (7,265 flops) on the last,
against the plan's 20,000 and the customer's 14,000. The quad crossbar muxes 16
window entries into every slice and the answer crossbar is flat; neither has
been reduced yet.

The phantom APB access came from the simulator, not from the RTL: Verilator
does not re-evaluate a continuous assignment after a class method writes a
module variable, so the Yosys-read top used by the mutation check saw a stale
``apb_psel``. The testbench now drives the APB pins from a module process.

Mutants
-------

The first mutation run (signoff, ``--only mutants``) could not start, because
the bench failed on the Yosys-read top for the APB reason above. After that fix
it caught 20 of 30 mutants over all modules and 18 of 20 in control logic. New
stimulus in ``one_slice`` (all four ways of a set filled in every slice, long
per-cluster lists, merges into high entries, failed completions of merged
entries, misses waiting on the credits) raised this to 24 of 30, short of 26.

The survivors that remain change only fairness (the allocator's replay
starvation counter and the walker's round-robin), the saturation of
``DROPPED`` after about 57,000 drops, one of 128 miss-list words lost at reset
(the per-cluster cap never lets the list run out), the drain's quiet count,
and a page word's user bit in a slice other than slice 0. A check that a replay
is answered within 600 cycles under full hit traffic to its slice failed on the
unmutated RTL in every slice: replays wait until the hit traffic stops. The
specification gives a miss no latency bound, so this is recorded as a weakness
of the allocator's replay policy, not as a test failure.
