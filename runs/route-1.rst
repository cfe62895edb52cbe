route-1: where the router's time goes, and the top's M4.W.3 markers
====================================================================

``slice-10``'s detailed route took 5 hours 57 minutes on twelve threads and
left 13,582 markers after its first pass (pass 0, 40.5 minutes) and 2,543
after its second (58.7 minutes). ``top-15``'s passes took 36 to 52 minutes
each with 26,483 markers after pass 0. This record finds where those markers
lie, judges two changes on copies of ``slice-10``'s global route, runs the
changed global-route stage, and traces the 6,200 M4.W.3 markers of
``top-15``'s sign-off run. All runs here used four cores of their own and four
threads (``openroad -threads 4``), with the flow of commit ``0d0711e`` and,
for the changed stage, its change.

Where the slice's markers lie
-----------------------------

``slice-10``'s route kept no marker report of pass 0 (its reports start after
pass 1), so places come from the report after pass 1
(``reports/7_route/drc.rpt-1.rpt``).
Pass 0's own table puts 77% of its markers on M2 and M3, the pin-access
layers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    276      0    166      0
   EOL                  0    425      0     82      0    124      0     20
   Metal Spacing       78    840      0    997      0    422      0     66
   Recheck             11   1765      0   1305      0    513      0     93
   Short                0    659     24    454      7    450     17     61
   eolKeepOut           0   3543      0    379      0    721      0     84

After pass 1 the markers follow the local cell density of the global route's
placement, counted in bins of 5 by 5 um (cell area over bin area, taps and
fill left out):

.. list-table::
   :header-rows: 1

   * - Bins
     - Bins (share of the placed area)
     - Markers after pass 1
     - Markers per bin
   * - 85% dense or more
     - 22 (5.6%)
     - 753 (30%)
     - 34
   * - 70 to 85%
     - 37 (9.4%)
     - 461 (18%)
     - 12
   * - below 70%
     - 333 (85%)
     - 1,246
     - 3.7
   * - south port strip (5 um), macro pin bands, macros
     -
     - 56, 24, 3
     -

The port strip and the macro pins are not the problem. The dense bins lie at
x = 20 to 30 um beside the west tag ways, at x = 40 to 60 um south of
y = 75 um, and at x = 65 to 75 um between the east tag ways and the miss
list, and they are clusters of clock gates and clock buffers with their
registers::

   bin x 55-60, y 60-65 um: 25.0 of 25 um2 placed
      SDFHx1 28 (10.2 um2), clock BUFx12 26 (6.1), ICGx1 14 (3.7), BUFx16f 4, clock BUFx8 5
   bin x 25-30, y 30-35 um: 24.8 of 25 um2
      clock BUFx12 34 (7.9), SDFHx1 15 (5.5), ICGx1 15 (3.9), OA22x2 21

The clock gates split at their registers in ``slice-7`` (109 gates and 300
clones, 415 gates now) each get a subtree of their own from the tree
builder: 1,602 clock buffers (1,324 of them BUFx12) for 5,340 registers, 3.3
registers a buffer. The builder also gives double spacing to each gate's
output net and to the net after its first buffer, 838 nets (2.7% of all)
that run short among the registers, and 484 of the 2,543 markers after pass 1 (19%) involve one of
them. With the clones, added in ``slice-7``, the router's first pass left
16,903 markers against 14,498 in ``slice-6`` and took 19.8 minutes against
14.7 (partly on shared cores), before the layer adjustments of ``slice-9``.

Trials
------

