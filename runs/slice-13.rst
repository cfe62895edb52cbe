slice-13: the slice of ``rtl-9`` in its frozen outline
======================================================

The slice RTL of ``rtl-9`` (tag fills only in slots that no claim can meet,
on the new input ``in_waiting``) through the whole slice flow as committed
after it, floorplan to views, with ``in_waiting`` placed after ``in_ready`` on
the south edge. Floorplan to the detailed route ran on seven threads, the
early views on two. The ECO revision and sign-off followed on this database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - floorplan
     -
     -
     - cells 4,066 um2, macros 2,132 um2, core 75.6 x 151.2 um, 54.2%
       starting utilization (``slice-12``: 54.6%)
   * - placement
     - -17.4
     - not repaired
     -
   * - tree
     - +5.1
     - -5.9
     -
   * - global route, repaired
     - -33.1
     - +2.1
     - no overflow (M5 45.2%); 257 slew buffers and 2 hold buffers, which
       cost the setup repair's +20.8 ps back at legalization
   * - detailed route
     -
     -
     - 0 markers, 21 min 16 s on seven threads, 13.2 GB at most
   * - repair on the extracted route, final
     - +15.5 (fast corner +70.1)
     - +0.5 at SS, +0.6 at FF
     - 14 slew buffers, 21 cells resized, 110 drivers swapped for hold, one
       hold buffer; 34,020 cells, SLVT 9.6%, 66.9% of the core

``make checks-margin`` on the final database now passes: the compare class
keeps 228.0 ps and the resolve class 71.6 ps at SS against the 60 ps that the
rate-check ECO needs (``slice-12``: 204.8 and 30.4 ps). The scan shift of the
four chains passes (``make checks-scan-slice``).

Sign-off
--------

The first sign-off run (bench of commit ``2c6c4b4``) passed every check of
the layout and the bench: LVS, DRC (36 windows), equivalence, setup +8.6 ps
at SS and hold +0.6 ps at FF after extraction, electrical, power (49.2 mW
with the workload's activity) and static IR drop (0.85% on VDD, 0.91% on VSS
against 1%), gate-level runs from every start and coverage. It failed on the
rows that the pending list still held for the workload run's old failures,
and its mutants item caught 22 of 30. With the bench cases of
``runs/bench-7.rst`` the mutants item caught 26 of 30 and 19 of 20 in
control logic, and the run of commit ``d58d75d`` with ``--record`` passed 28
checks and wrote its figures to ``runs/signoff.csv``. With that row written and the pending list's record row removed, the run of
commit ``a6049d5`` ends in SIGNOFF PASS::

   SIGNOFF PASS afu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

