slice-10: the slice with its macros 2.16 um apart
=================================================

``slice-9``'s sign-off run failed only on three router markers at abutted
macros and five slews at SS (``runs/slice-9.rst``). This run takes the slice
netlist of ``slice-8`` (unchanged) through the flow of commit ``adbb56b``:
the macros of a column stand 2.16 um apart, and the repair at global route
aims 25% under the slew limit. Floorplan to global route on eight threads,
detailed route on ten (cores of their own).

Through the global route
------------------------

The floorplan check passes (macros in two columns with their pins to the
channel, keep-outs, pins, scan chains of 1,333 and 1,334 flops, SLVT 11.3%).
The tree stage ended at +1.6 ps of setup and -4.7 ps of hold; the global
route had no overflow, and its repair (157 slew violations at the 25% margin,
266 buffers, against 10 in ``slice-9``) ended at +9.9 ps of setup and -6.8 ps
of hold at SS and FF.

Detailed route
--------------

The router's markers after each pass, with ``slice-9`` on eight threads::

   pass               0        1       2       3     4     5    6    7    8
   slice-9            13,100   2,184   1,628   214   83    44   22   20   20
   slice-10           13,582   2,543   1,890   371   119   53   49   29   25
   minutes, slice-10  39.1     66.2    70.5    45.7  22.7  12.6  about 12 to 20 each

The route was in its tenth pass at 21:22 when this record was written, so its
repair, GDS and sign-off had not run. A script in the build cache was left
to run them once the route ends; no result of it is recorded here.
