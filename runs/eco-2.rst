eco-2: the ECO slice routed by groups, finished and run through sign-off
=======================================================================

``eco-1`` left the rate-check ECO placed on ``slice-10``'s final database but
not routed: the route of the changed nets kept 10 markers after eight passes and
the router then faulted while writing its access points back. This run finds
both causes, routes the ECO to no router marker, takes the slice through its
final stage, its own checks and sign-off, and tries the top's ECO stage on
``top-15``. Every run here used cores 12 to 14 and three threads
(``openroad -threads 3``, ``signoff -j 3``), with the scripts of the commits
named below.

The ten markers and the fault
-----------------------------

All ten markers of ``eco-1``'s last pass were M2 shorts between a held net and
an ECO net, each on a pin of a new cell (``reports/8_eco/drc.rpt`` of that
run)::

   violation type: Short
       srcs: net:_16202_ net:eco_entry2_replaying
       bbox = (29.5870, 73.8180) - (29.6330, 73.8360) on Layer M2
   violation type: Short
       srcs: net:clknet_2_1__leaf_u_resolve.key_clk net:eco_rate_check_n_a
       bbox = (36.9670, 54.7560) - (37.0310, 54.7740) on Layer M2

The new cells took runs of fill, and old M2 wires that pass over fill legally
then lay over their pins. Held as special wiring, those wires could not move,
so the router could not reach the pins. The placement had a second fault: a
gate whose nets meet only other new cells was placed at the middle of
neighbours that still stood at the origin, so eight gates of the hit compare
and the enable went to the slice's south west corner (``eco_way0_fine`` to
``eco_way3_fine`` at 13 to 14 um, 2.7 to 3.2 um), and the reset tap went to
the ``reset_n`` register in the north west corner. Their nets crossed the
slice.

The segmentation fault in ``dbITerm::setAccessPoint`` comes from running the
router with the other nets held as special wiring in a session that read the
database. Read from the DEF, the same route does not crash, so the route now
runs in such a session.

The fix
-------

The placement stage (``eco/slice_eco.tcl``) counts a new cell at its target
once it has one and a macro at the pin that the net reaches, uses the driver
of a net of many loads only when nothing else places a cell, and takes the
nearest fill run that no old M2 wire or V1 or V2 via crosses. No new cell
then stands under an old wire, and no old net is released.

The route (``eco/route_open.tcl``, ``eco/route_held.tcl``,
``eco/route_splice.tcl``) writes the placed database as DEF, routes the open
nets in sessions that read it, and copies each routed net's wire back into the
database opcode by opcode (``eco/wire_copy.tcl``; on 500 nets of a test DEF
the copy equalled the source in every opcode and operand). On the whole slice
the held route's memory reached 7.4 to 8.1 GB within its first pass, with the
fill cells taken out of the session and with two malloc arenas alike, and each
such run was stopped. Each session is
therefore cut to the rows of its group of nets: cells, fill, ports and supply
wiring outside the window are taken out and the die shrinks to it. A window
narrower than the die left pins outside it and failed global routing on
congestion, so windows keep the die's width. Groups are routed in turn, each
holding the wires of those before it. Group 2's first route kept one short
that group 1's wire caused at a new cell that both nets reach
(``reports/8_eco/drc_2.rpt``)::

   violation type: Short
       srcs: net:_02446_ net:_03892_
       bbox = (45.7150, 67.9500) - (45.7520, 67.9680) on Layer M2

Group 2 was then routed with every net of group 1 that lay inside its window
(133 nets), but group 3 done that way (188 nets) passed 7.7 GB, so the
committed rule (``7903b2c``) routes again only an earlier net that meets the
group's nets at a cell, and group 3 ran with it. Group 1 ran with the script
of ``f0878ac``, which kept cells across the window's edge, and group 2 with
the intermediate rule above, which was not committed. The splice is that of
``0b6ed8d``.

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Window (um)
     - Markers after each pass
     - Detailed route time, peak memory
   * - 1
     - 242
     - 79.9 x 98.3 from y 0
     - 628, 73, 24, 1, 1, 0
     - 14 min 40 s, 6.9 GB
   * - 2
     - 32, and 133 of group 1 again
     - 79.9 x 54.3 from y 57.2
     - 477, 68, 38, 2, 2, 0
     - 9 min 12 s, 4.8 GB
   * - 3
     - 1 (``reset_n``), and 1 of group 1 again
     - 79.9 x 105.3 from y 50.2
     - 8, 0
     - 3 min 11 s, 3.5 GB

