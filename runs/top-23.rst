top-23: the top of ``rtl-8`` routed clear of the slice's margins
=================================================================

The RTL, synthesis, floorplan and placement of ``top-22``, with the tree and
every later stage run again after two flow changes: the repair on the
extracted route swaps flavours only, and the tree stage blocks the margins
between the slice master's obstructions and those of the routed slice's
views. The tree, global route and detailed route ran on seven threads,
on the views of ``slice-12``.

Sign-off of ``top-22``'s route
------------------------------

``top-22``'s repair stage had added buffers and routed their nets again,
which made setup worse (``runs/top-22.rst``). With flavour swaps only (417
drivers swapped for slew, none for setup, since the cells on the missing
paths were already SLVT or short of hold slack) the final stage's extraction
read -118.4 ps at SS (TNS -32,670 ps) with hold +2.5 ps at FF and 130 slew
pins, against 163 before the swaps. Sign-off of that database (``signoff
run signoff/afu_top.toml -j 7``, commit ``9c8960d``) was stopped after its
LVS and grid checks had printed, and its timing reports were read from its
folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - func setup at SS
     - -102.3 ps, 526 of 18,781 endpoints (``q1_rsp_ready`` into the response
       heads of cluster 1)
   * - func output setup at SS, TT
     - -89.2 ps (113 of 587, ``q2_rsp_data[61]``), -11.3 ps (3 of 587)
   * - func and shift hold at FF
     - -4.1 ps, 3 endpoints (``scan_in[0]``, ``scan_in[1]`` and
       ``scan_in[17]`` into ``u_slice_0`` and ``u_slice_4``)
   * - shift setup
     - met (+4,065.6 ps at SS)
   * - LVS
     - 6 shorts, for example ``net20902`` to ``net3227`` to the inside of
       ``u_slice_1``, and four port wires together in another
   * - equivalence, structure, crossings, rtl, placement, grid
     - pass
   * - size, bench, coverage, mutants, gatesim
     - the listed cell count and workload and ``hot_slice`` hits

The flow's own report read +2.5 ps of hold on the scan inputs, because its
input delay counts from a register that ``at_mean_arrival`` picks at 318.1 ps
at FF, where sign-off's reference register is clocked at 311.6 ps. The
eco stage's flavour swaps found the three endpoints under their 6 ps margin,
but the pin buffers already had the slowest flavour, and with swaps only no
delay cell is added.

The shorts
----------

The shorted nets are long port wires between the spine and the south pins,
for example::

   - net20726 ( output20726 A ) ( wire12217 Y ) + USE SIGNAL
     + ROUTED M3 ( 267993 729 ) ( * 11997 )
     NEW M2 ( 267993 11997 ) ( 270333 * )
     NEW M3 ( 270333 11997 ) ( * 169875 )

That M3 wire runs 158 um north at x = 270.333 um, over ``u_slice_6``
(192.24 to 272.16 um). The top's database holds the slice master that the
floorplan read from the tree-stage views, whose obstructions on M1 to M6
cover 2.16 to 77.76 um of the slice's 79.92 um and 0 to 153.383 um of its
height. The routed slice's views cover 1.609 to 78.797 um and 0 to
154.115 um. The router therefore saw free M3 and M5 tracks in those margins,
which the channel blockage of ``top-22`` had left as the nearest vertical
tracks to the channels, and ran port wires there over the slice's own
shapes. The router reported no marker, because it checks against the
master's obstructions only.

``flow/top/slice_obstructions.tcl`` now reads the obstructions of the views
that the top is built on, blocks each margin at the top over every slice on
its routing layer, and fails if a routed wire already lies within 0.1 um of
one. The tree stage sources it. On ``top-22``'s route it fails as it
should::

   slice obstructions: 18 margins of .../afu_slice.lef blocked over each slice
   FAIL: 418 routed nets lie within 0.1 um of a slice's margins, among them net21213 ...

Two attempts to route only those 418 nets again on ``top-22``'s route, in
one session with the margins first added to the slice master and then
blocked at the top, were stopped in the detailed route's first pass at
197,458 and 30,816 markers, since the router worked through the whole block
again. The tree stage and all later ones were therefore run again.

Tree to the final stage
-----------------------

``make top-final`` from ``top-22``'s placement (commit ``8dee092``, seven
threads on cores 0 to 6, with ``slice-12``'s final views):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top-22``
     - ``top-23``
   * - tree, repaired: setup at SS, TNS, hold (ps)
     - -136.4, -30,859, +0.2
     - -137.2, -34,067, +0.2
   * - global route before its repair: setup, hold (ps)
     - -64.9, -26.8
     - -65.9, -26.6
   * - global route, repaired: setup, TNS, hold (ps)
     - -63.0, -8,697, +15.0
     - -64.0, -6,983, +15.0
   * - global route: overflow, M7 usage
     - 0, 8.1%
     - 0, 10.65%
   * - detailed route
     - 0 markers after seven passes, 42 min on ten threads
     - 16 markers after 20 passes, 68 min on seven threads, 38.3 GB at
       its peak
   * - extraction of the route: setup, TNS, hold at FF (ps)
     - -118.4, -33,337, +2.5
     - -160.4, -40,618, -1.8
   * - final stage: setup at SS, TNS, hold at FF (ps)
     - -118.4, -32,670, +2.5 (the route of ``top-22`` with swaps only)
     - -145.6, -39,954, -1.8
   * - slew pins over 320 ps at SS, final stage
     - 130
     - 97
   * - spine registers' mean insertion at SS (ps)
     - 560.8
     - 593.6

