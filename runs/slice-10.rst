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
differed. Its tenth pass (pass 9, 70 minutes) cleared the last 25 markers,
and the route ended there with none, 5 hours 57 minutes on twelve threads.
No marker stands at the macros' lowest pins, which the 2.16 um gap was for.

Repair, GDS and sign-off
------------------------

The repair stage on the extracted route swapped 11 drivers to a faster
flavour for slew and 100 to a slower one for hold, and left setup 3.2 ps short
at one tag way's write data::

   g_tag[3].u_tag_ram.u_macro/wd_in[29] (fakeram7_256x34) 1372.1 1375.3   -3.2 (VIOLATED)

from ``u_lookup.s1_grant[1]``. The whole sign-off run on that layout (run
``slice10-signoff``) failed on that path alone (``setup/func/SS``, -0.003209
ns, 1 of 11,379 endpoints) and on the two pending rows that nothing failed
under any more (routing and slew). The repair stage now also gives the cells
on a path that misses setup a faster flavour where their hold slack is at
least twice the hold margin, which needs no new wire. On the same route it
swapped 12 of the 16 cells on the missing path, and the stage's own report
then gave +5.7 ps of setup at SS and +0.7 ps of hold at FF, with no cell
added or moved and no net routed again.

The whole sign-off run on that layout (run ``slice10b-signoff``, slice flow and configuration of commit
``e8ac32f``, twelve threads, 17 minutes)::

   SIGNOFF PASS afu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-9``
     - ``slice-10``
   * - setup at SS (ps)
     - +3.6
     - +5.7
   * - hold at FF (ps)
     - +0.8
     - +0.7
   * - router markers
     - 3
     - 0
   * - slews over the limit
     - 5 (worst 344.5 ps)
     - 0
   * - cells placed (SLVT share)
     - 31,323 (10.0%)
     - 31,596 (10.0%)
   * - utilization after routing
     - 63.6%
     - 63.9%
   * - static IR drop
     - 0.69%
     - 0.64% (4.5 mV)
   * - clock insertion and spread at SS (ps)
     - 294.8, 31.5
     - 295.1, 35.5
   * - port-register skew (ps)
     - 12.7
     - 19.7
   * - power (mW)
     -
     - 48.7 (41.8 in the macros)

DRC and LVS are clean (11,032 markers lie in the 12 rules that stock blocks
break too), and bench, mutants (86.7%, 95.0% of control), coverage (99.0% of
lines, 98.6% of branches), gate-level simulation, equivalence, crossings,
clocks and constraints pass. The slice's views were written from this
layout, one corner a session, and no top has been placed on them yet.
