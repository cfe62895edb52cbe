top-5: hit bound in the stall run
=================================

The sign-off bench failed one run on the merged top RTL::

   ERROR cycle 7549: cluster 2 id 3683 key 08f88: hit took 12 cycles (accepted at 7536)

Cause and fix
-------------

Cluster 2's quad for slice 1 waited six cycles for its claim. Cluster 1 held
three older quads for slice 1, and its response FIFO had room for one claim
only. The allocator still offered cluster 1's two oldest quads, so cluster 1
won slice 1 with its second quad, which could not be claimed, and slice 1
stayed idle for a cycle while cluster 2's quad waited. A cluster with room for
one claim now offers only its oldest quad.

Seeds 7, 10, 11 and 18 of the stall run then failed on a second cause. A port
whose ``rsp_ready`` had been low for a few cycles took a quad while every slot
of its FIFO was reserved and both registers beside the pins were full, so up
to 13 answers and window quads stood ahead of it. Such a port now waits.

.. list-table::
   :header-rows: 1

   * - RTL
     - Stall, seeds 1 to 20
     - Workload, seed 1
     - Workload, seeds 1 to 31
     - Cells (Yosys)
   * - before
     - seed 4 and seed 7 fail at 12
     - 3702
     - lowest 3627, longest hit 11
     - 45,546
   * - after
     - all pass, longest hit 11
     - 3701
     - average 3676, lowest 3631, longest hit 11
     - 45,478

All eleven runs of the sign-off bench pass (3701 quads per 1000 cycles,
longest hit 10 cycles).

Not met or not run
------------------

``hot_slice`` still fails on seeds 1 to 10, with hits of 15 to 17 cycles. Eight
hits for one idle slice taken in the two cycles before admission sees the
first of them need eight stage-1 slots, while their bounds end within seven,
so the last takes at least 12 cycles. Closing ports on a burst cost up to 700
quads per 1000 cycles in trials and still failed. Placement, mutants and
coverage were not run.
