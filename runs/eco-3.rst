eco-3: the rate-check ECO on slice-12
=====================================

The ECO's slice stage as committed at ``80d5c99`` (``eco/slice_eco.tcl`` and the
route of its nets in sessions on the DEF with every other net held, with the
fixes of ``eco-2`` for the reset net and the moved scan buffers) on
``slice-12``'s final database, on three threads. It added 101 cells, moved
none, and routed its 276 nets in three groups to no router marker.

Sign-off of the ECO slice (``signoff/afu_slice_eco.toml``; equivalence,
timing, routing, DRC, electrical and the bench run on twelve threads, the
rest on three):

.. list-table::
   :header-rows: 1

   * - Check
     - ``eco-2`` on ``slice-10``
     - on ``slice-12``
   * - setup at SS, hold at FF (ps)
     - +1.9, +0.7 (flow)
     - +8.4, +0.06 (pass)
   * - equivalence, frozen, clocks
     - pass
     - pass
   * - LVS
     - reset net across a tag macro
     - clean
   * - routing
     - 106 markers
     - 115 (corner spacing 102, end-of-line 12, spacing 1)
   * - DRC
     - 49 markers
     - 51 (M2.S.6 8, M3.S.6 41, M4.S.2 2)
   * - slew at SS
     - 38 pins
     - 26 pins, worst 0.628 ns at the new way compares
   * - bench, gate-level, power, IR
     -
     - the base revision's listed workload hit

The whole sign-off run on three threads, started before the rows of the
workload hit and the stale LVS row were changed in ``signoff/pending``, ended::

   SIGNOFF FAIL afu_slice_eco (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim, power, ir, lvs; open: routing, drc, electrical, record

Its LVS item failed only because the pending row of ``eco-2``'s LVS short
stood while nothing failed under it, and the other failures are the listed
workload hit and the checks that wait on it.

The markers are the same kind as in ``eco-2``: corner and end-of-line spacing
between ECO wires and wires that the route held as special wiring, which the
router does not check, so this route method cannot end clean by itself. The
new ``s2_finest`` flops still drive the four ways' compares without a buffer.
The scan shift check and the compare and resolve margins were not run on the
ECO slice. The top's ECO stage was not run on ``top-22``.
