slice-7: clock gates at their registers, a denser supply grid and a repair stage after routing
=============================================================================================

The sign-off run of ``slice-6`` failed on the bounded route (400 router
violations, 7 DRC markers, 41 shorts), setup at SS (-20.7 ps), hold at FF
(-8.8 ps), clock-pin slew (74 ps on 10 pins), slew (7 pins over 0.32 ns) and
static IR drop (2.59% on VDD, 2.57% on VSS). This run changed the clock gates,
the power grid and the route bound, added a repair stage on the extracted
route, and was taken from the floorplan through the detailed route, which was
still running at the end of the session. The RTL and netlist are those of
``slice-6``.

Clock gates
-----------

Two thirds of the router's markers in ``slice-6`` named the gated clocks of
the pending-miss entries. Each entry's 55 allocation registers lie bit by bit
beside the match and select logic over about 45 by 70 um, and their gate stood
near the resolve logic at the north of that area, so 32 trees crossed the hit
select::

   u_pmt.g_entry[15].u_entry.u_alloc_gate.u_icg  icg (23.9 72.4)  sinks 55
       centre (36.5 27.8)  box x 16.7-59.1  y 3.2-72.6

``flow/slice/clock_gates.tcl`` now runs before the repair of the placement
stage. A gate whose registers spread over more than 40 um (half perimeter) is
split, halving its registers along the longer side until each group fits, and
every gate and clone stands at the centre of its own group. The clones share
clock, enable and test enable::

   clock gate u_pmt.g_entry\[0\].u_entry.u_alloc_gate.u_icg: 55 registers in 6 groups
   clock gate u_lookup.u_s3_gate.u_icg: 193 registers in 18 groups
   clock gates: 109 placed at their registers, 300 clones added

Sign-off's equivalence check passed on the netlist after the tree (``--only
equiv``, 6 of 6 items, clock gates proved as enables). The worst clock-pin
slew at SS after the tree, with placement parasitics, fell from 92.2 ps
(``u_pmt.g_entry[8].u_entry.filled_rate[3]``) to 41.7 ps, with none over
60 ps against 20 before. Hold repair at global route needed 1 buffer instead of
262. The router did not gain: it left more markers after each of its first
three passes than in ``slice-6``, and the global route's guides over the hit
select (x 25 to 55 um, y 5 to 70 um) covered 67,226 um2 against 63,935, the
clock nets' 9,585 against 8,908. The enables of the clones and the clones'
own pins take what the shorter trees free.

Power grid
----------

Sign-off's drop map put the worst point at the miss-list macro, which draws
10 mW (14 mA) from the feed points where the top's M7 straps cross the M6
supply pins::

   drop/VDD  2.5893 % (at most 1), 18.1 mV at u_miss_ram.u_macro (73.58, 135.744)

The largest currents were in the single M5-to-M6 via beside each feed point
(3.1 mA each), with the macros' M5 straps 0.12 um wide every 5.4 um. The grid
was rebuilt in trials on the placed database of ``slice-6`` and analysed with
``analyze_power_grid``, the kit's resistances, that run's instance power and
the feed points of ``supply_points.tcl``:

.. list-table::
   :header-rows: 1

   * - Grid over the macros
     - VDD drop
     - VSS drop
   * - M5 0.12 um every 5.4 um (``slice-6``)
     - 2.59%
     - 2.57%
   * - M5 0.12 um every 1.08 um
     - 1.56%
     - not run
   * - M5 0.312 um every 1.08 um
     - 1.06%
     - 0.89%
   * - M5 0.792 um every 1.92 um
     - 0.95%
     - 0.91%
   * - M5 0.312 um every 1.08 um, M6 pins every 5.4 um
     - 0.74%
     - 0.65%

M6 straps in the macro grid would have spread the current as well (0.79% in the
trial), but pdngen then drops the core's M6 straps over the macros, and with
them the supply pins there (``PSM-0069`` at the grid stage). The grid now has
M5 straps 0.312 um wide every 1.08 um over the macros and M6 supply pins every
5.4 um. Every pin of ``slice-6`` stays where it was, and the new ones lie
halfway between them, so the top's M7 straps land on twice as many pins. On
the placed database of this run the same analysis gives 0.64% on VDD and
0.56% on VSS. The feed points in ``signoff/afu_slice.toml`` were printed again
(196 a rail).

