rtl-9: a bound on the hit latency
=================================

Tests at the pins of ``afu_top`` on the RTL of commit ``b1892ba`` gave hits of
20 to 25 cycles with every ``q<c>_rsp_ready`` high: every port offered a hit in
every cycle, 30 to 100% of them for one slice, while the completions of 8 to 24
new keys of that slice came back one a cycle. The documents then said that no
bound on a hit's latency could be derived, and gave 36 cycles measured on an
earlier RTL. The requirements hold a hit to 11 cycles, which this structure
cannot meet together with the rate target (plan, hit latency bound), so the
design needed a bound of its own.

Causes
------

Three mechanisms had no bound between them:

* A tag fill took a stage-1 slot whenever an entry of its slice was filled, at
  most every other cycle. The top held a completion back while its slice had
  quads waiting, but only for 17 cycles and only while a queue of four had room,
  so completions arriving one a cycle reached the slice one a cycle, and up to 31
  fills could fall into one wait.
* The allocator ranked quads by an age that stopped at 7, and quads of that age
  took turns, so a quad that had waited 7 cycles could be passed by younger
  ones that reached 7 after it.
* The response store ranked answers by an age that stopped 15 cycles after the
  transfer, after which answers left in the order in which they had reached
  it.

Mend
----

* The top tells each slice on a new input, ``in_waiting``, whether a claim can
  reach it at the next edge: a quad for it waits in the window of a cluster
  with room for an answer, or one of its replays can be granted. The slice
  schedules a tag fill only in a cycle in which ``in_waiting`` is low, so a fill
  never meets a claim. The filled entry waits in the pending-miss table, so the
  completion router's hold queue is gone.
* Window, claim-bus and response-store ages count to 31, and the allocator
  ranks by the whole age, so quads are claimed and answers leave in transfer
  order for as long as any wait of the bound.

The plan derives 32 cycles from these rules (5 cycles of pipeline, 16 quads of
the windows, 2 cycles for a page-table access, 7 edges while the cluster's
store has no credit and 2 cycles for older answers of the port). The argument
for the store's credits is the least direct of its terms. A hit that waits for
nothing takes six cycles whatever completions and replays arrive, and the
testbench checks that exactly.

Figures
-------

Longest hit with ``q<c>_rsp_ready`` high, from the testbench's own timing of
hits (``fill_burst`` is case B above, one run of 24 rounds per seed; the
heavier variant holds up to 31 completions and writes a page word in every
round):

.. list-table::
   :header-rows: 1

   * - Traffic
     - Seeds
     - ``b1892ba``
     - This RTL
   * - ``fill_burst``
     - 15 to 20 (24 rounds), 15 to 23 (48 rounds)
     - 22 to 26
     - 13 to 16 (15 to 23)
   * - ``fill_burst`` in the listed run, by ``+fill_seed``
     - 15 to 23
     - 22 to 25
     - 13 to 16
   * - heavier variant
     - 15 to 20
     - 22 to 25
     - 14 to 17
   * - ``workload``
     - 1 to 7
     - 12, 14, 12, 12, 13, 12, 11
     - 12, 14, 12, 12, 13, 12, 11
   * - ``hot_slice``
     - 13
     - 16
     - 16

The peak rate of the workload run (seed 1) stays at 3,913 quads per 1000
cycles. The top's synthesized logic grew from 42,043 to 43,065 cells
(``signoff run --only size``), mostly in the allocator's and the store's age
compares, against sign-off's ceiling of 42,000.

``make formal`` on this RTL, with the allocator's reference copy given the
same ages, proved every stage but ``won``, the outputs included; ``won`` did
not end within its 30 minutes.

Not run
-------

No figure here comes from a gate-level run or a layout. The bound of 32 is a
derivation, not a measurement, and the runs above are far below it.
