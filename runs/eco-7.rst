eco-7: the rate-check ECO on ``top-25``
=======================================

The top's ECO stages (``make eco-top-final``, commit ``c007c0b`` with the
patch of ``009da4c``) on ``top-25``'s final database, with the ECO slice of
``eco-5``, on five threads.

The round placed the change's 74 cells, the four new flops on
``clknet_leaf_40_clk_regs`` and in the scan chain ahead of ``state_q[1]``, and
8 slew buffers: 82 cells added and none moved, one old cell's size taken back.
The 55,829 nets were routed again on their guides in 61 min 52 s, at 24.0 GB at
most::

   markers by pass: 18,817  3,023  2,028  39  2  2  1 ... 1 (17 passes)

The marker left is the base's own, ``net20102`` against ``u_slice_5``'s M6
obstruction at its east edge. The repair on the extracted route swapped 114
slew drivers and 26 cells on missing setup paths and added none.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-25`` (base)
     - ``eco-7``
   * - setup at SS after extraction (ps)
     - -59.7, TNS -10,396
     - -63.1, TNS -9,622
   * - hold at FF, at SS (ps)
     - -3.3, +5.5
     - -1.6, +7.8
   * - cells (without taps and fill)
     - 54,410, SLVT 18.5%
     - 54,492, SLVT 18.7%
   * - router markers
     - 1
     - 1 (the same short)

Sign-off
--------

The sign-off run (``make eco-top-signoff`` with every check but DRC, seven
threads) was running when this record was first written.
