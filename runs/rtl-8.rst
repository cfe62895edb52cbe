rtl-8: ports at reset, rotating choices and the way of a miss
=============================================================

Tests at the pins of ``afu_top`` on the RTL of commit ``5cb141a`` showed four
faults, and reading the top for the same cause found a fifth. Each was mended
at its cause, and each has a step in the testbench that fails on ``5cb141a``.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault on ``5cb141a``
     - Cause
     - Mend
   * - ``q<c>_req_ready`` stayed high for one to four edges after ``rst_n``
       fell, and a quad taken then was dropped without an answer;
       ``apb_pready`` could stay high at the first ``pclk`` edge after
       ``presetn`` fell
     - every port register was reset synchronously, the ``clk`` ones from a
       register of the synchronizer's output
     - ``q<c>_req_ready``, ``q<c>_rsp_valid``, ``sh_req_valid``,
       ``apb_pready`` and ``apb_pslverr`` come from flops with an asynchronous
       reset on their synchronizer's output (``DFFASRHQNx1``, outside scan), so
       they fall with the reset
   * - with one to three quads of room in the fullest slice, the admission
       opened the same waiting port each time an entry was freed every four
       cycles
     - ``turn_q`` stepped every cycle, whatever was opened
     - the turn moves past the port opened
   * - with two clusters waiting for replay slots of one slice, one of them
       took three grants in four
     - the replay turn of a slice advanced by one at every grant, whatever
       cluster was granted
     - the turn moves past the cluster granted
   * - among quads of equal age for one slice, one cluster's turn could fall
       on every tag-fill slot while completions came one a cycle, so its hits
       waited until they stopped (33 to 36 cycles measured with page-table
       writes)
     - one tie pointer for all slices, stepping every cycle
     - one turn for each slice, moving past the cluster of the quad claimed
   * - two misses of one empty or stale set got the same way, so one key was
       shaded again while three ways stayed free
     - the victim came from the quad's own tag read alone
     - the compare stage leaves out the ways that pending entries of the set
       will fill and the way that the quad ahead chose
   * - a high pending-miss entry waited for its shading request, or for its
       replays, for as long as the slice kept reallocating low entries
     - the request, tag-fill and walker picks took the lowest entry
     - each pick starts above the entry it took last, and the request and
       fill picks are registered, so a request or fill leaves one cycle later

Tests
-----

The steps were written from the interface specification and the faults, not
from the mends. Figures on ``5cb141a`` are from each step run alone:

.. list-table::
   :header-rows: 1

   * - Step (run)
     - On ``5cb141a``
     - On the mended RTL
   * - ``port_resets`` (seed 12)
     - fails in 6 of 6 passes: ``req_ready`` 1111 just after the fall, 47
       quads taken after it, 8 never answered
     - passes
   * - ``apb_resets`` (seed 12)
     - fails in 8 of 8 passes: ``apb_pready`` stays high
     - passes
   * - ``low_room`` (seed 12)
     - cluster 2 takes the first five openings, a port is passed over up to
       20 times against at most 3
     - passes
   * - ``set_misses`` (seed 14)
     - fails in 24 of 24 cases: 36 new keys and 6 held keys shaded twice
     - passes
   * - ``busy_slice`` (seed 14)
     - 16 keys wait past 45 other requests, 11 keys wait over 300 cycles for
       their answer
     - passes

The project's four-state reset check no longer gives ``apb_pready`` a period
of grace. It reads every control output 1 ps after each reset falls and before
every edge while the reset is low: ``RESET FAIL`` on ``5cb141a`` (all five
outputs unknown 1 ps after the fall), ``RESET PASS`` after the mend.

No step was written for the allocator's turn. Traffic of held misses
completed one a cycle with hits from all four clusters did not bring quads of
equal age 7 together on one slice, because the admission keeps the windows
shallow, so it did not tell the two allocators apart. The traffic that found
the 33 to 36 cycles was not kept. The allocator's proof against its reference
copy (``make formal``) passes with the same rule in both.

Bench on the merged RTL
-----------------------

``signoff run signoff/afu_top.toml --only design,bench`` on the merged RTL
(commit ``1f53e3f``): 14 of 16 items pass. ``hot_slice`` stays listed, now with
20 of 3,266 hits at 12 to 16 cycles (12 to 15 before). The workload run now
fails on one hit of 12 cycles in its peak traffic (86,323 hits timed), since
the allocator's per-slice turn changes which tied quad goes first. It passed
with 11 before. Over workload seeds 1 to 40 the peak traffic gives 11 to 14
cycles and 81 hits over 11, against 11 to 13 and 59. The slice's list, which
runs through the top, fails on the same hit. The peak rate is 3,913 quads per
1000 cycles (3,907).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - ``5cb141a``
     - merged RTL
   * - slice cells, synthesized
     - 27,082
     - 29,990
   * - slice cell area, synthesized
     - 3,755 um2 (``slice-8``'s netlist)
     - 4,105 um2, 54.6% of the frozen outline
   * - allocator alone (``make allocator-timing``)
     - 8,025 cells, 788.8 ps to its claims
     - 9,092 cells, 815.9 ps
   * - top logic cells (sign-off's size check)
     - 41,785
     - 42,043, over the ceiling of 42,000

The slice's outline was frozen at RTL freeze, so the floorplan now takes the
frozen 75.6 by 151.2 um core instead of sizing it from each netlist, and the
starting utilization is listed as open.