Routing
-------

The route bound was raised from the fourth pass to the 31st, since the router
stops by itself once no marker is left::

   [INFO DRT-0199]   Number of violations = 16903.     (pass 0, 19.8 minutes)
   [INFO DRT-0199]   Number of violations = 3770.      (pass 1, 30.7 minutes)
   [INFO DRT-0199]   Number of violations = 3205.      (pass 2, 30.0 minutes)
   [INFO DRT-0199]   Number of violations = 704.       (pass 3, 25.6 minutes)
   [INFO DRT-0199]   Number of violations = 272.       (pass 4, about 13 minutes)

Passes ran longer than in ``slice-6`` (14.7, 24.5, 21.3 and 13 minutes),
partly because the grid and repair trials shared the eight cores. The route
was still converging when its process was ended in the sixth pass, without a
database written, so it was started again from the global route's database on
eight threads of their own.

Repair on the extracted route
-----------------------------

``flow/slice/parasitics.tcl`` extracts the routed database in a session of its
own, because extraction drops the router's patches from the database in
memory. ``flow/slice/eco.tcl`` then reads that SPEF for each corner and
repairs slew, setup at SS (10 ps margin) and hold at FF (6 ps margin). A pass
of the router over the whole block takes 15 to 30 minutes, so the repair keeps
to changes that need no new wire where it can: flavour and footprint swaps for
setup and slew, and slower flavours of the cells that drive the endpoints of
short paths, where their own setup slack is at least 40 ps. Buffers are added
only for hold still short of zero, and slew buffers only when
``ECO_NEW_CELLS`` is not 0. Nets whose pins changed, moved or were resized
lose their wires and are routed again, with unchanged cells locked during
legalization. The final stage, the GDS and the views are made from its
database (``8_eco.odb``).

The stage was run on the routed database and SPEF of ``slice-6`` up to its
detailed route::

   worst slack max -20.7 / worst slack min -8.8                    (before)
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   eco hold round 0: 118 endpoints under the margin, 100 drivers swapped
   eco hold round 1: 27 endpoints under the margin, 3 drivers swapped
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 32 cells added, moved or resized, 56 nets to route again

Setup came to +14.9 ps and hold to +0.7 ps, or to -1.1 ps with swaps alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-6``
     - ``slice-7``
   * - clock gates, clones
     - 109, none
     - 109, 300
   * - worst clock-pin slew at SS after the tree (placement parasitics)
     - 92.2 ps, 20 pins over 60 ps
     - 41.7 ps, none over 60 ps
   * - setup SS at placement / after the tree (ps)
     - +19.4 / +8.6
     - +19.4 / +6.3
   * - hold buffers, clock tree and global route
     - 26 and 262
     - 24 and 1
   * - global route (M2, M3, M4, M5 use), overflow
     - 56.9%, 63.0%, 34.1%, 27.2%, 0
     - 57.0%, 62.4%, 35.5%, 29.1%, 0
   * - setup SS / hold FF after repair at global route (ps)
     - +10.8 / -7.8
     - +11.1 / +1.4
   * - markers after passes 0 to 4
     - 14,498, 3,023, 2,310, 400, not run
     - 16,903, 3,770, 3,205, 704, 272
   * - static drop at the miss list (own analysis)
     - 2.59% VDD, 2.57% VSS (sign-off)
     - 0.64% VDD, 0.56% VSS (placed, estimate)

Not done
--------

The restarted detailed route had not ended when this record was written, so the repair stage
has not run on this route, and the final stage, GDS, views and the sign-off
run of ``slice-7`` have not been made. The repair stage's own detailed route
has not run on any database. The drop figures of this run rest on the power
of ``slice-6``'s instances, matched by name, and on placement without fill.
The clock gates did not lower the router's markers, so the hit select's
congestion is still open.
