slice-5: fewer hold buffers and sparser straps, routed again
=============================================================

The slice was rebuilt from synthesis on the RTL of ``slice-3`` with three
changes that ``slice-4`` called for. Its detailed route had converged slowly
(23,718 violations after the first pass, 5,931 in the fourth), with most of
them on M2 (end-of-line keep-out and shorts), and 5,451 hold buffers after the
tree on the shift paths between neighbouring scan flops.

- The M5 core straps stand 10.8 um apart instead of 5.4 um, since each
  crossing of an M2 rail and an M5 strap holds a via stack that blocks M3 and
  M4. The macros keep M5 straps of their own at 5.4 um, because with the core
  straps alone three macros' M4 rails met no strap (``PDN-0232`` on
  ``g_tag[2]``, ``g_tag[3]`` and ``u_miss_ram``, then ``PDN-0233``).
- Hold is repaired to a margin of 6 ps instead of 15 ps, since flat timing
  across both levels reads 4 to 6 ps worse than the block alone.
- The kit's delay cells (``HB*``), barred from synthesis and setup repair, are
  freed for hold repair only.

Run with eight threads (``FLOW_THREADS=8``)::

   [INFO RSZ-0032] Inserted 561 hold buffers.          (clock tree stage)
   worst slack max 5.9 / tns max 0.0 / worst slack min -0.0
   Layer  Resource  Demand  Usage (%)  ... Overflow   (global route)
   M2     252146    119629  47.44%         0
   M3     359849    198402  55.13%         0
   M4     273451     76660  28.03%         0
   M5     267093     64187  24.03%         0
   worst slack max -9.7 / tns max -28.9 / worst slack min -7.5   (after repair)
   [INFO DRT-0199]   Number of violations = 22374.     (detailed route, first pass)
   [INFO DRT-0199]   Number of violations = 7175.      (second pass)
   [INFO DRT-0199]   Number of violations = 7245.      (third pass, then stopped)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-4`` rerun
     - ``slice-5``
   * - synthesized cells
     - 27,025
     - 27,082 (Yosys statistics)
   * - setup SS at placement (ps)
     - +19.0
     - +22.1
   * - setup SS / hold FF after the tree (ps)
     - +12.4 / +12.4
     - +5.9 / -0.0
   * - hold buffers after the tree
     - 5,451
     - 561
   * - setup SS / hold FF after repair at global route (ps)
     - not run
     - -9.7 / -7.5
   * - violations after the first, second and third detailed-route passes
     - 23,718, 8,730, 8,454 (older netlist)
     - 22,374, 7,175, 7,245

Cutting the hold buffers by nine tenths and halving the core's via stacks left
the router's first pass almost where it was and its later passes about 15%
lower, and the third pass gained nothing, so the run was stopped, with M2 still the worst layer
(end-of-line keep-out 5,757, shorts 2,336, spacing 1,421). The cause therefore
lies in M2 pin access among the standard cells rather than in the buffers or
the grid. Each pass takes about 16 minutes on eight threads. Cell padding at
detailed placement and a denser use of M4 and M5 for signals are the next
candidates; neither has been tried.

Not run: the end of detailed routing, fill, GDS, extraction, IR analysis, the
views and the full sign-off. The IR effect of the sparser core straps is
therefore unmeasured.
