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

The route ended after its 28th pass, 5 hours 36 minutes on eight threads,
with 3 markers, all of them from its eleventh pass on::

   pass               7    8    9    10    11 to 28
   markers            20   20   3    3     3
   minutes            8.6  8.0  37.3  0.2   0.2 to 1.8 each

   [INFO DRT-0267] cpu time = 36:44:12, elapsed time = 05:35:56, memory = 13070.96 (MB), peak = 15228.76 (MB)
   router violations: 3

All three are M4 spacing between a tag way's lowest pin and the macro below
it in its column::

   violation type: Metal Spacing
        srcs: inst:g_tag\[0\].u_tag_ram.u_macro net:g_tag\[1\].u_tag_ram.rdata\[0\]
        bbox = (11.0660, 44.1600) - (11.0900, 44.2080) on Layer M4

and the same at ``g_tag[3]`` over ``g_tag[2]`` (68.842, 44.184 um) and at
``u_page_ram`` over ``g_tag[1]`` (``page_macro_rdata[0]``, 86.184 um). The
floorplan stacks the macros of a column edge to edge. A fakeram's
``rd_out[0]`` pin lies 0.048 um above its lower edge, and its LEF blocks M1 to
M4 over the whole macro, so the wire on that pin stands 0.048 um from the
obstruction of the macro below, where the kit's M4 spacing table asks 0.072 um
next to wide metal. No route can reach the pin without the marker. The macros
have no layout, so the GDS check does not see it; the router's count does.

Repair stage, GDS and views
---------------------------

``make slice-final`` and ``make slice-views``, eight threads, 6 minutes in
all, from a checkout of commit ``9b4976d`` with the slice settings of commit
``fb8e7cf``; its slice flow, constraints and sign-off configuration are those
of commit ``e658ee6``. The repair stage swapped 37 drivers to a
faster flavour for slew and 153 to a slower one for hold, and routed nothing
again. The flow's final report::

   setup slow: wns 3.6 ps, tns 0.0 ps
   setup fast: wns 79.4 ps, tns 0.0 ps
   hold slow: wns 11.8 ps, tns 0.0 ps
   hold fast: wns 0.8 ps, tns 0.0 ps
   clock slow: insertion mean 294.8 ps, min 280.4 ps, max 311.9 ps, spread 31.5 ps over 5334 registers
   clock fast: insertion mean 170.8 ps, min 159.5 ps, max 185.9 ps, spread 26.4 ps over 5334 registers
   cells 31323 (without taps and fill): LVT 8798, RVT 19379, SLVT 3146 (10.0%)
   utilization 63.6% (cells, taps and macros over the core)

and five pins over the 320 ps slew limit at SS, the D pins of ``u_lookup``'s
first-stage registers for five input bits, each fed by the input buffer at
its pin on the south edge across about 100 um of wire (32 fF)::

   u_lookup.s1_id[9]$_DFF_P_/D           320.00  344.46  -24.46 (VIOLATED)

The swap had already given those buffers (``BUFx2``) the fastest flavour.

Sign-off run
------------

``signoff run signoff/afu_slice.toml -j 8`` on this layout, from the same
checkout (run ``slice9-signoff``, 22 minutes)::

   SIGNOFF FAIL afu_slice (not signed off): 24 passed; failed: drc, lvs, electrical; open: routing
   FAIL  electrical   slew/func/SS and slew/shift/SS: 5 pins over; worst u_lookup.s1_id[9]$_DFF_P_/D 0.3445 ns (at most 0.32)
   FAIL  drc          fail pending/*: nothing fails under the pending row afu_slice:drc: remove the row
   FAIL  lvs          fail pending/*: nothing fails under the pending row afu_slice:lvs: remove the row
   OPEN  routing      fail rules/Metal_Spacing/M4: 3 (the three markers above)
   PASS  slack        36 of 36: setup at SS +3.6 ps, hold at FF +0.8 ps, shift setup +1.710 ns at SS
   PASS  ir           drop 0.685% (4.8 mV), at most 1%

DRC has no marker beyond the 10,736 in rules that stock blocks break too, and
LVS finds no short and no open: both fail only on their stale pending rows,
which are now removed. Every other check passes: placement, size, structure,
grid, design, parasitics, corners, equivalence, crossings, exceptions,
clocks, constrained, sdc, macros, bench (14 of 14), power (48.6 mW), coverage
(99.0% lines, 98.6% branches), mutants (86.7%, control 95.0%) and gate-level
simulation. Its other figures: port-register skew 12.7 ps, clock skew
31.5 ps, 383,627 vias, 290,497 um of wire.

Fixes for the two misses
------------------------

Both need the flow to change, and neither is in this layout:

- The floorplan now stands the macros of a column 2.16 um apart (a multiple
  of the row height and the M4 pitch, inside the keep-outs that already
  surround every macro), so that no pin lies within the wide-metal spacing
  of the next macro.
- The repair at global route aims 25% under the slew limit instead of 10%,
  because the extracted route put these five loads up to 8% over a limit that
  the repair at global route had met with 10% to spare.

A repair on the routed database was tried first (run ``slice9-eco``, a copy of
this route): the repair stage sized the drivers that a flavour swap could not
mend two steps up (eight ``BUFx2`` input buffers to ``BUFx4``, 16 nets to route
again) and routed them through the incremental global route. The detailed
router then went over every tile of the block again: 40% of its first pass
took 18 minutes and showed 908 markers, so the run was stopped and the change
was not kept.

A trial with one free site right of every cell at placement
(``set_placement_padding``) left 2,753 markers at 30% of the first pass,
against 2,800 without it, and cost 14 ps of setup after the tree, so it was
stopped and not kept.
