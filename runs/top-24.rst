top-24: the top of ``rtl-9`` on ``slice-13``
============================================

The top RTL of ``rtl-9`` through the top flow as committed after it, from
synthesis. Synthesis, floorplan and placement ran on ``slice-13``'s views from
its tree database (outline and pins are those of the final views), the tree
and every later stage on its final views, with the slice margins blocked and
the slices swapped to the final views' master at the tree stage. Synthesis to
placement ran on four threads, the tree and the global route on eight, the
detailed route on ten, the later stages on four.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ps)
     - Hold (ps)
     - Notes
   * - synthesis
     -
     -
     -
     - 48,331 cells, 43,065 of them logic cells (sign-off's ceiling 42,000)
   * - placement
     - -0.6
     -
     - ideal clocks
     - 51,627 cells; ``top-22``: -24.2 ps on its own RTL
   * - tree, repaired
     - -113.7
     - -26,768
     - +13.4
     -
   * - global route, repaired
     - -53.2
     - -7,946
     - +15.0
     - no overflow; M2 21.1%, M3 31.0%, M4 22.0%, M5 18.8%, M6 16.2%, M7 11.0%
   * - detailed route
     -
     -
     -
     - 17,222, 2,896 and then 2 markers from the third pass on; 32 minutes on
       ten threads, 21.8 GB at most
   * - extraction
     - -97.6
     - -31,340
     - +7.1 at FF
     -
   * - final, after the swaps
     - -94.1
     - -29,758
     - +7.1 at FF, +15.0 at SS
     - 384 slew drivers and 27 setup cells swapped to faster flavours; 54,794
       cells, SLVT 18.7%

The two markers left are one short of ``net21139`` (an output buffer's net to
a south pin) on M6 with the margin blocked over ``u_slice_5``'s east edge, the
class that ``top-23`` left sixteen of. Setup is 11 ps better than
``top-23``'s at global route and 52 ps better at the final stage, on the same
response paths.

The final stage's GDS merge stopped on a duplicate LEF macro: the tree stage
had written the views' LEF copy for the swapped slice master beside the final
DEF, where KLayout reads every LEF. The copy now goes to ``views/`` in the
build folder (commit ``532c5b7``), and the GDS was written again from the same
database.

Sign-off
--------

The sign-off run (``make top-signoff`` with the committed configuration, the
bench of commit ``2c6c4b4``) passes LVS, equivalence, structure, crossings,
grid, placement, parasitics, corners, clocks, constraints, exceptions, the
bench and coverage. Its figures and misses::

   OPEN  slack        40 of 42 items passed
           fail setup/func/SS: -0.084261 ns (at least 0), q3_rsp_ready to gen_response[3].u_fifo.rsp_data[89]; 492 of 18669 endpoints miss
           fail output_setup/func/SS: -0.082233 ns (at least 0), gen_response[1].u_fifo.rsp_data[1] to q1_rsp_data[1]; 152 of 587 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 107 pins over; worst output21322/A 0.475 ns (at most 0.32)
   OPEN  macros       6 of 7 items passed
           fail lef/afu_slice: 12 differences from the LEF that the layout was made with

Hold is met in every mode and corner, where ``top-23`` missed by 9.9 ps at FF
on two scan inputs. The macros item compares the tree-stage views' master,
which the database still holds from the placement on those views, with the
final LEF; every slice instance uses the final views' master. The power, IR
and levels items could not read the slice's report while the slice's own
sign-off ran, and a second run of only those items (``--only power,ir,levels``)
gave 420.39 mW at TT, a static drop of 2.0087% on VSS against 2% (14.1 mV at
``u_slice_3``) with VDD within it, and the slice's report as FAIL at that
time. The mutants item caught 24 of 30 on that bench, and 26 of 30 with the
``fill_hits`` step (``runs/bench-7.rst``). The run itself did not end: the
kernel stopped it for memory at about 07:06, during its routing and DRC
items, while the slice's and the ECO slice's sign-off runs, a clean clone's
CI run and the flat timing check shared the machine. The routing item, run again on
its own, found the two markers of the detailed route (``rules/Short/M6``,
``net21139`` against the margin at ``u_slice_5``'s east edge) and LVS of the
same GDS is clean. DRC, run again on its own, breaks one rule item only::

   OPEN  drc          3 of 4 items passed, 3008 s
           fail rule/M4.W.3: 4244 of 'M4 vertical width may not be an even integer multiple of its minimum width'

the class that ``top-23`` showed (4,332 markers), on the slices' macro-grid
vias over their nested memory macros, listed as a fault of the command.

The project's own checks on this database and ``slice-13``'s: the scan shift
of all 36 chains passes; the targets pass (channels 10.8 um, spine at 20.5%,
SLVT 18.7% of the top's cells and 11.1% of the unit's, every port on its
edge); flat timing fails on func setup at SS (-84.3 ps, as in the sign-off)
and on hold at SS (-8.6 ps, ``u_slice_0``'s shading request register into the
arbiter's held request), and passes both modes at TT and FF.

