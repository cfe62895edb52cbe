top-9: first GDS and sign-off run of the top, from a trial route
================================================================

The top RTL of commit ``850192f`` (before ``rtl-1``) was taken from synthesis
to GDS on the flow of commits ``cd1bd71`` to ``d7d2f19``, on five threads of
their own, to reach a first whole sign-off run of the top. The slice's routed
views did not exist yet, so the top was placed and its tree built on early
views of ``slice-8`` written from the slice's clock-tree database with wires
estimated from its placement (``make slice-views-cts``). The sign-off run
reads the slice's final views. The route is a trial: no setup repair after
the tree or at global route, and one pass of the detailed router.

Synthesis and placement
-----------------------

Synthesis gave 45,478 cells, as in ``top-5``. The placement stage took 27
minutes. ``make top-report`` on the placed database::

   worst slack max -130.64
   tns max -12075.77
   worst slack min -27.75
   cells: 49774 (L 15890, R 28012, SL 5872), slvt 11.8%
   Design area 107760 um^2 66% utilization.

Its trial global route has no overflow (total usage 16.7%) and gives
-120.3 ps. The worst placed paths run from the request ports to the issue
windows' slice registers, through the key hash::

   720.0  720.0 v input external delay
    10.4  730.4 v q0_req_data[16] (in)
   204.6  982.4 v place21616/Y (BUFx12f_ASAP7_75t_SL)     44.6 fF of wire ahead of it
    ...  1166.6 ^ gen_window[0].u_window.port_slice[2]$_DFF_P_/D
                  -121.9 slack (VIOLATED)

``top-8`` placed the same RTL at -87.5 ps on the routed ``slice-6`` views. The
request pins lie on the south and north edges, and the windows in the spine,
so 200 ps of the 391 ps that the port budget leaves go to the wire. Holding
the hash out of this cycle, or the window's first register at the pins, is
the fix that these paths ask for; neither is made.

Clock tree
----------

The tree stage balanced the spine's registers against the slices' insertion
of the flow settings (331.1 ps at SS, 194.3 ps at FF, from ``slice-6``)::

   clock slow: spine registers 685.2 ps, slice registers 673.2 ps
   clock fast: spine registers 409.2 ps, slice registers 444.7 ps
   clock balance: 10 delay buffers ahead of wire22191, slices later by -11.9 ps at slow and 35.5 ps at fast

The early views put the slice's own insertion at 304.4 ps at SS (289.3 to
321.9 ps over its 5,334 registers) and 172.2 ps at FF, with placement wires.

The setup repair after the tree was stopped twice. Bounded to 300 passes an
endpoint it ran 30 minutes, and bounded to 300 iterations in all another 22,
in ``repair_timing`` both times (a debugger's stack showed
``rsz::RepairSetup::repairSetup_Legacy`` in ``sta::Search::findArrivals1``).
``TOP_NO_SETUP_REPAIR=1`` now lets a trial skip it. The hold repair found
4,116 endpoints and inserted 5,695 hold buffers::

   worst slack max -259.5
   tns max -63671.5
   worst slack min 12.9

Route
-----

The global route has no overflow on any layer (M2 16.6%, M3 24.8%, M4 17.7%,
M5 17.9%, M6 12.2%, M7 5.3%) and found no antenna violation. With its wires
the top gives -412.0 ps of setup (TNS -146,845.4 ps) and -5.2 ps of hold at
FF. Its repair was skipped (``TOP_NO_REPAIR=1``). The detailed route was
bounded to its first pass (``ROUTE_END_ITERATION=0``), because on this machine
a pass takes over an hour.

The first pass left 25,546 markers after 85 minutes on five threads (21 GB
of memory at its peak), against 24,797 in ``top-8``'s trial route.

Final stage and names
---------------------

