bench-7: a failed completion overtaking a quad, and mutant survivors
====================================================================

The completion router no longer holds completions back, so a completion
reaches its slice two cycles after the pins while a quad of its key may still
be on its way to stage 4. The interface now allows either order. This record
covers the model's side of that change, a fault of the bench's scheduler that
the same run showed, and the tests added against the survivors of the
mutants check at both levels. The RTL was not changed. Figures come from the
testbench binary built as ``signoff`` builds it, pinned to one core, unless a
line names a ``signoff run``.

A failed completion before the quad's lookup
---------------------------------------------

Revision B's ``random`` run (seed 9, ``+rate_check=1 +rates``) failed on the
RTL of commit 90b73da::

   ERROR cycle 7221: cluster 3 id 32cc key 0aa4f (slice 2 set 41) accepted at 7214: response 2b30582b30582b32582b365832cc, expected one of: none yet

Quad 32cc was taken at 7214 while entry 8 of its key was pending, and the
entry's completion, with status 3, came to the pins at 7215. The slice took
the completion before the quad reached stage 4, so the quad found no pending
entry and hit the way that the key's earlier fill (entry 3, completion at
7165) had written. The model took the fill in force at acceptance as a
candidate only when no request of the key was out at acceptance. It now also
takes it when the request that was out ended with a failed completion at
least three cycles before the answer, because a lookup reaches stage 4 at
least three cycles before its answer. That covers both the completion that
overtakes the quad and the quad that merged and is looked up again after the
failure. A completion with status 0 needs no change, since its entry stays
pending until its tag fill has passed stage 4, and the fill is already a
candidate from its completion on. A key that was not pending at acceptance
and becomes pending before stage 4 was already covered, because the fill in
force and every later fill are candidates.

The scheduler under a pending change of ``RATE_CHECK``
-------------------------------------------------------

The same run then failed in its ``rates`` steps::

   ERROR cycle 29339: STATUS bit 0 still high after 200 reads
   ERROR cycle 29420: CONTROL after a write of RATE_CHECK: register 000 reads 00000002, expected 00000000

These did not follow from the first error. A build with only the model's
change still gave both. While ``RATE_CHECK`` may be set the bench's scheduler
keeps the requested ``rate_x``, and it judged that from the register's last
write. A write that clears ``RATE_CHECK`` completes on APB before the unit
drains, so from then on the scheduler shaded key 08ef9 one step coarser in x
(key bit 0 set). Every completion sent the requesters back through lookup,
and entries 0 and 1 of slice 0 took turns from cycle 13085 on::

   trace 13085: request key 08ef9 slice 0 entry 0 epoch 00000
   trace 13113: completion key 08ef9 slice 0 entry 0 status 0
   trace 13137: request key 08ef9 slice 0 entry 1 epoch 00000
   trace 13168: completion key 08ef9 slice 0 entry 1 status 0

The unit never drained, which the interface states for a scheduler that always
shades coarser. The scheduler now also keeps the requested x while an open
quad of the key was taken under the rate check. The change is in
``eco/bench.patch``.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (commit 90b73da)
     - After (commit 60f108c)
   * - revision B ``random``, seed 9, with ``rates``
     - 3 errors
     - pass, 7,904 quads, 1,096 requests, hits of 6 to 11 cycles
   * - ``signoff run signoff/afu_top_eco.toml --only design,bench -j 3``
     - fails on the run above
     - 16 of 16 items, 33.3 s of simulation
   * - ``signoff run signoff/afu_top.toml --only design,bench -j 3``
     - pass
     - 16 of 16 items
   * - ``random``, seeds 1 to 6, both revisions (B with ``rates``)
     - not run
     - all pass
   * - ``workload``, seeds 2 to 5, both revisions
     - not run
     - all pass, peak 3,907 to 3,913 quads per 1000 cycles, longest hit 12 to 14

Mutant survivors
----------------

Three cases were added to the bench. ``set_misses`` holds four misses at once
in a set whose four ways hold current keys, and the four new keys must each be
shaded once (eight rounds, one in each slice). It also sends a miss one cycle
behind a miss of another set of its slice, with three keys in each set, and
no key of either set may be shaded twice (four rounds). Its epoch change now
flips every bit of ``EPOCH``. ``full_table`` ends with walks that wrap: the
other clusters hold the lower 24 entries of a slice and one cluster the upper
eight, which complete one at a time from the highest down, and each must be
answered within 200 cycles (slice 2 with cluster 2, slice 0 with cluster 1).

