slice-8: the slice-7 flow to GDS on a trial route, and its sign-off run
=======================================================================

The slice RTL and netlist of ``slice-6`` were taken through the flow of
``slice-7`` (clock gates split at their registers, the denser grid with M6
supply pins every 5.4 um, the repair stage on the extracted route) on a new
machine, on eight threads of their own, flow of commit ``a104676``. The
build cache of ``slice-7`` was lost with the old machine, so the run started
from synthesis.

Through the global route
------------------------

Synthesis gave 27,082 cells. The floorplan, placement and tree stages repeat
``slice-7``::

   floorplan: cells 3749 um2, macros 2132 um2, core 75.600 x 151.200 um, utilization 51.5%
   scan: 5334 flops replaced, 0 kept out of the chains
   clock gates: 109 placed at their registers, 300 clones added

With placement wires after the tree, the registers' clock arrives 304.4 ps
after the pin at SS on average (289.3 to 321.9 ps) and 172.2 ps at FF, a
spread of 32.6 ps against 67.5 ps in ``slice-6``. The global route has no
overflow (M2 57.1%, M3 62.3%, M4 35.3%, M5 29.2%), and gives +9.1 ps of setup
at SS and -4.4 ps of hold at FF before its repair.

Detailed route
--------------

The router's first pass left 16,942 markers, as in ``slice-7`` (16,903), but
took 50 minutes against 19.8 there; the second pass took over 80 minutes
against 30.7. At that pace the unbounded route of ``slice-7`` (ten passes or
more) would have run six hours or longer, so it was ended in its second pass
and started again from the global route, bounded to two passes
(``ROUTE_END_ITERATION=1``), to reach the GDS and a sign-off run. The first
pass's markers by layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    726      0    209      0    107      0     10
   Metal Spacing       83   1381      0   1699      0    287      0     17
   Short                0   1406     81    913     22    249      4      9
   eolKeepOut           0   4698      0    831      0    528      0     39

Most markers are on M2 and M3, which the global route fills to 57% and 62%.

The second pass left 3,446 markers after 2 hours 18 minutes in the route
stage. The repair stage ran with swaps only (``ECO_NEW_CELLS=0``), so that no
net needs a new wire.

Repair stage fault
------------------

The first sign-off run of this layout found 437 nets open, and hold misses of
up to -43.0 ps at FF into the page table's write data::

   fail opens: 437 of 31322 nets open: in_id[15] (input52/A on M1 at 31.788 2.358 um does not reach port in_id[15]), ...
   fail hold/func/FF: -0.042961 ns (at least 0), u_config.page_wdata[13]$_DFFE_PP_/QN to u_page_ram.u_macro/wd_in[13]

The route itself had every net wired; the repair stage's database had 437
without wires. Its incremental global route takes the detailed wires off the
nets of cells that the resizer touches: 68 nets once it is started, 437 once
it ends. With swaps alone no detailed route follows, so they stayed open, and
the extraction left them without parasitics. With swaps alone the stage now
runs without the incremental global route and without the resizer's setup
repair (which crashed without it, signal 11 in ``repairSetup_Legacy``), and it
stops on any signal net left without wires; that check was seen failing on
the first repair database (437 nets) and passing on the route's. The flow's
final report then gives::

   setup slow: wns 6.3 ps, tns 0.0 ps
   hold fast: wns 1.8 ps, tns 0.0 ps
   clock slow: insertion mean 296.2 ps, min 281.0 ps, max 313.8 ps, spread 32.8 ps over 5334 registers
   clock fast: insertion mean 172.6 ps, min 160.0 ps, max 189.8 ps, spread 29.8 ps over 5334 registers
   cells 31439 (without taps and fill): LVT 8859, RVT 19446, SLVT 3134 (10.0%)
   utilization 63.7% (cells, taps and macros over the core)

Sign-off
--------

The second sign-off run (``signoff run signoff/afu_slice.toml --record``,
1,377 s on eight cores) passes every check that does not read the route's
markers; its figures are in ``runs/signoff.csv``::

   PASS  slack        setup/func/SS 0.006334 ns, hold/func/FF 0.001789 ns
   PASS  ir           drop/VDD 0.69571 % (at most 1), drop/VSS 0.67957 % (at most 1)
   PASS  clocks       slew/func/TT 34.179 ps (at most 60); port_skew/func/SS 0.013829 ns, 0 of 442 port registers over
   PASS  electrical   slew/func/SS worst 0.2966 ns (at most 0.32)
   PASS  equiv, gatesim, bench, coverage, mutants, crossings, power (48.56 mW at TT)
   OPEN  routing      3,446 router violations, 390 shorts in the routed database
   OPEN  drc          168 markers (M4.AUX.3 56, M4.S.2 54, M4.S.1 28, V4.S.1-2-3 21, M5.S.2 6, V3.S.2 2, V3.S.1 1)
   OPEN  lvs          222 shorts, among them VDD to VSS

Against ``slice-6`` the split clock gates took the clock-pin slew from 74.0 to
34.2 ps and the spread of insertion from 67.5 to 32.8 ps, and the denser grid
took the drop from 2.59% to 0.70%. The rows of checks that now pass were taken
out of the pending list, so that they no longer fail as rows with nothing
under them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-6``
     - ``slice-8``
   * - setup at SS (ps)
     - -20.7
     - +6.3
   * - hold at FF (ps)
     - -8.8
     - +1.8
   * - clock-pin slew at TT (ps)
     - 74.0
     - 34.2
   * - IR drop VDD / VSS
     - 2.59% / 2.57%
     - 0.70% / 0.68%
   * - router violations
     - 400 (four passes)
     - 3,446 (two passes)
   * - DRC markers, shorts
     - 7, 41
     - 168, 222

Not done: the unbounded route, which ``slice-7`` showed converging (91 markers
after eight passes), and therefore a clean DRC and LVS. The route's time is the
next work: the global route fills M2 and M3 to 57% and 62%, and most markers
are end-of-line keep-out on M2.
