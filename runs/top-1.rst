top-1: first placement of the top
=================================

The top was placed with the eight slices as hard macros on a provisional
abstract (the planned 75 by 150 um outline, pins on the south edge, M1 to M6
blocked), two rows about the spine, the south row mirrored. Placed setup at SS
misses by 619.7 ps with 1,541 failing endpoints (TNS -357,373 ps); hold with
ideal clocks is met (+1.0 ps). The worst path runs from an issue-window slice
field through the allocator's plan into a response FIFO's credit counter::

   Startpoint: gen_window[3].u_window.entry_slice[11]$_DFFE_PP_
   Endpoint: gen_response[0].u_fifo.credits_q[2]$_SDFF_PN0_
   ... 37 cells ...
   worst slack max -619.72

The allocator plans every slice's claim from the window ages, FIFO room and the
per-cluster two-claim limit in one cycle, and the FIFO credit update waits for
that plan. This is RTL work: register the plan's inputs earlier, split the
two-claim limit from the oldest-first choice, and take the credit update from
the issued claims of the cycle before. The target of -55 ps at placement is not
met on the top.
