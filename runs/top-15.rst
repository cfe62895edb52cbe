top-15: the present top RTL to GDS on the signed-off slice, and its sign-off run
==================================================================================

The top RTL of commit ``f2bea13`` (``rtl-4``) on ``slice-10``'s final views
(the slice of ``slice10b-signoff``), from synthesis to GDS: placement and the
tree on six threads, the global and detailed route on fourteen. The tree stage
and the global route stage skipped their setup repair
(``TOP_NO_SETUP_REPAIR=1``), and the detailed route was bounded to two passes
(``ROUTE_END_ITERATION=1``), so that the layout and its sign-off run could be
finished in one session. The layout's flow is that of commit ``706fec4``; the
stages before the route equal those of commit ``c88bab6``.

The flow differs from ``top-11``'s in three places: the global route weighs
wire resistance (``top-14``), the tree stage brings every clock gate's branch
to the ungated registers' mean arrival, and the route stage reads the
constraints again on the global route's wires before it reports or repairs.

Synthesis and placement
-----------------------

Synthesis gave 45,932 cells, 217 fewer than ``top-11`` (the allocator's
payload gate enables). The placement stage took 32 minutes. ``make
top-report``::

   worst slack max -119.18
   tns max -56077.48
   worst slack min -29.50
   cells: 51476 (L 16310, R 28596, SL 6570), slvt 12.8%

against -86.7 ps and -11,880 ps for ``top-11`` on ``slice-9``'s views. The
worst endpoint is ``q0_req_ready`` again, then admission's ``req_ready``
registers (-96.7 ps) and the response data outputs (-93.2 ps). In the
placement picture most of the spine's cells stand between about 100 and 270 um
of the die's 374 um width, while each cluster's pins lie under its own quarter
of the south edge. The report's trial global route gives -242.8 ps
(TNS -136,126 ps, ideal clocks), with no overflow on any layer (M2 17.1%, M3
25.6%, M4 18.5%, M5 17.4%, M6 11.7%, M7 5.6%) and 2,012 nets across the
vertical midline.

Clock tree and gated branches
-----------------------------

On ``top-11``'s tree database at global route, the registers behind the clock
gates were up to 85 ps before the ungated ones at SS, since the tree builder
balances each gate's branch on its own. The tree stage now measures each
gate's registers after the tree (mean of SS and FF, placement wires) and puts
delay buffers ahead of any gate whose registers are more than 10 ps early, in
two rounds. Tried first on ``top-14``'s placed database (``TOP_TREE_ONLY=1``),
it added 33 buffers and left no branch more than 11.8 ps early.

The same step was also tried on the global route's wires, with each round
routed incrementally. On a copy of ``top-11``'s global route (trial E of
``top-14``, the RTL before ``rtl-4``) it added 30 buffers; TNS went from
-77,565 ps to -69,871 ps and the worst slack from -142.8 to -151.3 ps, still on
the allocator gate enable that ``rtl-4`` removes. On a copy of ``top-15``'s own
global route it added 4 buffers and left the worst slack at -142.9 ps, with TNS
-124,343 ps against -119,518 ps. Inside ``top-15``'s route stage, run on the
global route just made, it added 6 buffers, the ungated mean came out 28 ps
later than on the copy (521.8 against 493.4 ps), setup fell to -300.4 ps (TNS
-190,720 ps) and the next step stopped::

   [ERROR EST-0104] inconsistent parasitics state

Why the same step differs between a fresh route and one read from the database
was not traced. The step was withdrawn from the route stage, and the
legalizer's moved wires after the repair are now routed with
``-resistance_aware``, as in the stage's first global route.

The trial on ``top-11``'s global route also showed why the quad ports lose
more than the skew alone. A port path is launched at the late arrival of the reference register at the mean
and captured at the early arrival of its register, so with the tree's
insertion of about 650 ps at SS the 5% derates alone take about 60 ps from
every port path, before any skew.

Splitting each clock gate into gates of at most 24 registers by location
before the tree, so that each gate would sit closer to its leaves, was tried
on the same placed database and not kept: it added 280 gates, the ungated
mean rose from 409 ps to 546 ps, and with placement wires the tree's worst
slack went from -197.0 ps to -299.4 ps (TNS -132,492 to -192,216 ps), most of
it on the allocator.

In ``top-15`` the tree stage needed only 3 delay buffers for the gated
branches, balanced the spine against the slices with 10 delay buffers (slices
later by -11.9 ps at SS and 30.6 ps at FF), and repaired 3,919 hold endpoints
with 4,539 hold buffers::

   worst slack max -187.7
   tns max -128625.2
   worst slack min 13.1

