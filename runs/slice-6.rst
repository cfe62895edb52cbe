slice-6: where the router's violations gather, and a bounded route to GDS
===========================================================================

The detailed route of ``slice-5`` had stopped at 7,245 violations after its
third pass, about 16 minutes a pass on eight threads. This run looked for the
cause, tried four changes from the clock tree database of ``slice-5`` or from
the floorplan, and took the last of them through a detailed route bounded at
three passes, fill, extraction and GDS. All trials ran on six threads.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against ``slice-5``
     - Outcome
   * - a
     - global-route adjustments 0.6 on M2, 0.45 on M3, 0.15 on M4 and M5
     - M2 demand fell from 119,629 to 69,965 and M4 and M5 rose to 43%, but
       setup fell to -98.9 ps and hold to -85.8 ps at global route, and
       ``repair_design`` stopped on ``GRT-0183`` (heap underflow during 3D maze
       routing) in an incremental route of a clock net
   * - b
     - as a, and one site of padding on both sides of every cell
     - the global route had not removed its overflow after more than 100 extra
       iterations and was stopped
   * - c
     - placement density 0.54 instead of 0.62, adjustments 0.4, 0.3, 0.2, 0.2
     - 15,508 violations after the first pass and 3,792 after the second
       (``slice-5``: 22,374 and 7,175); stopped in the third pass
   * - d
     - as c with density 0.56, and the middle half of the channel beside the
       tag ways held lower through global placement
     - see below

The second pass of trial c wrote its markers. Binned by 5 um, half of the
3,792 lay in a patch about 25 by 40 um in the middle of the channel between
the tag ways, with up to 235 markers a bin, where the cells reached 60 to 88%
of the area after the tree and repair against about 50% elsewhere. The cells
there are the tag compare and way select (``XNOR2``, ``AND4``, ``OA22``), scan
flops and about 300 cells of the pending-miss table. Holding that area to
about 40% at global placement (trial d) lowered its density, but the patch
remained, with up to 169 markers a bin after the second pass. The nets named
most often in it are the gated clocks of the pending-miss entries
(``clknet_0_u_pmt.g_entry[N].u_entry.alloc_clk``). Each entry's allocation
fields (55 flops) are placed bit by bit beside the match logic, so every
entry's flops spread over about 45 by 70 um of the south half, and the 32
gated trees, each driven from a clock gate near the resolve logic at the
north of that area, overlap in it::

   u_pmt.g_entry[15].u_entry.u_alloc_gate.u_icg  icg (23.9 72.4)  sinks 55
       centre (36.5 27.8)  box x 16.7-59.1  y 3.2-72.6

One clock gate for each group of nearby flops of an entry, or the gate placed
at its flops, would shorten those trees. Neither has been tried.

Bounded route of trial d
------------------------

Trial d was taken through the committed stages, with the detailed route bounded
at its fourth pass (``route_end_iteration`` 3, counted from 0)::

   [INFO RSZ-0032] Inserted 26 hold buffers.                 (clock tree stage)
   worst slack max 8.6 / tns max 0.0 / worst slack min -9.4
   M2  197209  112133  56.86%   M3  330048  207961  63.01%   (global route, no overflow)
   M4  274952   93838  34.13%   M5  268281   72966  27.20%
   [INFO RSZ-0032] Inserted 262 hold buffers.                (repair at global route)
   worst slack max 10.8 / tns max 0.0 / worst slack min -7.8
   [INFO DRT-0199]   Number of violations = 14498.           (first pass, 14.7 minutes)
   [INFO DRT-0199]   Number of violations = 3023.            (second pass, 24.5 minutes)
   [INFO DRT-0199]   Number of violations = 2310.            (third pass, 21.3 minutes)
   [INFO DRT-0199]   Number of violations = 400.             (fourth pass, 13 minutes)

The fourth pass is the first that repairs only around the markers, and it cut
the count by five sixths, so the route was converging when the bound stopped
it. The 400 markers are spread over the channel (M2 spacing 77, M2 end-of-line
keep-out 72, M3 spacing 51, M2 shorts 45). A second stage that cleared the wires
of the 231 nets in violation and routed them again was tried and stopped: the
router runs its whole schedule again, including the two passes that rip up
every net, and its first pass rose to 2,487 markers. The next route therefore
raises the bound instead.

Final stage (fill, extraction with the kit's rules, one SPEF read for each
corner)::

   setup slow: wns -20.7 ps, tns -171.3 ps
   setup fast: wns 88.6 ps, tns 0.0 ps
   hold slow: wns 8.4 ps, tns 0.0 ps
   hold fast: wns -8.8 ps, tns -43.0 ps
   clock slow: insertion mean 331.1 ps, min 292.8 ps, max 360.3 ps, spread 67.5 ps over 5334 registers
   clock fast: insertion mean 194.3 ps, min 170.3 ps, max 219.2 ps, spread 48.9 ps over 5334 registers
   cells 30491 (without taps and fill): LVT 7953, RVT 19325, SLVT 3213 (10.5%)
   utilization 61.6% (cells, taps and macros over the core)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-5``
     - ``slice-6``
   * - setup SS at placement (ps)
     - +22.1
     - +19.4
   * - hold buffers, clock tree and global route
     - 561 and 3
     - 26 and 262
   * - setup SS / hold FF after repair at global route (ps)
     - -9.7 / -7.5
     - +10.8 / -7.8
   * - violations after the first, second and third passes
     - 22,374, 7,175, 7,245
     - 14,498, 3,023, 2,310 (400 after the fourth)
   * - setup SS / hold FF after extraction (ps)
     - not reached
     - -20.7 / -8.8
   * - cells after routing, SLVT share
     - not reached
     - 30,491, 10.5%

Not done: a clean route, the timing repair on extracted parasitics that the
last 21 ps of setup and 9 ps of hold need, and the clock-gate change above.