.. list-table:: ``afu_slice``
   :header-rows: 1

   * - Survivor
     - Outcome
   * - 7, walker pick of cluster 1, request 19 stuck at 1
     - caught in ``full_table`` (cluster 1 answered with the id of a quad of
       cluster 0) and in ``set_misses``
   * - 16, pseudo-random victim, ``open_rotated[2]`` inverted
     - caught: ``key 08fb0, one of four misses held in the full slice 5 set fc, was shaded 2 times``
   * - 20, set compare of the miss ahead stuck at 1
     - caught: ``key 18722 of slice 2 set fa, beside a miss in set fb one cycle apart, was shaded 2 times``
   * - 21, request field bit 47 (entry 5's epoch bit 16) stuck at 0
     - caught: ``shading request for key 18722 carries epoch effff``
   * - 6, ``clear_pending`` stuck at 0 in ``clear_busy``
     - not reachable at the pins. The pending state lasts one cycle before the
       clear starts, and the top ignores ``cfg_idle`` from the write until
       four cycles after ``cfg_done``.
   * - 13, clock of entry 24's allocation gate inverted
     - not reached. The gated registers then load at the falling edge of the
       allocation cycle instead of the rising edge after it, and in that
       cycle the resolve stage compares the entry being allocated through its
       own bypass, so no reader of the half cycle was found.
   * - 14, tag way 3 chip enable stuck at 1
     - not reachable. Only reads while idle change, and no output uses them.
   * - 29, bit 6 of the free word index loses words 64 to 116
     - not reachable. A slice holds at most 32 quads, so the lowest free
       miss-list word never comes near 64.
   * - 93 (control), ``!out_valid`` stuck at 1 in the resolve stage's idle
     - not reached. It can only end a drain one cycle sooner, when the last
       answer has already been formed, and the top counts four idle cycles
       before it applies a write.

Revision B's whole bench passes with these cases (``signoff run
signoff/afu_top_eco.toml --only design,bench -j 3`` on commit e8c6b51, 16 of
16 items, 35.9 s of simulation against 33.3 s before).

``signoff run signoff/afu_slice.toml --only mutants -j 3`` on commit e8c6b51
caught 26 of 30 and 19 of 20 in control logic (22 of 30 before). The check's
only failure is the pending row ``afu_slice:mutants``, under which nothing
fails now.

.. list-table:: ``afu_top``
   :header-rows: 1

   * - Survivor
     - Outcome
   * - 21, walker pick of cluster 2 in slice 2, bit 29 of the prefix stuck at 1
     - caught in ``full_table`` by the walks that wrap
   * - 11, slice number of cluster 2's port register, bit 0 stuck at 1, in
       ``slice_waiting``
     - not caught. Its slice sees no claim coming while cluster 2's newest
       quad waits for it, so a tag fill can take the slot, and an odd slice
       defers its fills. A quad in the port register is claimed at the next
       edge, before the fill's slot, so a delay needs a stream of claims
       from that register alone in consecutive cycles, and the port took a
       quad only every other cycle in such a stream. A step with cluster 2 streaming
       hits to slice 6 while fills of slice 6 were due passed on the mutant
       (152 hits, all of 6 cycles) and was not kept.
   * - 15, ``DROPPED`` of slice 1 saturating at 0xdfff
     - not caught. The count must pass 57,344 drops, one a cycle. A step that
       saturated slice 1's count took 65,537 cycles and 15.6 s of simulation
       against the 40 s that the whole list may take, so it was not kept.
   * - 18, one word of slice 2's miss list never free again
     - not reachable. The lowest free word is taken, and a slice never holds
       more than 32 quads, so one word of 128 is never missed.
   * - 20, ``quiet_q == 3'd4`` inverted in the logic of ``target_q``
     - equivalent, though sign-off's proof did not finish. Every drain
       enters with ``quiet_q`` at 0 and passes through the counts 0 to 3, in
       each of which the mutant sets ``target_q`` to all slices. An APB
       access is served at most once in five ``pclk`` cycles, so it can take
       only one of those cycles, and one that needs the bus leaves the drain,
       which then starts again at 0.
   * - 29, bit 21 of slice 6's page word stuck at 0
     - not reachable. The user bits have no effect, and a read returns slice
       0's copy.

``signoff run signoff/afu_top.toml --only mutants -j 3`` on commit e8c6b51
caught 25 of 30 (83.3%, one other replaced as equivalent) and 18 of 20 in
control logic, against 24 of 30 before. The bar of 26 is still missed. The
control bar is met, and its survivors 91 (``!any_unsent`` stuck at 1 in slice
5's request pick) and 92 (slice 5's walker ``chain_hold`` stuck at 1) were not
examined.

What was not run
----------------

Revision B's mutants were not run. The rows ``afu_slice:mutants`` and
``afu_top:mutants`` of the pending list still describe the bench of bench-6.
Sign-off now asks for the first to be removed.

