eco-4: the rate-check ECO as one round of the incremental route
================================================================

The ECO stages now make their change inside one round of the incremental
global route and route in the same session, so that the router checks the
new wires against every old one. ``eco-3`` held every other net as special
wiring, which the router does not check for corner and end-of-line spacing,
and left 115 router and 51 DRC markers. The held-wire scripts
(``eco/route_open.tcl``, ``eco/route_held.tcl``, ``eco/route_splice.tcl``,
``eco/wire_copy.tcl``) ran last at ``80d5c99`` (``eco-3``). They are out of
the make flow and stay in ``eco/``.

The slice's stage ran on a copy of ``slice-12``'s final database
(``ECO_BASE=build/slice_base``), on cores 8 to 14 with seven threads, with the
scripts of ``72a8997`` (the round, whose database was then renamed
``7_route.odb``) and ``822583b`` (the repair after it).

The round
---------

The round (``eco/round_begin.tcl``, ``eco/round_end.tcl``) takes out the
fill, starts the incremental global route, and then the slice's script adds
its 101 cells, three of them flops, as in ``eco-3``. The nets whose pins
changed are repaired for slew and load on placement estimates with the
slice's global-route margin (25%), with every other net and the clock nets
held::

   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 15 buffers in 7 nets.
   eco: 6 old cells sized by the repair taken back

An old cell that takes another layout could not stay in place, so its size is
taken back and the buffers carry the repair. The new cells are legalized
around the locked old ones (116 cells, at most 1.4 um from their targets, no
old cell moved).

A first round took the wires off the 1,584 nets that the change touched and
the nets of the 854 cells beside new ones, as the base flow's repair does. Its
router kept 3,720 and then 165 markers, and stopped in the third pass::

   [ERROR DRT-1231] Pin u_pmt.cpl_select\[5\]$_DFF_P_/SE does not have access point

That flop stands 7.5 um from the nearest new cell, and its scan-enable net
was neither touched nor beside a new cell. The router had ripped it up. The
round now takes every wire off and routes the whole block again on its guides
(33,971 nets). The detailed route ended with no marker after seven passes
(6,861, 1,240, 1,013, 17, 1, 1, 0) in 16 min 56 s, at 14.3 GB at most.

Its final extraction left hold at FF short by 4.1 ps at
``u_page_ram.u_macro/wd_in[4]`` and by 0.8 ps at ``u_pmt.sh_req_data[24]``,
with setup at SS met by 6.3 ps. The slice's own repair on the extracted route,
with flavour swaps alone (``ECO_NEW_CELLS=0``, ``0b7220a``), swapped 21
drivers and left both endpoints. The round therefore writes ``7_route.odb``, and the slice's
own extraction and repair follow as in the base flow. The repair added one
slew buffer and two hold buffers, swapped 22 flavours, and routed 65 nets
again, clean after six passes (605, 32, 13, 1, 1, 0) in 8 min 29 s at 14.5 GB.
Its final stage reads setup +12.6 ps at SS and hold +0.5 ps at FF.

Sign-off of the ECO slice
-------------------------

The whole sign-off run of the ECO slice (``make eco-slice-signoff
ECO_BASE=build/slice_base``, configuration of ``822583b``, two threads, 45
minutes) ended::

   SIGNOFF FAIL afu_slice_eco (not signed off): 20 passed; failed: routing, drc, electrical; open: bench, coverage, mutants, gatesim, power, ir, record; not applicable: antenna, rebuilt, levels, faults

Routing, DRC and electrical failed only on their rows in ``signoff/pending``,
under which nothing failed any more (``fail pending/*: nothing fails under the
pending row afu_slice_eco:routing: remove the row``), and those rows are
removed. The open items are the base revision's listed 12-cycle hit in the
workload run and the checks that wait on it. ``make eco-slice-checks`` passed
the scan shift of all four chains and the compare margin (155.1 ps), and missed
the resolve margin as the base revision does (33.7 ps against 60 ps, ending
at ``u_resolve.miss_write_data[61]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco-3`` on ``slice-12``
     - ``eco-4`` on ``slice-12``
   * - cells added, moved
     - 101, 0
     - 119, 0 (16 slew buffers, 2 hold buffers)
   * - setup at SS, hold at FF (ps)
     - +8.4, +0.06
     - +13.7, +0.5
   * - router markers
     - 115
     - 0
   * - DRC markers
     - 51
     - 0
   * - pins over the slew limit at SS
     - 26, worst 0.628 ns
     - 0
   * - equivalence, RTL, frozen, LVS
     - pass
     - pass
   * - wire length
     - not recorded
     - 310,735 um (``slice-12``: 307,420 um)
   * - scan shift, compare and resolve margins
     - not run
     - pass, 155.1 ps, 33.7 ps
   * - bench, gate level, power, IR
     - the base revision's listed hit
     - the base revision's listed hit

The top
-------

The top's stage ran on a copy of ``top-22``'s final database after its
repair by flavour swaps (``TOP_ECO_BASE=build/top_base``), with the ECO slice's
views, whose abstract equals the base slice's. Its round added the change's
74 cells, four of them flops on ``clknet_leaf_34_clk_regs``, and 18 slew
buffers on 7 nets (four old cells' sizes taken back), moved no old cell, and
took the wires off all 55,633 nets. Its detailed route was stopped twice in
its first pass (at 60% and 18.9 GB on five threads, and at 80% and 21.8 GB on
seven), by a signal from outside the run: the base top's sign-off and its new
route needed the machine's memory, and the base itself had been found to hold
six LVS shorts (``runs/top-23.rst``), so an ECO on it would have kept them.
The base for the top's ECO is now ``top-23``. The round on ``top-23``'s
final database (``make eco-top-final`` at commit ``c02fc83``, seven threads on
cores 8 to 14, with the ECO slice's views and GDS) added the same 92 cells,
moved none, and routed the whole block again in 1 hour 4 minutes, 42.0 GB at
its peak. Its passes read 17,495 and 2,658 markers first, and it ended with 25
after 20 passes: 24 where wires touch the slice margins that the base's tree
stage blocked, as in ``top-23`` (16 there), and one cut spacing on V6. The
extraction, repair by flavour swaps, final stage and GDS that follow were
running when this record was written, and the top ECO's sign-off was not run.

What was not run
----------------

The top's ECO has no routed database, so its extraction, repair, final stage,
GDS and sign-off were not run, and its equivalence against the recoded state
register is still unchecked. The slice's round routes the whole block again
rather than the touched nets alone, which costs a full detailed route and moves
every wire. The cause of the ``DRT-1231`` stop was not found.
