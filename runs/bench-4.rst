bench-4: tests for the top's surviving mutants
=============================================

The mutation check of ``afu_top`` left 7 of its 30 drawn mutants alive on the
present RTL, three short of the bar of 26. Two new checks were added to
existing runs, so the bench still has eleven runs. The RTL was not changed.
Figures are from the testbench pinned to one core, and from ``signoff run``
with ``-j 1`` where a line says so.

Turns of admission
------------------

The surviving mutant held bit 3 of one step of the rotating choice in
admission at 0. When fewer than four quads fit in a slice, cluster 3 then
loses its turn in some positions of the rotation and is opened a cycle or
more late. The interface specification, in its section on admission, chooses
one port in a rotating order among the ports that offered a quad in the cycle
before, so a port that offers alone must be chosen.

``full_table`` now ends with ``run_turns``. For each cluster in turn the other
three fill 29 entries of one slice with held misses. The cluster then offers
eight hits of other slices, one at a time with gaps of 2 to 5 cycles so that
every position of the turn is met, and then the three misses that fill the
table. Each quad must be taken within ``TURN_LIMIT`` (4) cycles of being
queued, which is the second cycle of its valid. The present RTL takes every
one of them after 4 cycles. With the mutant the run fails::

   ERROR cycle 10349: cluster 3, offering alone with little room in slice 7, taken 7 cycles after its quad was queued

Note that this check depends on the exact timing of admission. A change that
opens a lone port a cycle later must change ``TURN_LIMIT`` with it.

Order of answers
----------------

The surviving mutant held bit 0 of the stamp of answer lane 0 at 0 in the
response store of cluster 3. An answer whose quad was taken 15 cycles before
with an odd stamp then counts as the newest answer, and answers of later quads
pass it. The specification, in its section on throughput and latency, lets an
answer of a quad taken earlier leave first, and answers 15 cycles old or more
leave in the order in which they reached the store.

The bench did not check the order of answers. ``stall`` now ends with
``run_answer_order``. Each cluster alone sends bursts of 20 hits, each quad to
the next slice, with its ``rsp_ready`` low for the first 1 to 17 cycles of the
burst, each spell twice in cycles of either parity. A cluster's quads for idle
slices are claimed oldest first (plan, data flow), so their answers reach the
store in order and must leave in order. 1,360 answers are checked. With the
mutant the run fails::

   ERROR cycle 12031: cluster 3 id 4904 accepted at 12008 answered after id 490a accepted at 12022

With spells of 18 cycles (``+order_spell=18``) the present RTL fails the same
check on every cluster. The last quads of the window then reach the store 16
cycles after their transfer, the 4-bit age of the lane wraps to 0, and the
answers of quads taken after the port reopened pass them::

   ERROR cycle 10171: cluster 0 id 180e accepted at 10147 answered after id 1814 accepted at 10162

Here id 180e was 24 cycles old and id 1814 9 cycles old, so the specification
sends 180e first. This is a fault of the response store, which is left for the
RTL. The hit bound is not affected, because only quads taken while
``rsp_ready`` was low are passed. The run keeps its spells at 17 cycles until
the store is fixed, which is also the longest spell that still catches the
mutant.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - window of cluster 2, bit 0 of entry 1's slice held at 1 in the waiting
       flags of the completion queue
     - alive. A completion for the odd neighbour of a slice with quads of
       cluster 2 in window entry 1 is held up to 16 cycles more. Only the
       time of its replays changes, and a miss has no bound. A trial check
       timed a replay while a slow port kept its window filled, but the window
       of that port did not hold three quads long enough, and the check
       failed on no mutant, so it was not kept.
   * - ``DROPPED`` of slice 1 saturating at 57,343
     - alive. The bench cannot reach it within its time limit. A trial run
       of 65,540 dropped completions took 67,045 cycles and 17.5 s, and the
       eleven runs already take 26.7 s of the 40 s allowed. The run was not
       kept. ``check_dropped`` now expects a saturated count above 65,535.
   * - a miss-list word of slice 2 never freed
     - equivalent at the ports. Admission holds at most ``PMT_ENTRIES`` (32)
       quads in a slice, so at most 32 of the 128 words are in use, and the
       lowest free word is taken. A word lost for good still leaves 95 free
       words, and the word number is seen at no port.
   * - the drain's ``quiet_q == 4`` inverted for ``target_q`` alone
     - equivalent. ``target_q`` is read only by ``config_done``, which is
       read only in the states ``APB_CONFIG``, ``EPOCH_WRITE`` and
       ``CLEAR_WRITE``. The drain is entered only from ``IDLE``, with
       ``quiet_q`` cleared, so it spends at least four cycles with ``quiet_q``
       below 4 before the write, and the mutant sets ``target_q`` to ``8'hff``
       in the first of them. Leaving the drain for an APB access sets
       ``target_q`` on the same edge in both designs. A bounded check of the
       module against a copy with the mutant (Yosys ``sat``, from a zero
       start) found no difference in 24 cycles, but its induction did not
       close, so the proof is the argument above.
   * - page word bit 21 written as 0 in slice 6
     - equivalent at the ports. User bits have no effect in the slice, a
       page read is sent to slice 0 alone, and the top takes read data only
       from the slices that end the access, so slice 6's copy is never read.

Score and time
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top mutants caught, all modules
     - 23 of 30
     - 25 of 30
   * - bench time, eleven runs on one core
     - 26.9 s
     - 26.7 s
   * - ``rtl_simulation_s`` of the slice's bench run
     - 28.0 s (bench-3)
     - 27.1 s

The mutation check's own runs of the two mutants failed with the lines quoted
above, and the unmutated design passed every run at both levels. The whole
mutation check on this revision had not finished when this record was
written, so the 25 counts the two new catches on top of the 23 of the earlier
run on the same RTL. Coverage was not rerun.
