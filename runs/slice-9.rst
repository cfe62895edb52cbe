slice-9: the slice's route with wires moved up to M4 and M5
============================================================

``slice-8``'s route was bounded to two passes because a pass took 50 to 86
minutes here. Its global route filled M2 to 57% and M3 to 62% against 35%
and 29% on M4 and M5, and the router's markers after its first pass were
mostly end-of-line keep-out and spacing on M2 and M3 (4,698 keep-out markers
on M2 alone).

Global route
------------

Three sets of layer adjustments were tried on ``slice-8``'s clock-tree
database, global route only. The demand on each layer::

   adjustments (M2 M3 M4 M5)   M2        M3        M4        M5       overflow
   0.4 0.3 0.2 0.2 (slice-8)   112,502   205,540    97,094    78,308   0
   0.5 0.45 0.2 0.1             98,976   163,521   111,693   121,297   0
   0.6 0.5 0.15 0.1             76,394   159,372   132,957   127,596   0

The last moves 82,000 units of demand off M2 and M3 for 0.9% more wire, and
the setup slack at global route before repair stays within 1.5 ps
(-33.4 ps against -31.9 ps). The flow now uses it.

Route
-----

``make slice-route`` then ran from ``slice-8``'s clock-tree database with the
new adjustments, unbounded, on eight threads. The repair at global route
ended at +10.6 ps of setup and -0.8 ps of hold (``slice-8``: +9.1 and -4.4).
The router's markers after each pass::

   pass               0        1       2       3     4    5    6
   slice-8            16,942   3,446   (bounded)
   slice-9            13,100   2,184   1,628   214   83   44   22
   minutes, slice-9   50.4     77.5    64.6    37.5  about 8 each

The route was still in its eighth pass when this record was written, so the
repair stage, GDS and sign-off of this layout had not run.

A trial with one free site right of every cell at placement
(``set_placement_padding``) left 2,753 markers at 30% of the first pass,
against 2,800 without it, and cost 14 ps of setup after the tree, so it was
stopped and not kept.
