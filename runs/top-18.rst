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
