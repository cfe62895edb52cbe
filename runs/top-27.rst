top-27: the top of rtl-11
=========================

The top of ``rtl-11`` (commit ``65a5f8b``, the held answer turn) on the
slice's final views, from synthesis on, with the flow of ``top-26``. The slice
was laid out again from synthesis on seven threads as for ``slice-13`` and
came out the same (setup +15.5 ps at SS, hold +0.6 ps at FF, 34,020 cells,
321.7 ps mean insertion at SS). The top ran on eight threads throughout.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     -
     -
     -
     - 50,017 cells (``top-26``: 49,151)
   * - placement, repaired
     - -23.3
     -
     -
     - ideal clocks, 159 endpoints over (``top-26``: -5.8, 2 endpoints)
   * - tree, repaired
     - -129.0
     - -24,787
     - +13.8
     - ``top-26``: -105.9, -33,879, +14.3
   * - global route, unrepaired
     - -57.9
     - -8,361
     - -6.0
     - no overflow
   * - global route, repaired and balanced
     - -30.6
     - -4,790
     - +14.8
     - no overflow; M2 21.5%, M3 30.8%, M4 22.8%, M5 17.5%, M6 15.9%, M7 14.6%
   * - detailed route
     -
     -
     -
     - 1 marker; 50.4 minutes on eight threads, 21.1 GB at most
   * - extraction
     - -90.8
     - -24,447
     - -3.0
     -
   * - final, after the swaps
     - -62.2
     - -20,891
     - -3.0 at FF, +12.7 at SS
     - 306 slew drivers and 159 setup cells swapped; 56,795 cells, SLVT 16.5%

The final database is pictured in ``doc/images/top-27_routed.png``.

The route's marker is a short on M6 between ``net19973`` (from the buffer
``wire12137`` to the output buffer ``output19973``) and ``u_slice_5``'s
obstruction, 1.7 um inside the slice's east edge, the kind of marker that
``top-25`` had at the same slice. A trial stage that destroyed the marked
net's wires after the swaps and ran the detailed route again on its guides
ended with the same short at the same place after 20 iterations and took 30
minutes, so it is not in the flow; the marker stands in the pending list.

The final setup miss is in the response heads' data registers, from
``q<c>_rsp_ready`` through the head's hold or load select, 400 endpoints at
SS, as in ``top-26`` (-36.6 ps there at this stage).
