top-1: first placement of the top
=================================

The top was placed with the eight slices as hard macros on a provisional
abstract (the planned 75 by 150 um outline, pins on the south edge, M1 to M6
blocked), two rows about the spine, the south row mirrored. The floorplan
counts 2,293 wires across the spine's midline, nearly twice the plan's 1,200,
because every slice's request and answer buses reach the issue windows and
response FIFOs of all four clusters. At 36 tracks per um and 60% use the spine
is 106.4 um tall, and the die grows to 354.7 by 428.2 um.

The first placement missed setup at SS by 619.7 ps with 1,541 failing endpoints
(TNS -357,373 ps). The rerun on the RTL with ``rp_full`` misses by 551.8 ps
(TNS -390,535 ps); hold with ideal clocks is met (+4.2 ps). The worst path runs from an issue-window slice
field through the allocator's plan into a response FIFO's credit counter::

   Startpoint: gen_window[3].u_window.entry_slice[11]$_DFFE_PP_
   Endpoint: gen_response[0].u_fifo.credits_q[2]$_SDFF_PN0_
   ... 37 cells ...
   worst slack max -619.72

The allocator plans every slice's claim from the window ages, FIFO room and the
per-cluster two-claim limit in one cycle, and the FIFO credit update waits for
that plan. This is RTL work: register the plan's inputs earlier, split the
two-claim limit from the oldest-first choice, and take the credit update from
the issued claims of the cycle before. The target of -55 ps at placement is not
met on the top.

The layout picture (``doc/images/afu_top_placed.png``) shows the spine's logic
drawn together at the centre rather than above each cluster's pins, because the
allocator and the answer crossbar join all four clusters with all eight slices.
Narrower buses between the clusters and the slices (two claim buses a cluster,
a two-level answer crossbar) would shorten both the spine and these paths.

Not run: the slice's real abstract, clock tree, global route (DR-8 stays open),
IR analysis.

Spine height
------------

A trial with the plan's 55 um spine (1,200 wires assumed) gave 1,621
global-route overflows, all on M2, M4 and M6 in the spine between x = 75 and
175 um. The 106.4 um spine sized from the counted 2,293 wires gives none, with
M2 to M7 at 15 to 30% use. Heights in between were not tried.

Worst paths by group
--------------------

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Endpoints
     - Path
   * - -552
     - 4
     - window to admission ``req_ready``
   * - -516
     - 16
     - window, allocator, FIFO credit adder
   * - -510 to -371
     - 103 a slice
     - window, allocator, 16-to-1 payload mux, slice ``in_*`` pins
   * - -469
     - 24
     - window to answer router
   * - -399
     - 46
     - ``q*_req_data`` through the hash into the window, about 500 ps of wire
       from the south pins to the spine centre
   * - -193
     - up to 102 a port
     - response FIFO to ``q*_rsp_data``

Region fences that would hold each cluster's window and FIFO above its own pins
failed in the global placer (GPL-0017 counts the fixed slices against every
fence, then GPL-0304), so the port registers sit up to about 165 um from their
pins. The RTL changes these paths call for: register the allocation result and
drive the payload mux, credits and answer tracking from it a cycle later (a
six-cycle unhindered hit, still within 11), keep ``q*_req_valid`` and
``q*_rsp_ready`` out of the next state of ``req_ready`` and the credits, and move
the key hash behind the port register. Without fences, the port registers need
to be placed and fixed by script beside their pins.

Port registers held by their pins
---------------------------------

The placement stage was changed in two ways and rerun on the same RTL and
provisional abstract. Registers that a quad or shading port feeds, or that
drive one, through at most a few buffers are found by connectivity and held on
the spine's edge nearest their pin through global placement (902 registers),
and ``repair_timing -setup`` now runs before legalization::

   port registers held beside their pins: 902
   [INFO RSZ-0094] Found 1898 endpoints with setup violations.
       final |       2 |    3805 |      277 |     16 |   606 |    +0.1% | -464.207 | ...
   worst slack max -478.09
   tns max -230337.53

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS at SS (ps)
     - -551.8
     - -478.1
   * - TNS at SS (ps)
     - -390,535
     - -230,338
   * - worst ``q*_req_data`` to window (ps)
     - -399.1
     - -249.4
   * - hold, ideal clocks (ps)
     - +4.2
     - +0.7

The remaining failures are the RTL paths listed above, and they did not move
(``q0_req_valid`` to admission -478 ps, window to slice inputs -273 ps, window
to response FIFO -273 ps). A global route of the result has no overflow
(M2 20%, M3 30%, M4 22%, M5 23%, M6 17%, M7 12%).