The splice took 275 wires, ``check_antennas`` found no violation, and 64 new
nets named after their gates were renamed with the suffix ``_net``, because
the final stage's parasitics lost them under the gates' names (``STA-1652`` on
every ECO gate in a first final run). The route took about 32 minutes on three
threads from the placed database, against 33 minutes 34 seconds on four
threads for ``eco-1``'s eight passes that ended in the fault.

Attempts that failed on the way: the whole slice held in one session (stopped
at 8.1 GB and, with fill taken out, by the watchdog at 7.9 GB, both at 40% of
pass 0; with ``MALLOC_ARENA_MAX=2`` stopped at 7.4 GB when the placement fault
was found), a group 2 with a window narrower than the die (``GRT-0116``
congestion at its edges), a group 2 that also took the reset net (a window
105.3 um tall, stopped by the watchdog at 7.7 GB with 1 marker in the stubborn
passes), and the group 3 that routed again 188 earlier nets (7.7 GB, 7
markers).

Final stage, own checks and sign-off
------------------------------------

``make eco-slice-final`` (2 minutes 14 seconds) on the spliced database, with
``slice-10``'s own final report for comparison (``reports/8_final/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-10``
     - ``eco-2``
   * - setup at SS, at FF
     - +5.7 ps, +66.9 ps
     - +1.9 ps, +70.1 ps
   * - hold at SS, at FF
     - +12.3 ps, +0.7 ps
     - +10.3 ps, +0.7 ps
   * - cells without taps and fill, SLVT share
     - 31,596
     - 31,697, 10.2%
   * - compare and resolve margins at SS
     - 268.7 ps, 94.4 ps
     - 272.6 ps, 62.0 ps (``make eco-slice-checks``)
   * - ECO route
     - (``eco-1``: 10 router markers, then a fault)
     - 0 router markers in every group; sign-off's check 106 markers

The patched RTL synthesized with the slice's settings has 27,172 cells. The
resolve margin falls by 32 ps, the AO21 that masks each entry's key match,
and still meets the bar of 60 ps.

The scan shift check fails (``make eco-slice-checks``)::

   SCAN FAIL: chain 1 has 0 scan paths after 1038 flops

The mask of each entry's key match moved every input of the key match
register's QN net except scan inputs, and on entries 11, 17 and 21 that net
also fed a hold buffer of the scan chain (``hold3265``, ``hold3642``,
``hold3115``), which then sat behind the AO21. Commit ``1590ffe`` keeps a
buffer or inverter that leads only to scan inputs on the old net. The layout
was not made again with it. On a copy of the routed database the three
buffers were put back and their six nets left open, but that route was
stopped by the memory watchdog while sign-off ran, so the check was not run on
a repaired layout.

``make eco-slice-signoff`` (``signoff run signoff/afu_slice_eco.toml -j 3
-D base=/var/cache/hornfels-afu/slice10-build/afu_slice --out
build/signoff/afu_slice_eco``, report
``build/signoff/afu_slice_eco/report.json``)::

   PASS  frozen       7 of 7 items passed, 256 s
   FAIL  lvs          6 of 7 items passed, 376 s
           fail shorts: 1 shorts: VDD to _01838_ on M4 at 10.989 75.900 um
   FAIL  electrical   7 of 13 items passed, 1664 s
           fail slew/func/SS: 38 pins over; worst eco_way2_y_high/B 0.5796 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed, 1668 s
   OPEN  routing      3 of 15 items passed, 2272 s
   FAIL  drc          3 of 6 items passed, 3027 s
   PASS  equiv        6 of 6 items passed, 3180 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for afu_slice_eco: run once with --record, and commit it
   SIGNOFF FAIL afu_slice_eco (not signed off): 25 passed; failed: drc, lvs, electrical, record; open: routing