Each trial routes a copy of ``slice-10``'s global route
(``7_global_route.odb``, repaired) with ``detailed_route -droute_end_iter``.
The router's memory on this block does not follow the thread count: its first
pass grew to 14.1 GB on twelve threads in ``slice-10`` and past 10 GiB on four
here, near the end of pass 0, in both trials. No trial could finish pass 0
within the 10 GB that these runs were allowed (a watcher ended each run at
10 GiB resident), so each was stopped at the cap or earlier. A first run of B
with the timing views loaded passed 11 GiB and was ended by hand. One with
glibc's arenas limited to two (``MALLOC_ARENA_MAX=2``) took twice as long in
pin access (10:08) and met the cap at the same point. Trials are therefore
compared on the router's own progress lines, which
give the markers found when 30%, 60% and 80% of pass 0's workers are done.
Those counts do not depend on the thread count: the unchanged route gave
3,004 and 5,803 on four threads, as on twelve in ``slice-10``.

- Unchanged: the global route as it is.
- A: the tree's non-default rule taken off every clock net, same global route.
- B: as A, and the clock buffers (BUFx12 and BUFx8 of the tree) and clock gates
  padded by three sites on each side, legalized again (2,948 um of moves,
  4.4 um at most), which leaves 9 bins at 85% or more instead of 22, and
  globally routed afresh with the flow's settings.

.. list-table:: Pass 0 on four threads (minutes:seconds, markers found so far)
   :header-rows: 1

   * - Point of pass 0
     - ``slice-10`` (twelve threads)
     - Unchanged
     - A
     - B
     - changed stage
   * - pin access
     - 2:33
     - 5:59
     - 5:24
     - 4:40
     - 7:47
   * - 30% of workers
     - 2:30, 3,004
     - 5:49, 3,004
     - 3:57, 1,670
     - 3:01, 1,702
     - 4:38, 1,908
   * - 60%
     - 13:20, 5,803
     - 31:16, 5,803
     - 9:28, 3,307
     - 8:16, 3,342
     - 12:00, 3,443
   * - 80%
     - 20:57, 7,771
     - stopped at 60%
     - 13:05, 4,581
     - 11:00, 4,606
     - 16:00, 4,668
   * - 90%
     - 32:46
     -
     - stopped at 80%
     - 13:25
     - stopped at 80%
   * - end of pass 0
     - 40:29, 13,582 (cpu 7 h 05 min)
     -
     -
     - stopped at the memory cap
     -
   * - memory
     - 14.1 GB peak
     - 8.8 GiB at 60%
     - 10 GiB after 80%
     - 10 GiB just after 90%
     - 9.8 GiB at 80%

Trial A alone gives nearly all of the gain. It reaches 60% of
pass 0 3.3 times sooner than the unchanged route on the same four threads,
with 43% fewer markers, and 80% with 41% fewer than ``slice-10``. The padding
of B on top of A saves another 13% of the time to 60% and no markers (3,342
against 3,307), and it moves the tree's cells after the tree, so it was not
kept. Pin access took 21:29 of cpu time in A and 18:40 in B, against 23:54.
Between 30% and 60% of pass 0, where the workers cross the middle of the
channel, the unchanged route spent 25 minutes and A 5.5.

The last column routes the database that the changed global-route stage
wrote (below), with the flow's own global route and repair instead of a copy
of ``slice-10``'s. It found 40% fewer markers than ``slice-10`` at 80% and
reached 60% 2.6 times sooner than the unchanged route, while the rest of the
machine ran at a load of about 18 on its 15 cores. Its pin access took 31:01
of cpu time against 23:54, which was not traced.

The rule's nets gather where the markers do: 318 of the 753 markers after
pass 1 in the densest bins involve one of them (42%), against 7% in the bins
below 70% density.

B's fresh global route has no overflow (M2 62.9%, M3 65.9%, M4 45.7%, M5
43.3%, against 62.2, 66.1, 44.2 and 43.8%) and 2.5% more wire (360,363 um).
With its wires and no repair, setup is -31.5 ps at SS (TNS -85.3 ps) and hold
-10.5 ps at FF, against +9.9 and -6.8 ps after ``slice-10``'s repair. How much
of that comes from the moves and how much from routing the whole block afresh
instead of incrementally was not separated.

Change to the slice flow
------------------------

