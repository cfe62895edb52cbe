bench-8: a hit offered as its cluster's second quad
===================================================

A one-line fault in the response store left its room-for-two flag unchanged
in cycles without a claim (``quad_room_two_q`` not assigned when
``quad_claims`` is 0), and every run of both levels and both revisions
passed with it. The flag only moves the second quad that a cluster offers, so
a flag left low after the store has emptied makes that quad wait for its
cluster's oldest, and no check timed such a quad. The peak rate of the
workload run fell from 3,913 to 3,834 quads per 1000 cycles with the fault,
which the bench reports as a figure and does not judge. The RTL was not
changed. Figures come from the testbench binary built as ``signoff`` builds
it, unless a line names a ``signoff run``.

The test
--------

The interface now states the rule that the allocator follows: a store has
room for eight answers once every quad of its cluster has been answered, and
a hit whose only wait is an older quad of its own cluster for another slice
is offered as the second quad, so while its store has room for two more
answers it takes six cycles, one more at a service turn and one more when
the older quad is answered in the cycle before it.

The step ``second_quad`` times such hits in eight draws. Each draw first
holds ``q0_rsp_ready`` low while port 0 sends 14 hits, so that the store's
last claims find room for one answer at most, and then lets every answer
go. Ports 1 to 3 then send hits of a drawn slice and of another slice in
turn, so that older quads of theirs wait for the drawn slice without
admission closing the ports on its guess. Port 0 sends a hit of the drawn
slice and, in the next cycle, a hit of a slice that no other quad wants. The
step fails when the second hit takes longer than the rule allows, and when
fewer than two draws held the first hit at least two cycles beyond six, since
then the draws would not show the rule. It runs in the ``port_resets`` run
with ``+second_seed=22``.

On the present RTL, seed 22::

   second quad 0: hits of slices 3 and 1 transferred at 6464 and 6465 took 12 and 6 cycles
   second quad 1: hits of slices 6 and 4 transferred at 6600 and 6601 took 12 and 6 cycles
   second quad 2: hits of slices 2 and 7 transferred at 6750 and 6751 took 11 and 6 cycles

With the flag left unassigned in cycles without a claim::

   ERROR cycle 6478: second quad 0: hit of slice 1 transferred at 6465 took 12 cycles, at most 8 allowed, while the older hit of slice 3 took 12
   ERROR cycle 6621: second quad 1: hit of slice 3 transferred at 6608 took 12 cycles, at most 8 allowed, while the older hit of slice 6 took 12

A first version in which only ports 1 and 2 sent hits of the drawn slice, in
every cycle, held the first hit two cycles at most, because admission's guess
closed those ports after two quads for one slice. On the present RTL it
failed its own minimum of held draws with two seeds of eight, so the streams
now alternate slices.

.. list-table::
   :header-rows: 1

   * - Run
     - Present RTL
     - Fault at ``afu_response_fifo.sv`` line 438
   * - ``port_resets,apb_resets,low_room,second_quad``, seed 12, ``+second_seed=22``
     - pass, second hit 6 cycles in 8 of 8 draws, first hit 11 or 12
     - fail, 8 errors, second hit 12 cycles
   * - ``second_quad`` alone, ``+second_seed`` 1 to 8 and 22 to 24
     - pass, second hit 6 cycles in every draw (64 draws of seeds 1 to 8: first hit 10 to 12)
     - fail in every seed, 8 errors each
   * - every other run of the list
     - pass
     - pass (the fault is seen by ``second_quad`` only)

Sign-off on commit ``680d1e3`` (``signoff run --only design,bench`` with
coverage or mutants as named):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - ``afu_top``: lock, design, bench, coverage
     - pass, 12 runs in 54 s of simulation, lines 99.6%, branches 98.9%
   * - ``afu_slice``: design, bench, coverage
     - pass, lines 99.1%, branches 98.8%
   * - ``afu_top_eco`` and ``afu_slice_eco``: design, bench
     - pass
   * - ``afu_top``: mutants
     - pass, 26 of 30 and 18 of 20 in control, the same survivors as before
   * - ``afu_slice``: mutants
     - pass, 26 of 30 and 19 of 20 in control

The gate-level runs of the new step (the ``gatesim`` check) were not run,
since no netlist of this commit was built.
