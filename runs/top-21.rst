top-21: port wires out of the channels, judged at global route
================================================================

After ``top-20``'s detailed route, extraction put setup at -122.0 ps at SS
(TNS -19,789 ps), against -37.3 ps with the global route's wires. The worst
endpoints are the response data outputs and the response heads' data
registers, and the worst path runs through a wire that the global route had
put on M3 in the channel between two south slices::

   wire11693/Y (BUFx16f)        41.8 fF   36.2 ps
   output19166/Y (BUFx4)                 317.5 ps   q1_rsp_data[70]  -122.0 ps

   net19166: M3 169.7 um, M4 13.0 um, M2 8.5 um (global route guides M3 171.6 um)

At global route the same output buffer took 149.5 ps. The slices block M1 to
M6, so a wire between the spine and a die-edge pin crosses a slice row either
on M7 over the slices or on M3, M5 or M7 in a channel, and the resistance of
M3 is not what the global route's estimate assumed.

The trial takes most of M3 and M5 out of the vertical channels over the slice
rows (``set_global_routing_region_adjustment`` of 0.9 on both layers) and
runs the global-route stage again from ``top-20``'s tree database, on four
threads (flow of commit ``c9955fb`` on the branch ``top21``, not merged).

.. list-table::
   :header-rows: 1

   * - Global route, SS
     - ``top-20``
     - ``top-21``
   * - ``net19166`` guides
     - M3 171.6 um
     - M5 167.0 um
   * - usage M3, M5, M7
     - 29.6, 14.6, 5.4%
     - 30.9, 19.1, 10.1% (of smaller M3 and M5)
   * - before the repair
     - -61.1 ps, TNS -10,741 ps, hold -38.7 ps
     - -59.7 ps, TNS -10,832 ps, hold -59.4 ps
   * - after the repair
     - -37.3 ps, TNS -5,207 ps, hold +15.0 ps
     - -37.8 ps, TNS -4,648 ps, hold +15.0 ps

The wires leave M3, but the tenth of M5 left in the channels still carries
them, and M7 takes twice the wire it did. The global route's estimate barely
moves, since it does not show the layers' resistance as extraction does, so
the trial can only be judged after detailed routing and extraction. That was
not run here, because ``top-20``'s route and repair took the cores. Leaving no
M5 in the channels is the next step, so that these wires take M7.