``flow/slice/global_route.tcl`` now takes the tree's non-default rule off
every clock net before the global route. Placement and the tree are
unchanged. The clock nets' wires change, and with them their coupling after
extraction, so the slice must be run again from its global route: ``make
slice-route slice-final slice-views`` (global route and its repair, detailed
route, extraction and the repair on it, fill and GDS, the views), then
``make slice-signoff``, then the top on the new views. The sign-off margins
are thin (setup +5.7 ps at SS, hold +0.7 ps at FF), and the repair at global
route and on the extracted route must hold them.

The changed global-route stage was run from ``slice-10``'s tree database
(``6_cts.odb``) on four threads, in 20 minutes 50 seconds, with no overflow
(M2 61.6%, M3 65.0%, M4 43.0%, M5 42.3%). Its figures against ``slice-10``'s
stage, SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - ``slice-10``
     - With the change
   * - before the repair
     - setup -27.5 ps, hold -23.6 ps
     - setup -24.1 ps, hold -4.0 ps
   * - repair
     - 157 slews (266 buffers), 29 setup endpoints, 435 hold endpoints
     - 145 slews (245 buffers), 19 setup endpoints, 303 hold endpoints
       (11 buffers)
   * - after the repair and the legalizer's wires
     - setup +9.9 ps, hold -6.8 ps
     - setup -6.3 ps, TNS -6.3 ps, hold -3.9 ps
   * - cells
     - 31,596
     - 31,492

The one failing setup endpoint is a tag way's write data::

   g_tag[2].u_tag_ram.u_macro/wd_in[15] (fakeram7_256x34) 1383.2 1389.6   -6.3 (VIOLATED)
   g_tag[3].u_tag_ram.u_macro/wd_in[21] (fakeram7_256x34) 1400.7 1389.5   11.2 (MET)

the kind of endpoint that the repair on the extracted route mended by
flavour swaps in ``slice-10`` (-3.2 ps to +5.7 ps). The hold misses are a
pending-miss key register's scan input (-3.9 ps) and a tag way's write data
(-3.3 ps), which that repair also covers at FF. The detailed route from this
database and the stages after it were not run.

The rule and the clusters both come from the tree stage, which builds a
subtree of BUFx12 buffers below each of the 415 gates. Building the tree with
``clock_tree_synthesis -apply_ndr none`` would make the same change at its
source, and fewer buffers for the small gated trees would thin the clusters.
That stage is not changed here.

The top
-------

``top-15`` keeps its router's report after pass 1 (5,017 markers) and pass 0's
table. Of the 5,017, 4,378 (87%) lie in the spine between x = 100 and 280 um,
where the spine's cells stand. The rest are 215 at the spine's ends, 325 in
the vertical channels between slices and 99 over the slices::

   spine centre: M2 eolKeepOut 798, M4 eolKeepOut 642, M3 Metal Spacing 507,
                 M1 Metal Spacing 376, M5 eolKeepOut 177, V4 CutSpcTbl 161

Placed cell area in the spine (global route database): 7,686 of 19,260 um2
(40%) between x = 100 and 280 um, 55% in its middle 40 by 40 um and up to
68% in bins of 10 um, against 6.6% west of x = 100 um and 3.5% east of
x = 280 um. The centre holds 7,465 scan flops, 4,433 OAI22x1, 4,859 hold
buffers and 762 clock BUFx12. Pass 0's table (26,483) has M2 7,122, M4
4,736, M5 3,178, M6 3,004, M3 2,549, M7 2,255 and V6 1,563. Most M6 and M7
markers (shorts 1,146 and 1,510, V6 cut spacing 1,471) are gone after pass 1
(26, 11 and 83), so they cost time in pass 0 and leave little.

Changes proposed for the top's flow, none of them run here:

