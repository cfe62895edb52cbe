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

The first detailed route, on ten threads, died with its session in the tenth
pass. It was run again from the same global-route database on twelve threads
(cores 0 to 11). The router's markers after each pass, with ``slice-9`` on
eight threads::

   pass               0        1       2       3     4     5    6    7    8
   slice-9            13,100   2,184   1,628   214   83    44   22   20   20
   slice-10, first    13,582   2,543   1,890   371   119   53   49   29   25
   slice-10, second   13,582   2,543   1,890   371   119   53   29   25   25
   minutes, second    40.5     58.7    59.5    45.1  24.5  16.6  19.0 17.1 14.9

The second route agreed with the first through the fifth pass and then
differed. Its tenth pass had run for over an hour when this record was
written.
