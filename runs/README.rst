Runs
====

Each row is one run of a flow stage or of the testbench that decided
something. Figures are at the SS corner in the ``func`` mode with scan flops,
clock gates, 5% OCV and the specified uncertainty, with ideal clocks before the
clock tree. The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``slice-1``
     - ``afu_slice``
     - detailed placement
     - -144.6
     - -140,358
     - not repaired
     - 0 (trial global route)
     - not run
     - 27,446 cells, 5,830 um2 synthesized
   * - ``slice-2``
     - ``afu_slice``
     - detailed placement
     - +9.2 (-74.7 at trial global route)
     - 0 (-521.6)
     - -9.5 at FF, not repaired
     - 0 (trial global route)
     - not run
     - 27,624 cells synthesized, 57.3% utilization
   * - ``top-1``
     - ``afu_top``
     - placement on a provisional slice abstract
     - -551.8
     - -390,535
     - +4.2 (ideal clocks)
     - not run
     - not run
     - about 31,000 cells, die 354.7 x 428.2 um
   * - ``slice-3``
     - ``afu_slice``
     - detailed placement, trial global route
     - +9.3 (+12.7 at trial global route)
     - 0 (0)
     - -23.9 at FF, not repaired
     - 0 (trial global route)
     - not run
     - 27,082 cells synthesized, 26,827 placed
   * - ``slice-4``
     - ``afu_slice``
     - detailed route stopped in its fourth pass (older netlist); rerun to the clock tree
     - +12.4 after the tree (rerun)
     - 0
     - +12.4 at FF after the tree
     - 0
     - 5,931 router violations when stopped
     - 33,774 cells after the tree, 62.6% utilization
   * - ``slice-5``
     - ``afu_slice``
     - detailed route, stopped after its third pass
     - -9.7 after repair at global route
     - -28.9
     - -7.5 at FF
     - 0
     - 7,245 router violations when stopped
     - 27,082 cells synthesized
   * - ``top-2``
     - ``afu_top``
     - placement on a provisional slice abstract
     - -183.1
     - -137,084
     - -1.9 (ideal clocks)
     - 0 (run 3)
     - not run
     - 50,362 cells synthesized, 57,206 placed
   * - ``top-3``
     - ``afu_top``
     - placement on a provisional slice abstract
     - -223.9 (-272.6 at global route)
     - -133,793
     - +0.08 (ideal clocks)
     - 0 (global route)
     - not run
     - 49,547 cells synthesized, 57,073 placed

   * - ``top-4``
     - ``afu_top``
     - placement on a provisional slice abstract
     - -195.4 (-188.0 at global route)
     - -7,413
     - not repaired
     - 0 (global route)
     - not run
     - 45,546 cells synthesized, 49,483 placed
   * - ``slice-6``
     - ``afu_slice``
     - detailed route bounded at four passes, fill, extraction, GDS, views, sign-off
     - -20.7 after extraction
     - -171.3
     - -8.8 at FF after extraction
     - 0
     - 400 router violations; sign-off 7 DRC markers and 41 shorts
     - 30,491 cells after routing, 61.6% utilization
   * - ``top-6``
     - ``afu_top``
     - placement on the slice's final views; clock tree started
     - -130.0 (-127.8 at global route)
     - -1,927
     - -25.3 (ideal clocks)
     - 0 (global route)
     - not run
     - 49,658 cells placed, die 373.7 x 439.0 um
   * - ``slice-7``
     - ``afu_slice``
     - detailed route; interrupted in its sixth pass, restarted from the global route
     - +11.1 after repair at global route
     - 0
     - +1.4 at FF after repair at global route
     - 0
     - 272 router violations after the fifth pass
     - 31,419 cells at global route, 300 clock gate clones

   * - ``top-8``
     - ``afu_top``
     - own clock tree without timing repair; trial route
     - -87.5 placed; -326.6 at global route, unrepaired after the tree
     - -5,991 placed; -135,302 at global route
     - -136.1 at FF at global route, unrepaired
     - 0 (global route, M7 at 8.2%)
     - 24,797 router violations after the first pass, route running
     - 49,905 cells placed
   * - ``rtl-1``
     - ``afu_top``
     - synthesis; bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - 45,686 cells synthesized
   * - ``rtl-2``
     - ``afu_top``
     - bench, workload measured with scratch counters
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL unchanged
   * - ``slice-8``
     - ``afu_slice``
     - GDS and sign-off run from a route bounded to two passes
     - +6.3 (sign-off)
     - 0
     - +1.8 at FF (sign-off)
     - 0 (global route)
     - 3,446 router violations, 168 DRC markers, 222 shorts
     - 31,439 cells, 63.7% utilization
   * - ``top-9``
     - ``afu_top``
     - GDS and sign-off run from a trial route of one pass, no setup repair after the tree
     - -130.6 placed; -412.0 at global route; -470.4 after extraction
     - -12,076 placed; -177,073 after extraction
     - -3.1 at FF after extraction (5,695 hold buffers after the tree)
     - 0 (global route, M7 at 5.3%)
     - 25,546 router violations after the first pass
     - 57,944 cells routed, 45,478 synthesized

   * - ``rtl-3``
     - ``afu_top``
     - placement and trial global route of a trial RTL, later withdrawn in part; placement of the RTL before it; bench
     - -128.1 placed (-75.8 before); -198.9 at global route
     - -74,075 placed (-3,363 before); -151,246 at global route
     - -29.9 (ideal clocks)
     - 0 (global route, M7 at 7.9%)
     - not run
     - 45,982 cells synthesized, 50,954 placed
   * - ``slice-9``
     - ``afu_slice``
     - unbounded detailed route from ``slice-8``'s clock tree with new global-route adjustments, GDS and sign-off run
     - +10.6 (global route, repaired); +3.6 (sign-off)
     - 0
     - +0.8 at FF (sign-off)
     - 0 (global route)
     - 3 router markers after 28 passes; DRC and LVS clean; 5 pins over the slew limit
     - 31,323 cells, 63.6% utilization
   * - ``slice-10``
     - ``afu_slice``
     - macros of a column 2.16 um apart, repair at global route 25% under the slew limit; routed, GDS, SIGNOFF PASS
     - +5.7 after extraction (+9.9 at global route)
     - 0
     - +0.7 at FF after extraction
     - 0 (global route)
     - 0 router markers after 10 passes; DRC and LVS clean
     - 31,596 cells, 63.9% utilization
   * - ``top-11``
     - ``afu_top``
     - present RTL placed on ``slice-9``'s views, clock tree, global-route trials
     - -86.7 placed; -151.0 after the tree; -261.5 at global route
     - -11,880 placed; -83,449 after the tree; -156,432 at global route
     - +13.7 after the tree (5,278 hold buffers)
     - 0 (global route, M7 at 3.2%)
     - not run
     - 46,149 cells synthesized, 51,770 placed
   * - ``top-12``
     - ``afu_top``
     - placement trial, port gates held beside the port registers
     - -84.5 placed; -205.9 at a trial global route
     - -33,403 placed; -91,375 at a trial global route
     - -37.3 (ideal clocks)
     - 0 (trial global route)
     - not run
     - 52,220 cells placed
   * - ``top-14``
     - ``afu_top``
     - global-route trials on ``top-11``'s tree; placement trial with the response heads at the die edge, tree stage stopped in setup repair
     - -142.8 at global route with ``-resistance_aware`` on ``top-11``'s tree; -116.9 placed (trial); -142.1 in the tree's setup repair
     - -78,325 at global route; -41,518 placed
     - -28.8 at global route, not repaired; -37.5 placed (ideal clocks)
     - 0 (global route, M7 at 9.6%)
     - not run
     - as ``top-11``
   * - ``rtl-4``
     - ``afu_top``
     - bench and mutants on the allocator's payload gate enables
     - not placed alone (``top-15`` carries it)
     - not run
     - not run
     - not run
     - not run
     - 45,932 cells synthesized
   * - ``top-15``
     - ``afu_top``
     - present RTL before ``rtl-5`` on ``slice-10``'s views: placement, tree with gated branches balanced, global route, two detailed-route passes, GDS, sign-off run
     - -119.2 placed; -187.7 after the tree; -142.9 at global route; -148.8 after slew and hold repair (no setup repair); -243.3 in sign-off (func SS)
     - -56,077 placed; -128,625 after the tree; -122,118 at global route, repaired; -191,369 after extraction
     - +13.1 after the tree; +2.2 at global route, repaired; +10.0 at SS and +5.7 at FF in sign-off; -56.4 in shift at the reset synchronizers
     - 0 (global route, M7 at 13.5%)
     - 5,017 router markers after two passes (4,566 in sign-off); 7,073 DRC markers (6,200 M4.W.3) and 204 LVS shorts in sign-off
     - 45,932 cells synthesized, 51,476 placed, 59,406 routed
   * - ``rtl-5``
     - ``afu_top``
     - the allocator's claim path without counts, proved equal to the one before; allocator alone at ideal clocks
     - 696.0 ps arrival from the windows' eligibility, against 958.6 ps
     - not run
     - not run
     - not run
     - not run
     - allocator 8,045 cells, against 7,786
   * - ``top-16``
     - ``afu_top``
     - ``rtl-5`` on ``slice-10``'s views: placement, tree, global route; repair at global route stopped on GRT-0183
     - -24.2 placed; -121.6 after the tree; -85.5 at global route before its repair (no setup repair)
     - -2,131 placed; -49,228 after the tree; -24,004 at global route
     - +12.5 after the tree; -36.1 at global route, not repaired
     - 0 (global route, M7 at 20.9%)
     - not run
     - 46,580 cells synthesized, 50,218 placed
   * - ``slice-11-signoff``
     - ``afu_slice``
     - sign-off of ``slice-10``'s final database with the present RTL and bench, recorded
     - +5.7 (SS)
     - 0
     - +0.7 (FF)
     - 0
     - clean
     - 27,076 cells synthesized
   * - ``top-17``
     - ``afu_top``
     - ``rtl-5`` on ``top-16``'s placement: tree with its setup repair; global route stopped for ``top-18``
     - -110.4 after the tree's setup repair, -117.3 at the stage's end
     - -31,501; -38,495
     - +12.5 (5,062 hold buffers)
     - not run
     - not run
     - as ``top-16``
   * - ``top-18``
     - ``afu_top``
     - ``rtl-5``, spine spread (density 0.40, padding 1): placement, tree, repaired global route, detailed route pass 0
     - -48.3 placed; -143.0 after the tree; -47.6 at global route after its repair
     - -1,968; -30,821; -7,062
     - +14.2 at global route
     - 0 (global route, M7 at 9.5%)
     - 24,115 router markers after pass 0
     - 49,821 cells placed
   * - ``rtl-7``
     - ``afu_top``
     - trial: key hash behind the port register, placed; not kept
     - -65.7 placed; -138.2 after the tree
     - -8,871; -46,715
     - +11.4 after the tree
     - not run
     - not run
     - 46,980 cells synthesized, 51,258 placed
   * - ``top-19``
     - ``afu_top``
     - trial: per-layer global-route adjustments on ``top-18``'s tree, global route only
     - -58.4 before the repair; -48.6 after it
     - -10,036; -7,281
     - +14.2
     - 0 (M7 at 7.2%)
     - not run
     - 74,704 instances
   * - ``top-20``
     - ``afu_top``
     - ``rtl-5`` on ``top-18``'s placement: scan chains ordered after the tree, per-layer adjustments; tree, global route, detailed route, repair on the extracted route
     - -143.4 after the tree; -37.3 at global route; -122.0 after extraction
     - -32,630; -5,207; -19,789
     - +11.3 after the tree (643 hold buffers); +15.0 at global route
     - 0 (M7 at 5.4%)
     - 0 router markers after seven passes (1 h 19 min on eight threads)
     - 69,593 instances at global route
   * - ``top-21``
     - ``afu_top``
     - trial: ``top-20``'s tree with little M3 and M5 left in the channels, global route only
     - -59.7 before the repair; -37.8 after it
     - -10,832; -4,648
     - +15.0
     - 0 (M7 at 10.1%)
     - not run
     - as ``top-20``
   * - ``sdc-3``
     - ``afu_slice``, ``afu_top``
     - trial: slice through the tree and its early views; top placed on them and through the tree stage with a buffer at each slice clock pin
     - slice +1.6 after the tree; top -38.3 placed, -130.9 after the tree
     - slice 0; top -1,731 placed, -27,156 after the tree
     - slice -4.7 after the tree; top -29.9 placed (ideal clocks), +13.8 after the tree (716 hold buffers)
     - not run
     - not run
     - top 50,016 cells placed, 53,602 after the tree
   * - ``rtl-8``
     - ``afu_top``, ``afu_slice``
     - bench of the mended RTL (ports at reset, rotating choices, way of a miss)
     - not run
     - not run
     - not run
     - not run
     - not run
     - slice 29,990 cells synthesized; top 42,043 logic cells
   * - ``slice-12``
     - ``afu_slice``
     - RTL of ``rtl-8`` in the frozen outline: floorplan to views, sign-off
     - +2.3 after the tree; -7.1 at global route; +13.1 after extraction
     - 0 after the tree; -7.3 at global route
     - -10.3 after the tree; -2.9 at global route; +0.06 at FF after extraction
     - 0
     - 0 router markers after seven passes (20 min on eight threads); DRC and LVS clean
     - 29,984 cells synthesized, 54.6% starting utilization
   * - ``top-22``
     - ``afu_top``
     - RTL of ``rtl-8`` on ``slice-12``: placement, tree, global route, detailed route
     - -136.4 after the tree; -63.0 at global route; -118.4 after extraction; -262.9 after the repair stage
     - -30,859; -8,697
     - +0.2 after the tree; +15.0 at global route
     - 0 (M7 at 8.1%)
     - 0 router markers after seven passes (42 min on ten threads); LVS 6 shorts in the slices' margins (``top-23``)
     - 46,897 cells synthesized, 54,208 at global route
   * - ``eco-4``
     - ``afu_slice_eco``, ``afu_top_eco``
     - rate-check ECO on ``slice-12`` in one round of the incremental route, the slice's repair on the extracted route, final, sign-off; on ``top-22`` the round placed its cells, and its detailed route ended twice in the first pass
     - +6.3 after the round; +13.7 at sign-off
     - 0
     - -4.1 at FF after the round; +0.5 at FF at sign-off
     - not reported (incremental)
     - slice 0 router markers after seven passes (17 min on seven threads), DRC and LVS clean
     - slice 119 cells added, none moved, 5,505.5 um2; top 92 cells added, none moved
   * - ``top-23``
     - ``afu_top``
     - ``top-22``'s placement, tree to final stage with the slice margins blocked, sign-off
     - -137.2 after the tree; -64.0 at global route; -145.6 after extraction; -122.4 at sign-off
     - -34,067; -6,983; -39,954
     - +0.2 after the tree; +15.0 at global route; -9.9 at FF at sign-off
     - 0 (M7 at 10.65%)
     - 16 router markers after 20 passes (68 min on seven threads); DRC 4,332 markers of M4.W.3 only; LVS clean
     - 54,213 cells placed
   * - ``rtl-9``
     - ``afu_top``, ``afu_slice``
     - bench of the RTL with the hit bound (fills only in slots that no claim can meet, ages to 31)
     - not run
     - not run
     - not run
     - not run
     - not run
     - slice 29,720 cells synthesized; top 43,065 logic cells
   * - ``slice-13``
     - ``afu_slice``
     - RTL of ``rtl-9`` in the frozen outline: floorplan to views, sign-off
     - +5.1 after the tree; -33.1 at global route; +15.5 after the repair stage; +8.6 at sign-off
     - 0 after the tree; -64.5 at global route
     - -5.9 after the tree; +2.1 at global route; +0.6 at FF at sign-off
     - 0
     - 0 router markers (21 min on seven threads); DRC and LVS clean
     - 29,720 cells synthesized, 54.2% starting utilization
   * - ``top-24``
     - ``afu_top``
     - RTL of ``rtl-9`` on ``slice-13``: synthesis to final, sign-off
     - -0.6 placed; -113.7 after the tree; -53.2 at global route; -94.1 at the final stage; -84.3 at sign-off
     - -26,768; -7,946; -29,758
     - +13.4 after the tree; +15.0 at global route; met at sign-off
     - 0 (M7 at 11.0%)
     - 2 router markers (32 min on ten threads, 21.8 GB); LVS clean
     - 48,331 cells synthesized, 54,794 final
   * - ``eco-5``
     - ``afu_slice_eco``
     - rate-check ECO on ``slice-13``: round, repair, final, sign-off
     - +17.2 at the final stage
     - 0
     - +0.7 at FF at the final stage
     - not reported (incremental)
     - 0 router markers (33 min on four threads); DRC and LVS clean
     - 119 cells added, none moved
   * - ``eco-6``
     - ``afu_top_eco``
     - rate-check ECO on ``top-24``: round, repair, final, partial sign-off
     - -87.3 at the final stage; -76.4 at sign-off
     - -28,211
     - +7.2 at FF at the final stage
     - not reported (incremental)
     - 2 router markers (41 min on seven threads, 24.5 GB); LVS clean
     - 79 cells added, none moved
   * - ``top-25``
     - ``afu_top``
     - RTL of ``rtl-9`` on ``slice-13``, margins closed on M3 and M5, heads clocked late: floorplan to final, sign-off
     - -110.9 after the tree; -13.3 at global route; -59.7 at the final stage; -50.5 at sign-off
     - -17,842; -230; -10,396
     - -1.0 after the tree; -8.6 at global route; -5.4 at FF at sign-off
     - 0 (M7 at 14.8%)
     - 1 router marker (47 min on eight threads, 20.9 GB); LVS clean
     - 54,410 cells final
   * - ``eco-7``
     - ``afu_top_eco``
     - rate-check ECO on ``top-25``: round, repair, final, sign-off
     - -63.1 at the final stage
     - -9,622
     - -1.6 at FF at the final stage
     - not reported (incremental)
     - 1 router marker (62 min on five threads, 24.0 GB)
     - 82 cells added, none moved
   * - ``rtl-10``
     - ``afu_top``, ``afu_slice``
     - bench of the RTL with the service turns (fill, answer and replay turns every 16 cycles)
     - not run
     - not run
     - not run
     - not run
     - not run
     - top 49,151 cells synthesized (``c0bea3e``)
   * - ``top-26``
     - ``afu_top``
     - RTL of ``rtl-10`` on ``slice-13``, spine capped by the area limit: synthesis to final, sign-off without DRC
     - -5.8 placed; -105.9 after the tree; -28.0 at global route; -36.6 at the final stage; -55.3 at sign-off
     - -33,879; -3,443; -7,465
     - +14.3 after the tree; +15.1 at global route; met at sign-off
     - 0 (M7 at 14.6%)
     - 0 router markers (40 min on eight threads, 21.0 GB); LVS clean
     - 49,151 cells synthesized, 55,934 final
   * - ``rtl-11``
     - ``afu_top``
     - bench of the RTL with the held answer turn
     - not run
     - not run
     - not run
     - not run
     - not run
     - top 50,017 cells synthesized on the provisional slice abstract
   * - ``top-27``
     - ``afu_top``
     - RTL of ``rtl-11`` on the slice laid out again as ``slice-13``: synthesis to final
     - -23.3 placed; -129.0 after the tree; -30.6 at global route; -62.2 at the final stage
     - -24,787; -4,790; -20,891
     - +13.8 after the tree; +14.8 at global route; -3.0 at FF at the final stage
     - 0 (M7 at 14.6%)
     - 1 router marker (50 min on eight threads, 21.1 GB)
     - 50,017 cells synthesized, 56,795 final
   * - ``bench-8``
     - ``afu_top``
     - bench step ``second_quad`` on the RTL of ``rtl-11``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``top-10``
     - ``afu_top``
     - placement trial, quad port registers at the die edge
     - -309.4
     - -255,877
     - -30.7 (ideal clocks)
     - not run
     - not run
     - 52,096 cells placed