The run took 55 minutes 38 seconds. Its passing checks include the bench (14
of 14 runs on the patched RTL, 3907 quads per 1000 cycles), coverage (99.0%
of lines, 98.7% of branches), mutants (86.7%, 95.0% in control logic),
equivalence with the patched RTL's synthesis, the gate-level simulation,
``frozen`` (101 cells added, none moved or removed, 275 nets routed again, so
the goal's 101 of 300), setup +1.9 ps at SS and hold +0.7 ps at FF after
extraction, and IR drop 0.64%. ``routing`` is open only through the row of
``signoff/pending`` that describes ``eco-1``, and ``record`` has no row to
compare with.

The routing check finds 106 markers and the DRC deck 49 (on 36 of the
slice's 128 windows). Apart from four shorts, they are corner-to-corner
spacing, end-of-line keep-out or end-of-line spacing, and 99 of those 102 lie
between an ECO wire and a held net's wire, the other three between two ECO
nets (``routing/violations.txt``)::

   fail rules/Corner_Spacing/M3: 56 in .../routing/violations.txt: _00001_ and
     clknet_0_u_pmt.g_entry[27].u_entry.alloc_clk_6 at 49.635 54.745 um, ...
   fail rule/M3.S.6: 36 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The router had reported no marker in any group, which shows that it does not
apply these corner and end-of-line rules against special wiring. Holding nets
that way therefore cannot give a clean route on its own. The short to VDD (LVS, and four router
shorts in the check) is the reset net, which group 3 ran on M3 and M4 through
``g_tag[1].u_tag_ram.u_macro`` at x 11.0 um, y 75.9 to 88.3 um: the session
had taken the macro out because it crossed the window's lower edge. Commit
``b3ee71b`` grows the window over every cell that it cuts; it was not run.
The slew misses are the ECO's taps of ``u_lookup.s2_finest``: each QN now
drives gates beside all four tag ways with no buffer (``eco_way2_y_high/B``
0.580 ns at SS against 0.32 ns).

The top's ECO stage
-------------------

The stage (``eco/top_eco.tcl``, ``make eco-top``) adds the register block's
change by script on the top's final database. Top-15's register block is that
of the present RTL: between its commit ``f2bea13`` and the present one only
``afu_allocator.sv`` differs. Synthesis recodes the block's state register one
hot, and a synthesis of the block alone (``synth -run begin:fine``) gives bit
0 to IDLE, 1 to CLEAR_WRITE, 2 to DRAIN, 3 to APB_CONFIG, 4 to CLEAR_WAIT and
5 to EPOCH_WRITE. The stage confirms that order on the database by the one
gate that reads bits 1, 2, 4 and 5 (the inverse of ``closed_by_drain``).
CONTROL_WRITE then needs a flop of its own, so the block gains four flops,
not three: ``rate_check_q``, ``rate_pending_q``, ``control_change_q`` and
``control_write_q``, the last added to ``[frozen] except`` in
``signoff/afu_top_eco.toml``. The patched RTL's synthesis places CONTROL_WRITE
at bit 3 of seven, so its ``state_q[3]`` to ``state_q[6]`` name other states
than the layout's, and equivalence has to match the recoded register.

The gates are built from the registers' QN outputs: the CONTROL write decode,
the drain's end, ``config_done`` rebuilt from ``done_seen_q``, ``cfg_done_q``
and ``target_q``, the four new flops' next states, and D-pin patches of
``state_q[0]``, ``state_q[1]``, ``state_q[2]``, ``quiet_q``,
``clear_active_q``, ``cfg_wdata[1:0]`` and ``access_rdata[1]``. The
``closed_by_drain`` net gains ``control_change_q`` and CONTROL_WRITE, which
reaches both admission and STATUS.

Run on ``top-15``'s final database with a version of the stage from before
the placement changes of ``f0878ac``, which were not run at the top::

   top eco: 74 cells added, 4 of them flops
   top eco: u_top_regs.rate_check_q$_SDFF_PN0_ on clknet_leaf_51_clk_regs, in the chain ahead of u_top_regs.state_q\[4\]$_DFF_P_
   top eco: 295 fill cells taken out
   top eco: 74 cells added, 0 old cells moved
   top eco: 136 nets to route

It took 4 minutes 53 seconds and 6.7 GB, most of it in Tcl loops over the
top's fill. The committed stage, with the placement of ``f0878ac``, placed the
same 74 cells and took out 295 fill cells with no new cell under an old M2
wire, but its index of the top's M2 wires took the session to 7.8 GB, and the
watchdog stopped it before the legalization ended (4 minutes 11 seconds), so
it wrote no database. The route of the 136 nets, the final stage, the patched top's
synthesis and the top's sign-off were not run, and no simulation or proof of
the new logic was made.

Not run or open
---------------

- The slice's sign-off fails (routing, DRC, LVS, slew), so it was not run
  again with ``--record``, and ``runs/signoff.csv`` has no row for
  ``afu_slice_eco``.
- The scan shift check fails on this layout, and the fix of the placement
  stage (``1590ffe``) and of the route window (``b3ee71b``) have not been run
  through a new layout. Making it again takes ``make eco-slice
  eco-slice-final`` from the placed stage on.
- A clean route needs the held nets' wires to count under the corner and
  end-of-line rules, for example a last detailed route with every net as
  ordinary wiring around the ECO, or the changed nets routed in the plain ECO
  round on a database small enough for the memory. Neither was tried.
- The ECO's loads on ``u_lookup.s2_finest`` need buffering for the slew limit.
- Sign-off used more than the 8 GB set for this work at times (about 9.8 GB
  with its routing check and its own process), with ``-j 3`` as set.
- The top's ECO route, final stage, synthesis of the patched top and any
  check of the new register logic were not run.
