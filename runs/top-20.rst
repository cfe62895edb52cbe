top-20: scan chains ordered after the tree
===========================================

``top-15``'s tree stage added 5,387 hold buffers, 4,782 of them on scan links
between flops of different clock branches (``sdc-1``), and ``top-18``'s added
5,222, about 7% of its instances, most of them in the spine's crowded middle.
The chains are stitched by location at placement, before any clock exists, so
neighbours in a chain seldom share a leaf buffer. On ``top-18``'s tree 7,873
of the 8,600 scan links joined flops on different leaf buffers and 5,436 joined
flops behind different clock gates. A shift path from a flop on an early
branch into one on a late branch needs hold delay, while the same link
between two flops of one leaf needs none.

The tree stage now orders each chain again once the tree is built
(``flow/top/scan_order.tcl``). A chain keeps its flops, its ends and its
length, and its flops are taken by clock gate, then by leaf buffer, then along
the chain's path through the strip (east through the south half, back west
through the north half, as at placement). On the same tree that leaves 1,026
links between leaf buffers and 103 between clock gates.

The run uses ``top-18``'s placement (``rtl-5``, density 0.40, one site of
padding) and the flow of commit ``a388a8f``: the ordered chains and the
per-layer global-route adjustments of ``top-19``. The tree stage ran on three
threads (20 minutes), the global route on six (25 minutes) and the detailed
route on eight.

.. list-table::
   :header-rows: 1

   * - SS, propagated clocks
     - ``top-18``
     - ``top-20``
   * - after the tree stage
     - -143.0 ps, TNS -30,821 ps, hold +2.2 ps
     - -143.4 ps, TNS -32,630 ps, hold +11.3 ps
   * - hold buffers added by the tree stage
     - 5,222
     - 643
   * - global route before its repair
     - -58.5 ps, TNS -10,373 ps, hold -39.6 ps
     - -61.1 ps, TNS -10,741 ps, hold -38.7 ps
   * - after the repair
     - -47.6 ps, TNS -7,062 ps, hold +14.2 ps
     - -37.3 ps, TNS -5,207 ps, hold +15.0 ps
   * - hold buffers added at global route
     - 863
     - 443
   * - instances in the global route's database
     - 74,594
     - 69,593
   * - global-route usage M2 to M7, overflow
     - 18.4, 27.0, 20.1, 12.9, 13.9, 9.5%, 0
     - 21.3, 29.6, 22.4, 14.6, 14.8, 5.4%, 0

Hold buffer counts are the instances named by the hold repair in each stage's
database. The repair's own closing line reports only its last batch (146 and
6 buffers).

Detailed route
--------------

The first pass took 28 minutes on eight threads (cpu time 3 hours 25 minutes,
19.1 GB at its peak) and left 17,120 markers, against 23,176 in 29 minutes on
ten threads for ``top-18``'s database with the clock rule taken off::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    132      0    183      0    137      0    361      0
   EOL                  0    774      0     66      0     92      0     30      0      9      0      0
   Metal Spacing      463    266      0    578      0    282      0     45      0     33      0     13
   Recheck             20   2191      0   1432      0    922      0    411      0    154      0     34
   Short                0    578     22    119      6    451     28    155     36    369     30    330
   eolKeepOut           0   5466      0    261      0    462      0    123      0     51      0      5

M2 holds 9,275 markers against 14,067. The two changes were made together, so
their shares of the gain are not separated.

The route then ended by itself with no marker after its seventh pass, in 1
hour 19 minutes on eight threads (cpu time 9 hours 38 minutes, 21.1 GB at its
peak). It is the first of the top's routes to end clean:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - minutes
     - 27.9
     - 31.8
     - 12.5
     - 5.5
     - 0.4
     - 0.0
     - 0.9
   * - markers after it
     - 17,120
     - 2,788
     - 1,727
     - 40
     - 14
     - 14
     - 0