.. list-table::
   :header-rows: 1

   * - Change
     - Markers it addresses
     - Evidence
   * - Spread the spine's cells over its length (a lower placement density
       for the spine, or the spine's ends used by the placer)
     - 4,378 of 5,017 after pass 1, pin-access types on M1 to M4
     - 40% to 68% placed density in the centre against 3.5 to 6.6% at the
       ends. In the slice the markers per bin rise ninefold from below 70% to
       above 85% density
   * - Take the tree's non-default rule off the clock nets before the global
       route
     - 515 of 5,017 after pass 1 (10%) involve one of its 190 nets, which are
       0.3% of the nets
     - in the slice (trial A) pass 0 reached 60% 3.3 times sooner with 43%
       fewer markers
   * - Per-layer global-route adjustments as in the slice (M2 0.6, M3 0.5,
       M4 0.15, M5 0.1) in place of 0.25 on every layer
     - M2 7,122 after pass 0 (4,581 of them end-of-line keep-out) and M3 2,549
     - the slice's first pass went from 16,942 to 13,100 markers with them
       (``slice-9``)
   * - Trace the V4 cut-spacing markers in the vertical channels
     - 325 after pass 1 on only 23 nets, all made by the repair, about 14
       markers each along wires that run north to south in the channels
       (``net23887`` joins two BUFx12f at x = 7.7 um, y = 16 and 95 um, with a
       pair of markers every 8 um)
     - not traced

The 204 LVS shorts follow the router's shorts: each of the five that the
sign-off report names (``net20597`` to ``net21254``, ``_21465_`` to
``net18996``, ``net21377`` to ``net21405``, and ``VDD`` to ``_00846_`` with
``VSS`` to ``_01850_``) is a ``Short`` on M2 or M4 in its router report.

The top's M4.W.3 markers
------------------------

M4.W.3 flags an M4 piece shorter than 0.481 um whose height is an even
multiple of 24 nm. All 6,200 markers are 0.096 um edges, in steps of 0.384 um
in y, over the slices' macros (for example at x = 177.43 and 177.742 um,
y = 161.376 um, over ``g_tag[2]`` of the slice at the south row's second
place). A probe of the top's GDS at 200 markers drawn at random found every
one on the M4 of ``VIA_VIA45_1_5_58_58`` inside ``afu_slice``: the M4 to M5
vias of the slice's VDD and VSS macro grid under its 0.312 um M5 straps,
0.312 by 0.096 um on M4, 5,005 of them in each slice. They land on the macros' M4 supply rails, which are 0.096 um tall and
8.3 to 8.8 um long in the macros' LEF views.

The macros have no layout. In the slice's own sign-off run they are black
boxes taken as their LEF pins, so each via merges with its rail and
nothing is flagged: the windows that cover macros hold 24 to 29 merged
0.096 um tall rails each and no M4.W.3 marker. In the top's run the macros
are not placed at its own level ("fakeram7_256x34 is not placed at this
level, so its views were not compared"), the slice comes in as its GDS, and
the vias stand alone. The top draws nothing on M4 there, and the count does
not depend on its route.

The fix belongs to the top's sign-off configuration, which must let the
nested macros be seen as their LEF pins as the slice's run does, for example
by giving the three memory entries of ``signoff/afu_top.toml`` their LEF
views. If sign-off does not take nested black boxes so, the rule's markers are
a limit of the check and belong in ``signoff/pending`` with this reason. No
layout change is called for. Neither was run here.

Not run or left unchecked
-------------------------

- No pass 0 or pass 1 of the slice was finished under the 10 GB cap, so the
  end-of-pass counts, pass 1 and the whole route's time after the change are
  unmeasured, and whether the route now ends well under an hour is not
  known. The padding alone (without A) was not tried, nor were other
  global-route adjustments.
- The changed stage's database was routed only to 80% of pass 0.
- The slice's timing after the change, its full route and its sign-off.
- Every proposal for the top, and the top's sign-off configuration.
- Places of the top's pass-0 markers, which its route did not write.