The final stage places fillers of every flavour (the stage had stopped on
``DPL-0050`` without SLVT and RVT fillers), extracts the top's own wires and
merges the kit's cell layouts and the slice's GDS under the routed DEF. The
first sign-off run of this layout could not read its netlist::

   ERROR: Cannot add cell `\slice_clock_east' because a signal with the same name was already created

The tree stage had named the nets of its own buffers after the buffers, and a
Verilog netlist has one namespace for both. The tree stage now gives its nets
a ``_net`` suffix, and the final stage renames any net that shares an
instance's name (12 nets here: the two slice branch buffers' and ten delay
buffers'). With the names apart the flow's own final report moved from -51.7
to -3.1 ps of hold at FF; the clashing names had misled the extraction or
the report in some way that was not traced::

   setup slow: wns -470.4 ps, tns -177072.9 ps
   setup fast: wns -170.2 ps, tns -1983.4 ps
   hold slow: wns -16.5 ps, tns -123.3 ps
   hold fast: wns -3.1 ps, tns -3.1 ps
   clock slow: insertion mean 650.9 ps, min 595.8 ps, max 693.4 ps, spread 97.5 ps over 8576 registers
   cells 57944 (without taps and fill): LVT 17603, RVT 34223, SLVT 6118 (10.6%)

The slices' routed views put their insertion at 296.2 ps at SS, 34.9 ps less
than the 331.1 ps that the tree was balanced against, so at SS the slices'
registers are clocked about 47 ps before the spine's. The flow settings now
carry ``slice-8``'s figures for the next tree.

Own checks on the final databases
---------------------------------

``make checks-targets`` passes on the final database (channels 10.8 um, spine
density 21.6%, SLVT 10.6% of the top's cells and 10.1% of the unit, pin
sides); its spine density first counted the fillers (96.1%) and now leaves
them out. ``make checks-flat`` with both SPEFs gives at SS in the ``func``
mode::

   FLAT func SS: setup WNS -347.2 ps TNS -162987.7 ps, hold WNS -73.3 ps TNS -1610.8 ps (extracted)

The worst hold path there runs from ``scan_in[34]`` into a response slot's
scan input. This record first blamed a free ``scan_en`` in the flat script;
that is wrong, since the script reads the constraints in the ``func`` mode,
which hold ``scan_en`` at 0 by case analysis, and the scan input's hold check
is timed all the same. Why sign-off's own ``func`` timing did not report that
path was not traced.

The other corners and modes of the flat timing::

   FLAT func TT: setup WNS -209.3 ps TNS -4363.3 ps, hold WNS -30.6 ps TNS -156.4 ps (extracted)
   FLAT func FF: setup WNS -139.3 ps TNS -1283.8 ps, hold WNS -11.8 ps TNS -238.0 ps (extracted)
   FLAT shift SS: setup WNS -4644.0 ps TNS -370269.6 ps, hold WNS -152.2 ps TNS -2205.5 ps (extracted)
   FLAT shift TT: setup WNS -4462.4 ps TNS -361813.8 ps, hold WNS -97.2 ps TNS -513.1 ps (extracted)
   FLAT shift FF: setup WNS -4360.3 ps TNS -357425.3 ps, hold WNS -67.1 ps TNS -463.7 ps (extracted)

The shift mode's worst setup path runs from ``rst_n``, whose input delay in
that mode is half the shift period (5,000 ps), to a register of the ``pclk``
side under the one-period bound on crossings (1,111 ps). Sign-off's own
timing of the shift mode finds the same path (-4.72 ns at SS, 2 endpoints), so
the constraints of the shift mode must bound the reset into the ``pclk`` side
differently; that was not mended in this run (the shift mode now gives the
resets the least shift budget, 500 ps, which no sign-off run has judged yet).

``doc/images/afu_top_routed.png`` is the final database, drawn by the final
stage's picture step (``flow/top/picture.tcl``).

Sign-off run
------------

The top's sign-off run (``signoff run signoff/afu_top.toml -j 12 --record``
from a checkout of commit ``d7d2f19``, with the slice's final views and
``slice-8``'s sign-off report) gave, for the checks that had ended when this
record was written::

   PASS  lock, design, bench (15 of 15), coverage
   pass  size, equiv, crossings, grid, placement, power, rtl, antenna, parasitics, corners (failing only on their stale pending rows)
   OPEN  structure    4 constant outputs and 163 unread inputs not listed under [[allow]]
   OPEN  gatesim      every run stops at time 0 on the slices' replay-queue assertions
   OPEN  mutants      25 of 30 on this checkout's older bench (main's bench passes)
   OPEN  macros       the slice's final LEF differs from the early one the layout was made with
   OPEN  lvs          1,522 shorts, no open net
   OPEN  drc          7,088 markers in 12 rules, 6,057 of them M4.W.3
   OPEN  ir           drop/VDD 2.8681 % (at most 2), drop/VSS 3.1681 % (at most 2), worst inside slices
   OPEN  electrical   240 pins over the slew limit at SS (worst 0.7195 ns), 16 unbuffered ports
   OPEN  slack        setup/func/SS -0.42796 ns, 2,682 of 18,860 endpoints; hold/func/SS -0.051764 ns; hold/func/FF -0.009159 ns; setup/shift/SS -4.7215 ns (rst_n)

The gate-level runs fail because the slices' assertions read the slice's
``rst_n``, which at the top comes from the top's reset synchronizer and starts
at random, so they fire in the first cycle; the top's own assertions already
wait for the reset pin. The pending rows of this checkout predate the run, so
its verdicts name rows with nothing under them; main's pending list carries
the run's findings.

Not done: the setup repair after the tree and at global route, an unbounded
route, a tree balanced to the routed slice views, and a layout of the frozen
RTL.

IR drop with the bumps' area
----------------------------

The sign-off run fed each bump at one point on each M9 strap under its pad,
at the pad's centre, so that the whole bump current entered the mesh through
one 1.6 um square of each strap. A 16 um pad covers 16 um of every strap of
its net beneath it, so ``flow/top/bumps.tcl`` now gives a point for each strap
width along that length (1,880 points on VDD, 1,860 on VSS, against 188 and
186). ``signoff run signoff/afu_top.toml --only ir`` from main on top-9's final
database (run ``ir-trial``, commit ``9b4976d`` with the new table) gave::

   fail drop/VDD: 2.148 % (at most 2), 15 mV at u_slice_4 (50.76, 90.363)
   fail drop/VSS: 2.5996 % (at most 2), 18.2 mV at u_slice_0 (50.76, 348.273)

against 2.87% and 3.17% before. Both worst points are the nodes at which the
solver joins a slice's current to its M6 supply pins; the top's own cells
drop at most 0.86% (0.694 V on VDD), and the slice's own run gave 0.70%.

The slices' nodes take their current through the M6 supply pins, which the
top's M7 straps cross every 10.8 um. On a copy of top-9's final database with
the top's grid rebuilt at an M7 pitch of 5.4 um, the slices' own pin pitch
(run ``ir-trial-2``, ``signoff --only ir`` with the database replaced, wires
left as routed), the drop passes on both rails::

   pass drop/VDD: 1.447 % (at most 2), 10.1 mV at u_slice_5 (141.48, 90.363)
   pass drop/VSS: 1.8663 % (at most 2), 13.1 mV at u_slice_3 (322.92, 348.273)

The top's grid now has its M7 straps at 5.4 um. The extra straps take 14% of
M7's tracks, where top-9's global route used 5.3%. No layout has been built
with it yet, so the drop stays listed until the next top run.

Gate-level simulation with the bench's reset guard
--------------------------------------------------

The bench now turns the design's assertions off at time 0 and on again when
its first reset ends (``$assertoff`` and ``$asserton``), because the slices'
``rst_n`` comes from the top's reset synchronizer and starts at random. The
same change applied to the bench of commit ``d7d2f19``, which matches top-9's
RTL, passes every gate-level run on both of top-9's netlists (run
``top9-gatesim``, ``signoff --only gatesim`` from that checkout)::

   FAIL  gatesim      22 of 23 items passed, 720 s
           fail pending/*: nothing fails under the pending row afu_top:gatesim: remove the row
