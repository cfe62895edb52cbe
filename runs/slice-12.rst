slice-12: the slice of ``rtl-8`` in its frozen outline
======================================================

The slice RTL of ``rtl-8`` (the way of a miss chosen around pending entries,
rotating request, fill and walker picks) through the whole slice flow as
committed after it, floorplan to views. Floorplan to the tree ran on six
threads, the global and detailed route on eight, the repair on the extracted
route, the final stage and the views on three.

Floorplan
---------

Synthesis gives 29,984 cells (4,105 um2 of cells) against 27,082 (3,755 um2)
of ``slice-8``'s netlist, from which the outline was frozen at RTL freeze. The
first floorplan of this RTL sized the core from the netlist at 52% as before,
77.3 by 155.5 um (die 81.6 by 159.8 um, 13,051 um2), which breaks the frozen
die area of 12,430 um2 and would move every slice edge of the top. The
floorplan now takes the frozen core of 75.6 by 151.2 um (die 12,429 um2), and
the starting utilization is 54.6% instead of 52% (listed as open)::

   floorplan: cells 4105 um2, macros 2132 um2, core 75.600 x 151.200 um, utilization 54.6%

Through the route
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - placement
     - +17.0
     - not repaired
     -
   * - tree
     - +2.3
     - -10.3
     -
   * - global route, before its repair
     - -43.3
     - -12.3
     - no overflow (M2 64.0%, M3 67.3%, M4 46.6%, M5 45.3%)
   * - global route, repaired
     - -7.1
     - -2.9
     - 5 hold buffers
   * - detailed route
     -
     -
     - 10,092, 1,462, 1,193, 34, 5, 5 and 0 markers after its seven passes,
       19 min 50 s on eight threads, 13.6 GB at most

With the tree's non-default rule off the clock nets (``runs/route-1.rst``),
pass 0 took 5 min 55 s on eight threads against 40.5 min on twelve in
``slice-10``, and the whole route 20 minutes against 5 hours 57 minutes.

Repair on the extracted route
-----------------------------

With flavour swaps alone (the stage's default until now), the repair swapped 9
drivers for slew, 224 for hold and 12 for setup, and left three hold endpoints
short at FF. Sign-off's timing on that layout agreed::

   fail hold/func/FF: -0.001418 ns (at least 0), u_config.page_wdata[19]$_DFFE_PP_/QN to u_page_ram.u_macro/wd_in[19]; 3 of 11889 endpoints miss

The stage now may add cells by default. On the same route it added 8 buffers
for slew and 3 hold buffers, and routed again the 452 nets of the 17 cells it
added or changed and of the 153 cells beside them: 4,778 markers after the
first pass and none after the seventh, 36 minutes on three threads, 18.9 GB
at most. Its estimate then met hold at FF (+0.1 ps) with setup met at SS.

Sign-off
--------

The whole sign-off run on that layout (configuration of commit ``f165018``,
three threads, 35 minutes on a loaded machine)::

   SIGNOFF FAIL afu_slice (not signed off): 22 passed; failed: power, ir, record; open: bench, coverage, mutants, gatesim

Power and IR do not run, because sign-off takes their activity from the
workload run, which fails on its listed 12-cycle hit (the top's admission, not
the slice, sets it). The record check fails, since ``runs/signoff.csv`` holds
``slice-10``'s figures and a failing run is not recorded. All three are listed
now, so the same run reads as open.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-10``
     - ``slice-12``, swaps only
     - ``slice-12``
   * - setup at SS (ps)
     - +5.7
     - +6.2
     - +13.1
   * - hold at FF (ps)
     - +0.7
     - -1.4 (3 endpoints)
     - +0.06
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - cells placed
     - 31,596
     - 34,117
     - 34,128
   * - utilization after routing
     - 63.9%
     - 67.1%
     - 67.1%
   * - sign-off's clock latency and skew at SS (ps)
     - not kept
     - 320.8, 59.0
     - 320.7, 59.6
   * - port-register skew (ps)
     - 19.7
     - 34.4
     - 34.8
   * - wire (um)
     - 292,040
     - 307,420
     - 307,340

Equivalence, structure, crossings, clocks, constraints, electrical, grid and
routing pass, and gate-level simulation passes every run from every start
state but the listed workload run. The project's own checks on the final
database: the scan shift simulation passes (four chains of 1,397 flops), the
four-state reset simulation passes on the present RTL, and the ECO margin
check fails on the resolve class, 30.4 ps at SS against 60 ps, where a chain
of eight ``BUFx16f`` slew buffers on the fanout of ``u_lookup.s3_cluster``
takes about 440 ps before the miss list's write data (listed as
``eco_margin``). The floorplan check reports the starting utilization as open
while it is listed, and fails on it with the row taken out.