Records
-------

``slice-1.rst``, ``slice-2.rst``
   First placement of the slice, and the port and reset fixes that met setup
   at placement.

``bench-1.rst``
   First testbench runs against the RTL: latency misses and the workload's
   throughput.

``slice-3.rst``
   Slice RTL changes that gave the compare and resolve stages their 60 ps and
   fixed the walker path at a trial global route.

``slice-4.rst``
   First clock tree and routing of the slice, the clock layers at global
   route, the router's slow convergence and the stale netlist.

``slice-5.rst``
   Fewer hold buffers and sparser straps, and the router still slow on M2.

``bench-2.rst``
   Mutants and coverage at both levels, and the survivors that remain.

``top-2.rst``
   Registered claims, the six-cycle hit and the answer path of the top.

``top-3.rst``
   The merged top RTL on the flow with held port registers, the flow's own
   mode of the constraints and timing at global route.

``bench-3.rst``
   The rate of a retried request, the gate-level start from a random state and
   the slice's mutants.

``top-4.rst``
   The top's admission from registers, the pending-miss pool and answer slots
   with a registered age order.

``slice-6.rst``
   Where the router's violations gather, the hit select's density, and the
   first route of the slice to GDS and a whole sign-off run.

``top-6.rst``
   The top placed on the slice's final views, and its congestion at global
   route.

