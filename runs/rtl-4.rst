rtl-4: the allocator's payload clock gates
==========================================

On ``top-11``'s tree database, the global route that weighs wire resistance
(trial E of ``runs/top-14.rst``) left a clock gate's enable as the top's
worst endpoint::

   662.9  clock network delay (propagated)   window register
  1652.5 ^ u_allocator.gen_bus[0].gen_payload[1].u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   475.6  clock network delay (propagated)   the gate's own clock pin
   -81.2  library setup time
  -142.8  slack (VIOLATED)

The enable of each claim bus's payload gate was ``!bus_hold && |fin_entry``.
The entry selects come at the end of the allocator's claim logic, about 30
gates behind the windows' registers, and a clock gate samples its enable at
its own clock pin, which sits 187 ps ahead of the registers in the tree, and
with 81 ps of setup.

The gate now opens in every cycle in which the bus keeps no claim
(``!bus_hold``), which comes from the bus registers and the slices'
``in_ready`` only. A bus without a kept claim then loads a zero payload, or
the quad that it could not claim, and neither is used, because a slice takes
the payload only with ``in_valid``, and a replay grant takes its requester
from the slice's own queue. Nothing at the ports changes.

.. list-table::
   :header-rows: 1

   * - Check (commit ``f2bea13``)
     - Result
   * - ``make bench``
     - top 16 of 16 items, 41 s of runs; slice bench and coverage pass;
       3701 quads per 1000 cycles, longest hit 10 (unchanged)
   * - ``make mutants``
     - pass at both levels
   * - top synthesis (``top-15``)
     - 45,932 cells, 217 fewer than before (46,149)

The timing gain is measured in ``top-15``, whose RTL this is.