The worst path runs from ``q0_rsp_ready`` into the response head (-192.2 ps
with propagated clocks): 138 ps of wire from the pin, an ``OR2x2`` of fanout 19
and a 93 ps ``OA211x2`` before the hold select, against a reference register
at 689.8 ps and a head register at 589.6 ps (early arrival). By group, the
response heads take -62,764 ps (455 endpoints), the allocator -46,833 ps
(706) and the response data outputs -8,042 ps (217).

Route
-----

The global route took 10 minutes 55 seconds and has no overflow on any layer
(``doc/images/afu_top_congestion.png``, drawn from the tree's database by
``flow/top/congestion_picture.tcl``; the middle of the spine, where the
clusters' buses meet the allocator, is the most used area)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1890513        316646           16.75%             0 /  0 /  0
   M3             2395353        589965           24.63%             0 /  0 /  0
   M4             1823096        331651           18.19%             0 /  0 /  0
   M5             1763859        259106           14.69%             0 /  0 /  0
   M6             1196326        172324           14.40%             0 /  0 /  0
   M7             1109298        149614           13.49%             0 /  0 /  0

With the constraints read again on its wires::

   worst slack max -142.9
   tns max -119517.7
   worst slack min -35.5

The route stage ran three times. The first is the gated-branch trial above.
In the second, the setup repair found 1,888 violating endpoints, reached
-113.3 ps near its 325th iteration and then swung between -114.5 and -126.9 ps
up to its 870th, 35 minutes in, with ``-max_iterations 300`` and
``-skip_last_gasp`` both given. It was stopped there, and the third run
skipped the setup repair (``TOP_NO_SETUP_REPAIR=1``). That run repaired 114
slew violations with 81 buffers and 702 hold endpoints with 848 hold buffers,
and routed the legalizer's moves incrementally::

   worst slack max -148.8
   tns max -122117.8
   worst slack min 2.2

The detailed route's first pass took 41 minutes on twelve threads (25.3 GB
at its peak) and left 26,483 markers, against 25,546 in ``top-9``::

   8,496 Lef58EolKeepOut    5,194 Recheck    4,586 Short    3,707 Metal Spacing
   2,753 Lef58CutSpacingTable    1,460 Lef58SpacingEndOfLine    287 Cut Short
   by layer: M2 7,122, M4 4,736, M5 3,178, M6 3,004, M3 2,549, M7 2,255, V6 1,563

The stage then ended with an error after printing the marker count, before it
wrote its database, and neither the log nor make's output said why, because
the tool's own output went to ``/dev/null``. Its database was lost with it.
The route stage now writes ``route_unchecked.odb`` right after the detailed
route, and every top stage keeps the tool's output in ``logs/STAGE.out``. A
fourth run, started at 10:29, was ended by the end of the session halfway
through its first pass (its ``route.out`` stops at 50% with no error).

The fifth run split the stage in two (commit ``706fec4``): ``global_route.odb``
now holds the repaired global route, and the detailed route starts from it.
Run again from the tree's database on fourteen threads, the global route and
its repair gave the same figures as the third run (-142.9 ps before the
repair, -148.8 ps and hold +2.2 ps after it, 81 slew and 848 hold buffers) in
41 minutes. The detailed route was bounded to two passes
(``ROUTE_END_ITERATION=1``)::

   pass 0: 26,483 markers, 35 minutes 55 seconds
   pass 1:  5,017 markers, 52 minutes 20 seconds (27.2 GB peak)
   by type: eolKeepOut 1,851, Metal Spacing 1,323, CutSpcTbl 911, Short 411, EOL 392, Recheck 128
   by layer: M2 1,199, M4 1,107, M3 842, V4 666, M1 380, M5 358

The final stage (fill, extraction, reports and the GDS with the slice's own
GDS merged) took 9 minutes. Its own report, with the constraints as the flow
reads them::

   setup slow: wns -248.8 ps, tns -191369.2 ps
   setup fast: wns -53.6 ps, tns -5133.1 ps
   hold slow: wns 10.0 ps, tns 0.0 ps
   hold fast: wns 5.7 ps, tns 0.0 ps
   clock slow: insertion mean 611.0 ps, min 562.9 ps, max 640.3 ps, spread 77.4 ps over 8524 registers
   slice clock pins: 296.3 to 303.7 ps at slow
   cells 59406 (without taps and fill): LVT 18003, RVT 34595, SLVT 6808 (11.5%)