``top-5.rst``
   The stall run's 12-cycle hit, the allocator's offer with room for one
   claim, and the hot_slice case that admission cannot bound.

``slice-7.rst``
   Clock gates split and placed at their registers, M6 supply pins every
   5.4 um for the drop at the miss list, an unbounded route and a repair stage
   on the extracted route.

``top-7.rst``
   The top's assertions wait for the reset pin, and trials showing that the
   pending-miss pool does not set the workload rate.

``bench-4.rst``
   Checks for admission's turn and the answer order, the surviving mutants'
   outcomes, and the answer-order fault of the response store.

``top-8.rst``
   The top on the present RTL, its own clock tree balanced against the
   slices' insertion, and a trial route without timing repair.

``rtl-1.rst``
   Answer ages counted in the issue window and on held claims, so that the
   response store keeps the answer order for spells of any length.

``rtl-2.rst``
   Where the workload loses its rate: the frame starts, the pending-miss pool
   and the response ports' bandwidth, with trials of the limits.

``bench-5.rst``
   The answer order over ``rsp_ready`` spells of up to 200 cycles in a run of
   its own, which failed on the RTL before ``rtl-1``, and a check that a
   completion is held only by window quads of its own slice.

``slice-8.rst``
   The slice to GDS on a route bounded to two passes, the repair stage that
   took the wires off 437 nets, and the first slice sign-off run that fails
   only on the route's leftovers.

