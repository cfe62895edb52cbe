top-18: the spine spread, and the repaired global route of the present RTL
=========================================================================

The top RTL of ``rtl-5`` on ``slice-10``'s views, with two placement changes
taken from ``top-15``'s route markers and the global route stage of
``top-17``. Placement and the tree on three threads, the global route on
five, the detailed route on eight.

Cause
-----

After the second pass of ``top-15``'s detailed route, 80% of its 5,017
markers lay between x 125 and 250 um of the die's 374 um width and 72%
between y 175 and 225 um, the middle of the spine, where the placer had
packed the spine's cells to its target density of 0.55 while both ends of the
spine stayed nearly empty. Nearly a third of them were on M1 and M2, where the
router reaches the cells' pins::

   markers by x (25 um bins from 0): 99 26 53 82 276 520 1259 889 793 559 300 33 16 39 73
   markers by layer: M2 1199, M4 1107, M3 842, V4 666, M1 380, M5 358, M6 152, ...

The placement's target density is therefore 0.40, and every cell keeps one
free site on each side (``set_placement_padding -global -left 1 -right 1``,
set again in every stage that legalizes).

Placement
---------

``make top-report`` on the placed database::

   worst slack max -48.34
   tns max -1968.00
   worst slack min -28.96
   cells: 49821 (L 15087, R 27469, SL 7265), slvt 14.6%

The spine's cells now spread from about 90 to 280 um of the width and fill its
whole height (``doc/images/afu_top_placed.png``), against about 110 to 265 um
in ``top-16``. The placed worst slack is within the 5% of the period that
placement must reach, 24 ps worse than ``top-16``'s, and the total 163 ps
better.

Tree
----

The setup repair after the tree ended by itself (-92.8 ps, TNS -18,861 ps over
768 endpoints). The hold repair then added 5,222 buffers, and the
legalization with padding after it cost setup 50 ps::

   worst slack max -143.0
   tns max -30820.7
   worst slack min 2.2

Global route
------------

Slew repair on placement wires found 15 violations (20 buffers). The pin
access took 35 seconds on five threads (against 6 minutes 55 seconds for the
same step on ``top-16``'s unpadded placement on six), and the global route
10 minutes 24 seconds, with no overflow (M2 18.4%, M3 27.0%, M4 20.1%, M5
12.9%, M6 13.9%, M7 9.5%). The setup repair at global route ended by itself,
and the hold repair added 863 buffers. No GRT-0183 appeared.

.. list-table::
   :header-rows: 1

   * - SS, propagated clocks, global route wires
     - ``top-16``
     - ``top-18``
   * - before the repair
     - -85.5 ps, -24,004 ps, hold -36.1 ps
     - -58.5 ps, -10,373 ps, hold -39.6 ps
   * - after the setup repair
     - stopped (GRT-0183)
     - -47.6 ps, -7,059 ps (653 endpoints)
   * - stage's end
     - none
     - -47.6 ps, -7,062 ps, hold +14.2 ps; ``report_check_types -max_slew
       -max_capacitance -violators`` prints nothing, and the antenna check
       finds no violation

The worst endpoints are the response heads' ``rsp_data`` behind
``rsp_ready``, which ``rtl-7`` takes off the port path.

Detailed route
--------------

The route stage on eight threads (``ROUTE_END_ITERATION=2``) finished its
first pass in 65 minutes (cpu time 6 hours 51 minutes, 20.8 GB at its peak)
with 24,115 markers, against 26,483 in 41 minutes on twelve threads for
``top-15``::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    157      0    148      0    146      0    580      0
   EOL                  0   1541      0    277      0     83      0     29      0     12      0      8
   Metal Spacing      443    562      0   1564      0    229      0     79      0    159      0    113
   Recheck             23   2196      0   1429      0    585      0    236      0    164      0     45
   Short                0   1821     72    530      7    236     15     98     39    358     37    527
   eolKeepOut           0   8040      0    947      0    376      0    105      0     67      0     32

The spread cut the markers by a tenth and the pin access from minutes to
seconds, but not the router's time: 14,160 markers lie on M2, 8,040 of them
end-of-line keep-outs, against 7,122 on M2 in ``top-15``. The stage was
stopped in its second pass so that its global route could be judged without
the clock rule, as ``runs/route-1.rst`` found for the slice.

On a copy of the same global route with the tree's non-default rule taken off
its 190 clock nets, the first pass took 29 minutes on ten threads (cpu time 4
hours 25 minutes, 20.2 GB at its peak) with 23,176 markers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    140      0    126      0    114      0    527      0
   EOL                  0   1545      0    273      0     76      0     25      0      4      0      2
   Metal Spacing      441    543      0   1213      0    166      0     34      0     24      0     21
   Recheck             23   2241      0   1489      0    735      0    282      0    164      0     44
   Short                0   1812     65    476      4    231     15     85     39    291     36    505
   eolKeepOut           0   7926      0    937      0    355      0    102      0     34      0     11

.. list-table::
   :header-rows: 1

   * - First pass of the detailed route
     - ``top-15``
     - ``top-18``
     - ``top-18``, clock rule off
   * - threads, minutes
     - 12, 41
     - 8, 65
     - 10, 29
   * - cpu time
     -
     - 6 h 51 min
     - 4 h 25 min
   * - markers, of them on M2
     - 26,483, 7,122
     - 24,115, 14,160
     - 23,176, 14,067

Taking the rule off saves about 40% of the router's cpu time and 4% of the
markers, so the global route stage now does it for the top as well. The
machine was shared with other runs in both, so the times are approximate. The
M2 markers are left: per-layer adjustments of the global route (M2 0.6, M3
0.5, M4 0.15, M5 0.1, as the slice uses), which ``runs/route-1.rst`` proposes
for them, were not tried on the top. No second pass of either was run, so
``top-18`` has no routed database, GDS or sign-off run.