The worst path is ``q1_rsp_ready`` into a response head register, as on the
tree: the input is launched at the reference register's 657.2 ps and the head
registers are clocked at 561.6 ps, 50 ps before the mean, and ``rsp_ready``
reaches the head's 112 hold selects through an ``OR2x6`` on a long wire
(159.7 ps) and a ``BUFx5`` of fanout 79 into ``AND3x1`` cells (164.4 ps), none
of which the skipped setup repair resized.

Sign-off
--------

``make top-signoff`` on ten threads from a checkout of commit ``706fec4``
(slice views of ``slice-10``) took 2 hours 40 minutes and ends in SIGNOFF
FAIL::

   PASS  lock, size, design, equiv, bench, coverage, crossings, rtl, mutants,
         placement, power, grid, parasitics, corners
   FAIL  structure, gatesim, macros, exceptions, clocks, constrained, sdc, ir
         (each only because its pending row no longer fails; the rows are removed)
   OPEN  routing, drc, lvs, slack, electrical, levels, goals, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run of ``top-15``)
     - Value
   * - func setup, SS / TT / FF
     - -243.3 / -116.3 / -52.7 ps (1,783 of 18,756 endpoints at SS)
   * - func output setup, SS / TT / FF
     - -196.6 / -73.1 / +4.8 ps (``q2_rsp_data``)
   * - func hold, SS / TT / FF
     - +10.0 / +11.0 / +5.7 ps
   * - shift removal, SS / TT / FF
     - -56.4 / -47.2 / -42.7 ps (``rst_n`` into ``u_reset_sync_clk``)
   * - shift setup, SS
     - -212.8 ps (``rst_n`` into the ``pclk`` side's synchronizer)
   * - slew over 0.32 ns, SS / TT / FF
     - 275 / 143 / 123 pins, worst 0.472 ns
   * - router violations
     - 4,566 in 35 rule items, no open net
   * - DRC
     - 7,073 markers in 14 rule items on 335 of 1,672 windows (M4.W.3 6,200)
   * - LVS
     - 204 shorts, no open net
   * - IR drop, VDD / VSS
     - 1.45% / 1.87% (limit 2%)
   * - power (TT, bench activity)
     - 412.3 mW, of which the slices' macros 389.4 mW
   * - clock insertion, skew, port skew (SS)
     - 611.0 ps, 77.4 ps, 48.1 ps
   * - cells placed, utilization
     - 59,406, 66.7%

The setup misses are the response heads behind ``rsp_ready`` and the
response data outputs, which no setup repair touched. The shift misses come
from ``rst_n``: its shift input delay of half the shift period meets the
reset synchronizer's removal and the one-period bound on the crossing into the
``pclk`` side. The DRC markers and LVS shorts are those of the route's 4,566
violations. ``levels`` fails because the slice's sign-off report predates the
allocator changes of ``rtl-4`` and ``rtl-5``, whose file the slice's bench
lists, and ``record`` because a failing run was not recorded.
``signoff/pending`` has a row for each open check.

Own checks
----------

On ``top-15``'s and ``slice-10``'s final databases and SPEF (``make
checks-targets checks-flat checks-scan-top``, three cores)::

   PASS channels: widest channel 10.80 um, limit 12 um
   PASS spine-density: 21.9% of the 106.4 um tall spine, limit 60%, 1221 cells in the channels
   PASS slvt-share-top: 6808 of 59406 cells (11.5%)
   PASS slvt-share-unit: 32176 of 312174 cells (10.3%) with eight slices
   PASS pin-sides: every port on its edge, clusters in order from the west, clk at the centre
   FLAT func SS: setup WNS -241.5 ps, hold WNS -23.3 ps
   FLAT func TT: setup WNS -100.9 ps, hold WNS -1.1 ps
   FLAT func FF: setup WNS -53.4 ps, hold met
   FLAT shift SS: setup WNS -4387.2 ps, hold WNS -88.5 ps

Flat timing agrees with sign-off on the setup. Its worst func hold
(``q2_req_data[14]`` into a window's payload register) comes from the port
budgets' reference register, which the flat run picks among all the unit's
registers (one inside ``u_slice_4`` at 536.5 ps) and the top alone among its
own. The scan shift simulation on ``top-15``'s netlist with ``slice-10``'s
inside passes on all 36 chains (chains of 86 to 2,840 flops, no bit wrong),
in 44 minutes on one core.

Not done
--------

The setup repair after the tree and at global route, and a detailed route past
its second pass. This RTL is no longer the
present one: ``rtl-5`` shortens the allocator's claim path without changing
its behaviour, and ``top-16`` places it at -24.2 ps.