``top-9.rst``
   The top's first GDS and sign-off run, on a trial route of one pass without
   setup repair after the tree.

``rtl-3.rst``
   The port paths into the top's first registers: ``rsp_ready`` off the
   response head's clock gate, and the key hash behind the port register,
   withdrawn once main placed on the same views met the request pins.

``slice-9.rst``
   Global-route adjustments that move the slice's wires from M2 and M3 up to
   M4 and M5, the unbounded route that follows them, and its sign-off run,
   which fails only on three markers at abutted macros and five slews.

``top-10.rst``
   A placement trial with the quad port registers held at the die edge.

``top-11.rst``
   The present top RTL placed and its tree built on the routed slice views,
   with buffers at every port, and global-route trials that show the ports'
   wires taking the channels' M3 and M5 instead of M7 over the slices.

``top-12.rst``
   A placement trial holding the buffers and inverters between the ports and
   their registers beside the registers, reverted.

``slice-10.rst``
   The slice with its macros apart and the repair at global route 25% under
   the slew limit, routed from its floorplan.

``top-14.rst``
   Global routing with the wires' resistance, which puts the port wires on M7
   over the slices, and a placement trial with the response heads at the die
   edge, not kept.

``rtl-4.rst``
   The allocator's payload clock gates, which open in every cycle that the bus
   keeps no claim, because the old enable came too late for a gate.

