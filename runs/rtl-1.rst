rtl-1: answer order after long rsp_ready spells
===============================================

The stall run with ``+order_spell=18`` failed its answer order check on every
cluster (``runs/bench-4.rst``)::

   ERROR cycle 8872: cluster 0 id 193c accepted at 8848 answered after id 1942 accepted at 8863

Cause
-----

The response store ranked a new answer by a 4-bit stamp, the cycle count of
the transfer, which the quad carried from the port register to the store::

   afu_issue_window.sv:37   assign port_fields = {now, pixel, req_data[15:0], req_data[35:16]};
   afu_response_fifo.sv:45  lane_age[l] = now - lane_stamp[l];
   afu_response_fifo.sv:115 assign first_over_stored = lane_age[0] > stored_age;

The slot ages stopped at 15, but the age of an arriving answer was taken
modulo 16, so an answer that arrived 16 or more cycles after its transfer
ranked as new, and the answers of later quads passed it. Id 193c above was 24
cycles old when it was passed.

Nothing bounds how late an answer reaches the store. A quad leaves its issue
window only on a claim, and the allocator offers a cluster's quads only while
its store has room (``quad_room_one`` and ``quad_room_two``, counted from
``quad_credits_q``). Room comes back only when an answer moves to the pair of
registers beside the pins, so while ``rsp_ready`` is low the window quads wait
for the whole spell. After the claim the path is fixed: the claim bus register,
one more cycle for each cycle that a held bus waits for ``in_ready``, and four
cycles through the slice. A wider stamp would only move the wrap to a longer
spell, so the age has to stop counting where the quad waits.

Fix
---

The age is now counted rather than stamped. The window's age of each entry,
which the allocator already ranks by, is 4 bits wide and stops at 9, and the
allocator still sees it limited to 7. The claim bus takes the age in the 4
payload bits that held the stamp and adds one for every cycle that it is held.
The router carries it to the store unchanged. An age of 0 in the store is an
unhindered hit, 6 cycles after its transfer, so 9 stands for 15 cycles or
more, which is where the slot ages stopped before. Slot ages now stop at 9.
The shared cycle counter and the two subtractors of each store are gone, and
the logic between the store's registers and ``q<c>_rsp_*`` is unchanged.

For ages up to 15 the ranking is the same as before, and older answers rank as
equal and keep the order in which they reached the store, as the interface
specification states in its section on throughput and latency. The
specification did not change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - stall, seed 4, ``+order_spell=17`` (the bench's setting)
     - pass, 2,720 answers checked
     - pass, 2,720 answers checked
   * - stall, seed 4, ``+order_spell=18``
     - fail, 8 order errors
     - pass, 2,880 answers checked, slowest after 18 cycles
   * - stall, seed 4, ``+order_spell=40``
     - fail, stopped at 20 errors
     - pass, 6,400 answers checked, slowest after 40 cycles
   * - stall, seed 4, ``+order_spell=200``
     - fail, stopped at 20 errors
     - no order error, run stopped by the bench's watchdog at 200,000 cycles
   * - the same with the watchdog at 2,000,000 cycles (scratch copy of the bench)
     - not run
     - pass, 32,000 answers checked, slowest after 200 cycles, 203,247 cycles
   * - ``make bench``, top
     - 11 of 11 pass, 3701 quads per 1000 cycles, longest hit 10
     - 11 of 11 pass, 3701 quads per 1000 cycles, longest hit 10
   * - ``make bench``, slice
     - pass
     - pass
   * - cells, ``make top-synth``
     - 45,478 (``top-5``), 8,664 flops
     - 45,686, 8,612 flops

The bench binary was also run on all eleven runs of the bench before and after
with the bench's trace switched on for the whole run (``+trace_from=0
+trace_to=100000000``). Every transfer, shading request, completion and APB
access falls in the same cycle. Nine traces are identical. In the stall run
(seed 4) 24 answers and in the random run (seed 9) 2 answers leave in another
order. There the old store held back ten answers of quads that were already 24
to 37 cycles old, for 1 to 13 more cycles, while answers of later quads
left. The new order is the order of the transfers.

Workload seeds 1 to 31 and stall seeds 1 to 20, the stall runs with
``+order_spell=40``, all pass on the bench binary of the new RTL. The workload
averages 3676 quads per 1000 cycles with 3631 the lowest, and the longest hit
is 11 cycles, as in ``top-5``.

The 52 flops fewer are the stamps of the window entries and the cycle
counter, less the wider window ages. The logic grew by 260 cells. Its mix
changed in most cell types, and ``top-7`` shows Yosys moving the count by
several hundred cells for changes of names alone, so the share of the
increase that comes from the new increment on the claim buses was not
separated.

Not run
-------

Mutants, coverage, placement and timing were not run on this RTL, and the top's
paths that now end at the claim buses' age registers have no timing figures. The
spell-200 run needs more cycles than the bench's watchdog allows, which the bench
can only change in its own file.
