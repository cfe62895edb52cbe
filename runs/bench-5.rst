bench-5: answer order over long spells, and the completion hold
=================================================================

The answer order check was taken out of the ``stall`` run and given a run of
its own (``answer_order``), now with ``rsp_ready`` spells of up to 200 cycles.
The ``stall`` run gained a check that a completion is held only by quads for
its own slice. The bench now has twelve runs. The RTL was not changed.
Figures are from the testbench binary pinned to one core, and from
``signoff run`` pinned to two cores where a line says so.

Answer order over long spells
-----------------------------

The interface specification puts no bound on how long ``q<c>_rsp_ready`` may
stay low. In its section on throughput and latency, answers of quads taken 15
cycles or more before count as equally old and leave in the order in which
they reached the store. The earlier check stopped at 17-cycle spells, the
longest that the present response store passes.

``run_answer_order`` keeps its bursts of 20 hits, each quad to the next
slice, one cluster at a time. Spells of 1 to 24 cycles come twice, in cycles
of either parity, and longer ones grow by a quarter from 25 up to
``order_spell``, whose default is now 200 (25, 31, 38, 47, 58, 72, 90, 112,
140, 175 and 200 cycles). Each cluster meets 59 spells. With
``+order_spell=17`` the run repeats the former check exactly.

On the present RTL the run fails. Every spell of 18 to 24 cycles breaks the
order on every cluster, and so do 3 of the 11 longer ones. The cause is the
wrap of the lane's 4-bit age, as in bench-4::

   ERROR cycle 1879: cluster 0 id 02bc accepted at 1855 answered after id 02c2 accepted at 1870
   ERROR cycle 3654: cluster 0 id 049c accepted at 3453 answered after id 049d accepted at 3644

.. list-table::
   :header-rows: 1

   * - Figure
     - Former check (17-cycle spells)
     - ``answer_order`` run
   * - spells per cluster, longest
     - 34, 17 cycles
     - 59, 200 cycles
   * - answers checked
     - 2,720
     - 4,720
   * - answers out of order on the present RTL
     - 0
     - 68 (17 on each cluster)
   * - cycles of the run
     - 5,200 (``+order_spell=17``)
     - 12,473

The figure of 68 comes from a run with ``+max_errors=100000``. The run stops
at 20 errors by default. It is expected to pass once the response store keeps
the order of answers older than 15 cycles. Until then it stands in
``signoff/pending`` as a listed miss of the bench.

Completion hold
---------------

The mutant that survived in the waiting flags of the completion queue holds
bit 0 of the slice of cluster 2's window entry 1 at 1. A quad for an even
slice in that entry then also marks the odd neighbour as waiting, and a
completion for the neighbour is held up to 16 cycles more. The specification
holds a completion only while the slice that it names has quads in an issue
window.

``run_completion_hold`` ends the ``stall`` run. For each cluster in turn it
places three misses, one in each slice whose number differs from a chosen
slice in one bit, on the other three clusters, and holds their requests. The
requests complete together, first with every window empty and then while the
chosen cluster keeps its window full of hits for the chosen slice. The
cluster's ``rsp_ready`` is then high for one cycle in four. Each transfer frees
one room in the response store, the oldest window quad is claimed, and the
port opens for one more quad, so that the port register moves into entry 1
while entry 0 is still counted as full. A probe in a scratch copy of the RTL
showed entry 1 of cluster 2 holding a quad in 60 of the cycles that it
printed. Each answer must come no later after its
completion than with the windows empty. On the present RTL every answer comes
21 cycles after its completion in both cases. With the mutant built into a
copy of ``afu_top.sv`` the pass of cluster 2 fails::

   ERROR cycle 8318: key 0801d of slice 1 answered 23 cycles after its completion while cluster 2 waits on slice 0, 21 with the windows empty

An earlier attempt flooded one slice from two clusters with ``rsp_ready``
high. Admission kept those windows at one or two quads, entry 1 of cluster 2
was empty in every cycle that the probe printed, and the mutant passed.

Mutants
-------

The mutation check was run on this revision with ``signoff run --only
mutants``, pinned to two cores (37 minutes). Because the ``answer_order`` run
fails on the present RTL, and the check needs every run to pass without a
mutant, it was run from a copy of the design file outside the repository in
which that run carries ``+order_spell=17``, which is the former check. The
draw is the same as in the earlier records, since the RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-4
     - This record
   * - caught, all modules
     - 25 of 30 (counted, not rerun)
     - 26 of 30 (86.7%), one more proved equivalent
   * - caught, control logic
     - not given
     - 20 of 20 (100%), one more proved equivalent

The waiting-flag mutant (number 11) is caught by ``stall`` with the line
quoted above, and the answer stamp mutant (number 12) by ``answer_order``.
The other four survivors are those of bench-4, and their outcomes there still
hold:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``DROPPED`` of slice 1 saturating at 57,343 (bit 13 of the compare)
     - alive. It needs 57,344 dropped completions, one a cycle, which is
       more simulation than the bench's time allows.
   * - a miss-list word of slice 2 never freed (``reserve && first_free``
       inverted in the word map)
     - equivalent at the ports. Admission keeps at most 32 of the 128 words
       in use.
   * - the drain's ``quiet_q == 4`` inverted for ``target_q``
     - equivalent, by the argument in bench-4.
   * - page word bit 21 written as 0 in slice 6
     - equivalent at the ports. A page read returns slice 0's copy, and user
       bits have no effect.

With the committed bench, in which ``answer_order`` fails, the mutation check
fails as a whole until the response store is fixed. The ``answer_order`` and
``stall`` runs were also built, outside the repository, against a revision of
the response store whose ages stop at 15 cycles after the transfer instead of
wrapping, which is not part of this revision. Both passed, with the order of
all 4,720 answers and every completion answered 21 cycles after it in both
cases. The other ten runs and the mutation check were not run on that RTL.

Bench time
----------

The twelve runs were timed by ``signoff run --only design,bench`` on two
cores, on a shared machine whose load moved the same eleven runs between
26.7 s (bench-4) and 37.8 s (measured before these changes).

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - CPU time
   * - ``stall``, before (with the order check)
     - 12,194
     - 4.0 s
   * - ``stall``, after (with the completion hold)
     - 8,719
     - 2.8 s
   * - ``answer_order``, as committed (stops at its 20th error)
     - 4,856
     - 1.5 s
   * - ``answer_order`` run to its end (``+max_errors=100000``, or a fixed
       store)
     - 12,473
     - 4.6 to 4.9 s
   * - all twelve runs (``rtl_simulation_s``)
     -
     - 35.1 s, about 38.5 s once ``answer_order`` passes

The bench verdict was ``OPEN``: eleven runs pass, and ``answer_order`` fails
under its pending row. The longest spells take most of the new run's time,
so the margin to the 40 s allowed is small, and the growth of the long spells
is the place to trim if another run needs the time.

The slice's bench list keeps its eleven runs, so its ``stall`` run no longer
checks the answer order, which concerns the top's response store. Its
mutation check, run on this revision with ``-j 2``, passes both bars with 26
of 30 over all modules (one more proved equivalent) and 19 of 20 in control
logic, and its eleven runs pass without a mutant. Coverage was not rerun at
either level.