``top-15.rst``
   The top RTL before ``rtl-5`` placed, routed in two passes and signed off
   (failing) on the signed-off slice, the gated-branch balance of the tree, and
   the trials of the same balance at global route and of split clock gates,
   neither kept.

``rtl-5.rst``
   The allocator's claim path without counts, its proof of equality with the
   allocator before it, and its depth alone at ideal clocks.

``top-16.rst``
   The allocator's shorter claim path placed (-24.2 ps), its tree and its
   global route, whose repair stopped on a router error.

``top-17.rst``
   The tree's setup repair on the present RTL, which now ends by itself, the
   paths it traded, and the global route stage rewritten for GRT-0183.

``top-18.rst``
   The spine spread for the router, the repaired global route of the present
   RTL, and its first detailed-route pass.

``top-19.rst``
   Per-layer global-route adjustments on ``top-18``'s tree.

``top-20.rst``
   The scan chains ordered after the tree (643 hold buffers at the tree stage
   against 5,222), the top's first detailed route to end clean, and its repair
   on the extracted route.

``top-21.rst``
   The port wires that the channels carried on M3, moved off it at global
   route.

``rtl-6.rst``
   Three admission attempts against the hit latency bound and the peak rate,
   none taken into the design.

``rtl-7.rst``
   The key hash behind the port register and a response port pair, both
   tried at placement and not kept.