The scan shift simulation (``make checks-scan-top`` on the global route's
database with ``slice-10``'s final database inside) passes on all 36 chains,
the three ordered chains of 2,839 and 2,840 flops among them.

Repair on the extracted route
-----------------------------

Extraction of the routed top put setup at -122.0 ps at SS (TNS -19,789 ps)
and hold at -60.2 ps, against -37.3 ps and +15.0 ps at global route. The
setup misses are the response data outputs and the response heads' data
registers, through port wires that the global route had put on M3 in the
channels between slices (``runs/top-21.rst``). The hold miss is the removal
check of ``rst_n`` at its synchronizer, which the constraints of ``sdc-2``
show to the flow's hold repair from here on.

The new repair stage (``flow/top/eco.tcl``) found 362 slew and 4 capacitance
violations on the extracted wires and buffered them (94 buffers), repaired
setup over all 680 failing endpoints (646 cells resized, 387 of them to a
faster flavour, 53 pin swaps, 6 clones), swapped 10 drivers for hold, and
added 5 hold buffers. By its own estimate, before the touched nets were routed
again, setup was -6.1 ps at SS (``gen_response[3].u_fifo.rsp_data[94]``) and
hold met, the resets' removal +22.1 ps at ``u_reset_sync_pclk`` and +30.3 ps
at ``u_reset_sync_clk``.

It then routed again the 570 nets of the 248 cells that it had added, moved
or resized. The router's first pass found 6,147 markers and its second 272,
and in its third it stopped with DRT-1231 at
``gen_response[0].u_fifo.spare_data_q[11]$_DFF_P_/SE``, a pin whose net had
not been touched, beside a changed cell. The stage writes no database on an
error, so 45 minutes of routing were lost. The stage now routes again the
nets of every cell beside a changed one as well (1,024 cells beside the 248,
2,007 nets). Its rerun on four threads routed them to no marker in six passes
(5,522, 296, 81, 8, 8 and 0) in 1 hour 45 minutes (26.0 GB at its peak). The
final stage's extraction then read setup -312.5 ps at SS (TNS -22,740 ps),
-95.6 ps at FF, and hold -8.3 ps at SS and +6.6 ps at FF, far worse than the
route before the repair. The worst path shows why: the slew repair put a
BUFx2 on a long port wire, which then drives 48.7 fF after the new route::

   wire11740/Y (BUFx16f)            0.9 fF             815.3
   wire21678/Y (BUFx2_ASAP7_75t_L) 48.7 fF  304.6 ps slew  859.9
   output19114/Y (BUFx4)                    460.0 ps     1319.8   q1_rsp_data[23]

The repair sized its buffers against the old wires' parasitics, and the
global route then took new paths for the touched nets. The stage as it stands
makes the top worse, so its layout was not signed off, and the stage needs
its buffers sized on the new routes (or the port wires kept off M3 first, as
``top-21`` tries) before it is used again.

Sign-off of the route without the repair
----------------------------------------

While the repair stage was routed again, the route's own database went through
the final stage (fill, extraction, GDS) in a build folder of its own, with the
route's database in the repair stage's place, and through a sign-off run
(checkout of commit ``c02d358``, eight cores):

.. list-table::
   :header-rows: 1

   * - Sign-off
     - ``top-15``
     - ``top-20``, no repair stage
   * - func setup at SS, TT, FF
     - -243.3, -116.3, -52.7 ps
     - -72.6 ps (502 endpoints), met, met
   * - output setup at SS, TT
     - -196.6, -73.1 ps
     - -106.3 ps (258 endpoints), -27.8 ps
   * - func hold at SS, FF
     - +10.0, +5.7 ps
     - -12.2 ps on three endpoints, met
   * - shift removal at SS, TT, FF
     - -56.4, -47.2, -42.7 ps
     - -52.3, -44.2, -39.5 ps
   * - shift setup at SS
     - -212.8 ps
     - met (constraints of ``sdc-2``)
   * - slew pins over 0.32 ns at SS
     - 275
     - 247
   * - LVS
     - 204 shorts
     - clean
   * - cells without taps and fill
     - 59,406
     - 53,761 (SLVT 15.7%)

Equivalence, structure, the RTL checks, placement, grid, parasitics, corners
and power pass. The bench, coverage, mutants and the gate-level runs fail
only on the listed ``hot_slice`` run. DRC breaks one rule item only, M4.W.3
(4,447 markers on the 335 windows that the deck ran on), on the slices'
macro-grid vias over their nested memory macros (``runs/route-1.rst``), against
7,073 markers in 14 items in ``top-15``. The routing check had not ended when
this record was written. The worst path
(``timing/func/SS/setup.rpt``) is the port wire of ``top-21``::

   clkbuf_3_7_0_gen_response[1].u_fifo.head_clock/Y        0.6691
   gen_response[1].u_fifo.rsp_data[70]$_SDFFCE_PN0P_/QN    0.7509
   wire11693/Y (BUFx16f)        41.8 fF                    0.8120
   output19166/Y (BUFx4)                       0.3175      1.1295
   q1_rsp_data[70] (out)                                   slack -0.1063

The clock reaches the spine's registers through ten delay buffers on the trunk
(about 255 ps at SS), which the balance against the slices' insertion adds,
so the 5% derates act on about 670 ps of insertion at each port register.
``doc/images/afu_top_routed.png`` is this final database: the port wires run
down the channels between the south slices.