The router's passes read 17,171, 2,762, 1,719, 104, 76, 55, 51, 51, 29, 28,
26, 25, 25, 17, 16, 18, 16 and 16 markers. The 16 left are short jogs of M6
(and one stack of M2 to M6) into the blocked margins on the west edges of
``u_slice_6`` and ``u_slice_7`` and the east edge of ``u_slice_7``, by 20 to
210 nm, from wires that run in the 1.6 um beside each slice's edge that the
views leave open; and two cut spacing items on V6. The margins are the
bounding box of every layer of the routed slice, so whether slice metal lies
under each jog is for the deck and LVS to tell.

The spine registers' mean insertion is 33 ps longer than in ``top-22``, whose
tree stage ran on two to four threads, and the cause was not traced. The
worst endpoints are again the response heads of cluster 1 behind
``q1_rsp_ready`` (-145.6 ps), 27 ps worse than in ``top-22``. The port wires
that used M3 and M5 in the margins now take M7 (10.65% against 8.1% at the
global route), but the path's own wires were not compared.
``doc/images/top-23_routed.png`` is the final database: the port wires
between the spine and the south pins run on M7 over the channels and the
slices' edges.

Sign-off
--------

``signoff run signoff/afu_top.toml -j 7`` on the final database (commit
``d6b8f98`` for the configuration, 1 hour 20 minutes on cores 0 to 6)
ended::

   SIGNOFF FAIL afu_top (not signed off): 15 passed; failed: macros, power, ir, goals; open: bench, coverage, mutants, gatesim, size, routing, drc, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-22``'s route with swaps (stopped after LVS)
     - ``top-23``
   * - func setup at SS, TT
     - -102.3 ps (526 endpoints), met at TT
     - -122.4 ps (542), -20.3 ps (52)
   * - output setup at SS, TT
     - -89.2 ps, -11.3 ps
     - -115.8 ps, -31.1 ps
   * - hold at FF, func and shift
     - -4.1 ps (3 scan inputs)
     - -9.9 ps (2 scan inputs into ``u_slice_0``)
   * - slew pins at SS, TT, FF
     - not reached (the final stage read 130 at SS)
     - 97, 78, 75 (worst 0.484 ns)
   * - LVS
     - 6 shorts
     - clean
   * - routing
     - not reached
     - the route's 16 markers against the blocked margins
   * - DRC
     - not reached
     - 4,332 markers of M4.W.3 only, on 335 of 1,672 windows
   * - port skew, clock skew at SS
     - not reached
     - 35.5 ps, 67.4 ps (pass)
   * - macros
     - pass
     - the slice master's obstructions differ from the final LEF

Power, IR and the two bench goals fail because the workload run fails on
its listed hit, and their rows are now in ``signoff/pending`` (the slice's
were already). The macros check compares the database's slice master with the
LEF of the configuration. ``top-23`` kept ``top-22``'s floorplan and
placement, so its master has the tree-stage views' obstructions, and from
commit ``36a1fab`` the tree stage also swaps every slice to the views' master
read as a library of its own (tried on ``top-22``'s placement, not run
through). The DRC markers are the slices' macro-grid vias over their nested
memory macros (``runs/route-1.rst``), whose M4 rails sign-off merges into the
slice's own DRC but not into the top's. That row is now listed as a fault of
the command.

Own checks
----------

On ``top-23``'s and ``slice-12``'s final databases, with the sign-off
parasitics of both:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make checks-scan-top``
     - SCAN PASS, 36 chains
   * - ``make checks-targets``
     - pass: channels 10.8 um, spine 20.8% filled, SLVT 14.9% of the top
       and 11.2% of the unit, pin sides
   * - ``make checks-flat``, func
     - setup -122.4 ps at SS, -31.1 ps at TT, +28.2 ps at FF; hold +1.0 ps
       at SS, +7.7 ps at TT, -6.4 ps at FF
   * - ``make checks-flat``, shift
     - setup -11.4 ps at SS (``scan_en`` into the slice's scan-enable
       buffers), met at TT and FF; hold -5.9 ps at FF

``make handoff`` wrote the views of ``slice-12`` and ``top-23`` at commit
``d6b8f98`` (``HANDOFF_LEVELS="afu_slice afu_top"``), with each MANIFEST
stating Liberty in ``func`` and SDC in ``func`` and ``shift``. The
timing-model sessions read the spine registers' mean insertion as 545.4,
412.0 and 334.2 ps at SS, TT and FF with an ideal clock pin. The ECO
revisions were not handed off, since the top's ECO has no routed database.

Not run: the top's ECO on this base, and any timing repair beyond flavour
swaps. The hold misses on ``scan_in[0]`` and ``scan_in[1]`` need a delay
cell, which the repair stage adds only with ``ECO_NEW_CELLS=1``.
