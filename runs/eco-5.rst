eco-5: the rate-check ECO on ``slice-13``
=========================================

The ECO stages of ``runs/eco-4.rst``, unchanged, on ``slice-13``'s final
database, with the patch of ``eco/`` on the RTL of ``rtl-9`` (the patch was
regenerated without hunk offsets and keeps its content). The round and the
repair on the extracted route ran on four threads.

The round placed the change's 101 cells, three of them the flops of the
enable, which joined clock leaves and scan chains beside them, and 18 slew
buffers: 119 cells added and none moved, as on ``slice-12``. The whole block
was routed again on its guides in 33 minutes (13.2 GB at most) to no marker.
The repair on the extracted route swapped 29 drivers for hold and added,
moved or resized 6 cells, with 152 nets routed again, and the final stage
reads setup +17.2 ps at SS (fast corner +71.3 ps) and hold +0.7 ps at FF.

Sign-off
--------

The first sign-off run failed on one slew pin: ``output365/A``, the output
buffer of ``sh_req_data[25]``, driven by an ``INVx2`` about 67 um away, read
325.7 ps against 320 ps after the full reroute, and the repair on the
extracted route had left it, because ``repair_design`` does not rebuffer a
net into an output port buffer. The repair now gives such a driver a faster
flavour after ``repair_design`` (commit ``1661c60``), which swapped that one
``INVx2`` and changed nothing else; the stage and the final stage ran again
from the same route.

The run with ``--record`` (bench of commit ``a6049d5``, after ``make eco-src``)
passed 29 checks: LVS, DRC, equivalence to the patched RTL, setup +10.0 ps at
SS and hold +0.7 ps at FF after extraction, slew, power 49.2 mW and static
drop within 1%, gate-level runs, coverage and mutants, and the frozen items
(macros, pins, clock tree and at most 300 cells added or moved). It failed
only on the pending row for the record, which it wrote to
``runs/signoff.csv``. With the record's row removed, the run of commit ``29795fc`` ends in
SIGNOFF PASS::

   SIGNOFF PASS afu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

An earlier run had failed its bench, because the ECO's copy of the sources
(``make eco-src``) predated the bench's ``fill_hits`` step that the run list
names; ``make eco-slice-signoff`` refreshes that copy, and the run started by
hand had not.

