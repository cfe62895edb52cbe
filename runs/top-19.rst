top-19: per-layer global-route adjustments on top-18's tree
=============================================================

The first pass of ``top-15``'s detailed route put 7,122 markers on M2 (4,581
of them end-of-line keep-outs) and 2,549 on M3, while ``top-18``'s global
route used only 18 to 27% of M2 to M4. The stage took 0.25 off every layer's
capacity. This run gives the top the reductions that the slice uses on its
pin-access layers and takes less from the layers above (M2 0.6, M3 0.5, M4
0.15, M5 to M7 0.1), so that the global route puts fewer wires where the
router must also reach the cells' pins.

The global-route stage (flow of commit ``be369b8``) ran on five threads from
``top-18``'s tree database, with the clock rule taken off as in ``top-18``'s
trial. Placement, tree and RTL (``rtl-5``) are ``top-18``'s.

.. list-table::
   :header-rows: 1

   * - Global route, SS
     - ``top-18`` (0.25 on every layer)
     - ``top-19``
   * - usage M2, M3, M4, M5, M6, M7
     - 18.4, 27.0, 20.1, 12.9, 13.9, 9.5%
     - 20.8, 32.2, 22.0, 18.3, 15.1, 7.2% (of the smaller M2 and M3)
   * - overflow
     - 0
     - 0
   * - before the repair
     - -58.5 ps, TNS -10,373 ps, hold -39.6 ps
     - -58.4 ps, TNS -10,036 ps, hold -44.7 ps
   * - after the repair
     - -47.6 ps, TNS -7,062 ps, hold +14.2 ps
     - -48.6 ps, TNS -7,281 ps, hold +14.2 ps
   * - hold buffers in the database (tree stage and global route)
     - 5,222 and 863, 74,594 instances
     - 5,222 and 963, 74,704 instances

Timing and wire length barely move. The stage's database was not routed in
detail, because ``top-20`` (the same change with the scan chains ordered after
the tree) was started from placement at the same time and took the cores; its
first pass shows what the adjustments and the smaller tree stage did together.
The effect of the adjustments alone on the router was therefore not measured.