``bench-6.rst``
   The peak traffic on warm tags in the workload run, the frame figures, and
   the ``hot_slice`` run in the list.

``bench-7.rst``
   A failed completion that overtakes a quad of its key, the scheduler while
   a change of ``RATE_CHECK`` waits, and the tests against the survivors of
   the mutants check.

``bench-8.rst``
   A hit offered as its cluster's second quad, timed beside an older quad
   held for another slice, against a fault in the store's room-for-two flag.

``route-1.rst``
   Where the slice's router time goes (the tree's double spacing on clock
   nets), and the cause of the top's M4.W.3 markers.

``sdc-1.rst``
   The shift-mode reset budgets, flat timing against the top alone, and the
   causes of the top's hold buffers.

``sdc-2.rst``
   Shift-mode reset constraints that stay bounded in the constrained check, and
   the flow mode that shows the synchronizers' removal checks to hold repair.

``handoff-1.rst``
   The hand-off views of each level, and the top's cells by unit.

``rtl-8.rst``
   The ports at their resets' assertion, the rotating choices of the
   admission and the allocator, the way of a miss, and the slice's rotating
   picks, with their tests.

``slice-12.rst``
   The slice of ``rtl-8`` in its frozen outline, its route without the tree's
   double spacing, and the repair that adds hold buffers.

