rtl-2: where the workload loses its rate
=========================================

The workload gives 3701 quads per 1000 cycles on seed 1 against the goal of
3950. It was measured on the present RTL (``rtl-1``) with counters in a scratch
copy of the bench, bound into the testbench and read from the top's internal
signals, and with trial values of some limits in that copy. Nothing of it is
committed, and the RTL was not changed.

Where the quads are lost
------------------------

The bench measures each frame from its first to its last transfer (4,396
cycles over four frames, 16,273 quads). All four ports offer a quad in 4,364
of those cycles, so nearly every lost transfer (1,311) is a refusal by
admission (1,245). The first 150 cycles of each frame hold 73% of them:

.. list-table::
   :header-rows: 1

   * - Figure
     - First 150 cycles of each frame
     - Rest of each frame
   * - cycles
     - 600
     - 3,796
   * - quads per 1000 cycles
     - 2398
     - 3908
   * - refused port cycles
     - 961 of 2,400
     - 284 of 15,184
   * - refused by the pending-miss pool (``room_one`` low, or ``room_four`` low and another port's turn)
     - 887
     - 1
   * - refused by window room, run check or cluster cap
     - 74
     - 283
   * - response ports busy
     - 43%
     - 98.4%
   * - fullest slice, quads counted
     - 27 to 32 in 266 of 600 cycles
     - 24 at most

A frame begins with few tiles, and the workload sends each of them again every
few quads, so every quad of the first 50 cycles of a frame misses or merges
into a pending miss. In each frame none of the 158 to 161 quads taken in its
first 50 cycles is a hit, and its first answer leaves 56 to 63 cycles after its
first transfer, once the first completions are replayed. Meanwhile the merged
quads of those few tiles stay counted in their slices, the fullest slice
reaches the pool of 32, and admission opens one port at a time or none. In
cycles 50 to 75 of each frame the unit takes 0 to 7 quads.

After the frame start the response ports carry an answer in 98.4% of cycles,
so the 931 port cycles (5.3% of all) in which a port had nothing to send, 923
of them at the frame starts, are not made up later. The rest of each frame
loses 2.3%, mostly to full issue windows (185 port cycles, quads waiting for a
slice that another cluster's older quad holds) and the run check (96).

Replays wait behind quads at every shared resource. Of 52,432 cycles in which
a slice's replay queue held a requester, 52% had no room in the cluster's
four-entry replay ring (its credits are held from the grant until the answer
leaves the ring, which happens only when no quad answer waits), 16% lost the
slice to a quad, 12% lost the cluster's second claim bus to its second quad,
and 15% had a grant in flight.

Trials
------

Each trial changed one limit in the scratch copy, and several are unsound as a
design (the pool and cap are what keeps every admitted quad able to take an
entry).

.. list-table::
   :header-rows: 1

   * - Trial, workload seed 1
     - Quads per 1000 cycles
     - Longest hit
   * - present RTL
     - 3701
     - 10
   * - pool 40, or 48
     - 3673, 3662 (the cluster cap of 12 then refuses)
     - 11, 10
   * - pool 48, cap 15, no run or depth check
     - 3711 (1916 quads in the frame starts instead of 1439, 14,357 instead of 14,834 in the rest)
     - 9
   * - no run or depth check
     - 3688
     - 12 (fails)
   * - replay ring of 8 answers instead of 4
     - 3731
     - 10
   * - ring of 8 and pool 48, cap 15, no run or depth check
     - 3790
     - 10
   * - replay answers before quad answers when the ring is full
     - 3661
     - 10
   * - replays granted over quads after 3 cycles of waiting
     - 3616
     - 15 (fails)

Admitting more quads at a frame start only moves the backlog of merged quads
into the rest of the frame, where the ports are already nearly full. A larger
replay ring gains 30 quads per 1000 cycles at about 1,000 flops. No trial comes
near 3950.

Cause
-----

The rate is set by the frame starts of the workload together with the
bandwidth of the response ports. For about 60 cycles per frame the answers
wait on shading, and the rest of the frame leaves the ports only 1.6% of their
cycles to catch up, while 3950 needs them busy in 98.75% of all cycles. The
pending-miss pool is where the frame start shows, but not its cause. No small
change of the top RTL was found that keeps timing and cell count and reaches
the goal, so none was made.

Not run
-------

Only seed 1 of the workload was measured. The trials were not run through the
other bench runs, and none was synthesized.
