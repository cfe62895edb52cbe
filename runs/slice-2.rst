slice-2: setup met at placement
===============================

With the port registers of the slice in place, the rerun from synthesis gave
27,624 synthesized cells and 27,439 placed cells (SLVT 21.5%) at 57.3%
utilization after repair. Setup at SS is met at placement (WNS +9.2 ps, TNS 0),
and setup at FF has 67.5 ps. Hold at FF is -9.5 ps with ideal clocks and is left
for the clock-tree stage.

A trial global route, kept only for the report, has no overflow (M2 49%, M3 55%,
M4 37%, M5 36%) and reads WNS -74.7 ps, TNS -521.6 ps. Every failing path there
starts at ``rst_n``, which fed the free-entry search of the resolve stage
directly. The resolve path from the stage-3 match key through the 32-way key
compare into the miss-list write data has 24.8 ps at placement, short of the
60 ps that the plan keeps for revision B. Both are RTL work: register the reset
at the slice edge and write the miss-list word without the merge decision in
its data path.

Not run: hold repair, clock tree, routing, IR analysis.