``top-22.rst``
   The top of ``rtl-8`` on ``slice-12`` with the port wires out of the
   channels and a buffer at each slice clock pin.

``rtl-9.rst``
   The hit latency bound: tag fills only in slots that no claim can meet,
   ages to 31, and the figures before and after.

``slice-13.rst``, ``top-24.rst``, ``eco-5.rst``
   Both levels and the ECO slice laid out once on the RTL of ``rtl-9``, with
   their sign-off runs.

``eco-6.rst``
   The top's ECO on ``top-24``, and the patch's register block written as the
   ECO's circuit so that equivalence proves the layout.

``top-25.rst``
   The top laid out again with its port wires kept off the slices' margins
   and the response heads clocked late, with its sign-off.

``eco-7.rst``
   The top's ECO on ``top-25``, with its sign-off.

``rtl-10.rst``
   The service turns that let a busy slice or port make its tag fills and
   replays, the bounds derived from them, and the figures before and after.

``top-26.rst``
   The top of ``rtl-10`` laid out from synthesis, with the spine capped by the
   outline's area limit, and its sign-off.

``rtl-11.rst``
   The answer turn held until the port registers have room, the hit bound
   derived again with it, and the bench step that shows the fault.

``top-27.rst``
   The top of ``rtl-11`` laid out from synthesis, its route marker, and its
   sign-off.

``top-23.rst``
   The LVS shorts of ``top-22``'s route in the margins of the tree-stage
   slice views, the tree stage's blockage of those margins, the top laid
   out again from its placement, its sign-off and hand-off.

``eco-3.rst``
   The rate-check ECO's slice stage on ``slice-12`` and its sign-off.

``sdc-3.rst``
   The slice clock edge that the views assume, built by the top's tree and
   checked by its flow, the balance against the views' insertion, and the
   timing models in ``func``.

``eco-4.rst``
   The rate-check ECO routed in one round of the incremental route at both
   levels, with a slew repair of its own nets.

``eco-1.rst``, ``eco-bench-1.rst``
   The rate-check ECO: its RTL and bench patches, its runs, and its stage on
   the slice's routed database.
