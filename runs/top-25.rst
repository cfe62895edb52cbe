top-25: the port wires kept off the slices' margins
====================================================

The top of ``rtl-9`` on ``slice-13``'s final views from its floorplan on, with
three changes to the top flow that ``top-24``'s sign-off paths called for
(commits ``d7b076c`` and ``c007c0b``). Synthesis is ``top-24``'s (same RTL).
Floorplan to global route ran on four threads, the detailed route on eight,
the later stages on eight.

Causes
------

``top-24`` missed setup at SS by 84.3 ps from ``q<c>_rsp_ready`` into the
response heads and by 82.2 ps from the heads to ``q<c>_rsp_data``, and 107
inputs of the south output buffers were over the slew limit (worst 475 ps). The
worst output nets ran from a repeater at the spine's edge to their buffer at
the die edge on M3 and M5 for 166 to 170 um::

   net21062  M5 166,304 nm  M6 72,816 nm  M4 10,542 nm  M3 2,616 nm  M7 4,672 nm
   net21322  M3 169,956 nm  M2 48,528 nm
   net21115  M3 168,876 nm  M2 21,888 nm

They lay in the slices' side margins, the strips of 1.1 and 1.7 um between a
slice's outline and its obstructions, where the global route could still use
M3 and M5 (the channels beside them had those layers closed since ``top-20``).
On the input side the head gate of cluster 3 ended 92 ps before the port
budgets' reference at SS, although the tree stage had balanced it to the
ungated mean on placement wires.

Changes
-------

- The margins are closed on M3 and M5 for the global route, as the channels
  are, so that wires crossing a slice row take M7. With M5 closed in both, the
  global route of ``top-24``'s tree database kept 10 gcells of overflow (one
  wire each) beside the channel repeaters, so the channels keep a tenth of M5.
  A partial adjustment on the margins themselves underflowed in the router
  (``GRT-0114``, M5 at fifteen times its capacity), so the margins take a whole
  closure, applied after the channels'.
- The registers behind the response heads' clock gates are balanced to 25 ps
  after the ungated mean, a share of the output paths' slack for the input
  paths (``gated_offsets``).
- The gated branches are balanced again on the global route's wires, after the
  setup and hold repair (``repair_timing`` after an incremental route stopped
  with ``EST-0104``), and the new delay buffers are routed with the
  legalizer's moves.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ps)
     - Hold (ps)
     - Notes
   * - tree, repaired
     - -110.9
     - -17,842
     - -1.0
     - heads 16 to 30 ps after the ungated mean (target 25); slices 5.4 ps
       early at SS, 17.2 ps late at FF
   * - global route, unrepaired
     - -84.4
     - -7,113
     - -31.0
     - no overflow
   * - global route, repaired and balanced
     - -13.3
     - -230
     - -8.6
     - no overflow; M2 21.5%, M3 29.1%, M4 21.8%, M5 17.7%, M6 16.2%, M7 14.8%;
       2 delay buffers, heads -0.5 to +8.5 ps from their target
   * - detailed route
     -
     -
     -
     - 18,414, 3,034, 1,883, 33 and then 1 marker; 47 minutes on eight
       threads, 20.9 GB at most
   * - extraction
     - -85.9
     - -13,223
     - -6.8
     -
   * - final, after the swaps
     - -59.7
     - -10,396
     - -3.3 at FF, +5.5 at SS
     - 331 slew drivers and 148 setup cells swapped; 54,410 cells, SLVT 18.5%

``top-24`` read -53.2 ps at global route and -94.1 ps at the final stage.

What the run shows
------------------

The setup misses after extraction are again the response paths, now mostly on
the input side: 221 head registers behind ``q1_rsp_ready`` and
``q2_rsp_ready`` (worst -59.7 ps) and 148 ``q<c>_rsp_data`` outputs (worst
-42.1 ps). On the worst path the pin's repeater drives 65 fF of wire to the
NOR gate of the hold select, whose output edge then takes 165 ps. The port
budgets count from the mean arrival of every register, the slices' included,
and after routing the slices' registers stood about 46 ps after the spine's
(650 against 602 ps at SS), as they had in ``top-24``; the tree stage balances
the two on placement wires, where they matched within 5.4 ps.

Closing the margins did not keep every output wire off M3: 16 south output
buffers are still over the slew limit (worst 443 ps), and the worst of them
are fed by nets whose global-route guides run 166 um on M3 in the east die-edge
channel and beside ``u_slice_4``, where the channel closure should have left no
M3::

   net20391 guides: M2 18,990 nm  M3 167,010 nm
   net20288 guides: M2 13,860 nm  M3 166,440 nm
   net19947 guides: M2 10,260 nm  M3 166,440 nm

Why the global route gives these nets M3 there was not found.
``doc/images/top-25_routed.png`` is the final database. The one route
marker left is a short of ``net20102`` on M6 with ``u_slice_5``'s obstruction
at its east edge (179.64, 161.22 um), the class of ``top-24``'s two.

Sign-off
--------

The sign-off run (``signoff run signoff/afu_top.toml`` with every check but
DRC, on six threads, configuration of ``c007c0b``) passes LVS, equivalence,
structure, crossings, corners, parasitics, clocks, constraints, exceptions,
power, placement, the bench, coverage, mutants and gate-level runs, and the
slice master, since the database holds only the final views' master. Its
timing misses::

   fail setup/func/SS: -0.050546 ns, q2_rsp_ready to gen_response[2].u_fifo.rsp_data[99]; 242 of 18669 endpoints miss
   fail output_setup/func/SS: -0.051261 ns, gen_response[2].u_fifo.rsp_data[43] to q2_rsp_data[43]; 239 of 587 endpoints miss
   fail hold/func/FF: -0.005381 ns, q3_req_data[31] to gen_window[3].u_window.port_payload_q[15]; 2 of 18663 endpoints miss

(hold misses the same two endpoints at SS and TT, and in ``shift``). The hold
miss comes from the second balance, whose delay buffers follow the hold
repair; the repair on the extracted route swaps flavours only and left it.
The other misses::

   OPEN  electrical   fail slew/func/SS: 57 pins over; worst output20391/A 0.4431 ns (at most 0.32)
                      fail capacitance/func/SS: 1 pins over; worst _70508_/Y 46.14 fF (at most 46.08)
   OPEN  ir           fail drop/VSS: 2.0086 % (at most 2), 14.1 mV at u_slice_3 (322.92, 348.813)
   OPEN  routing      fail rules/Short/M6: 1 ... inst:u_slice_5 and net20102 at 179.686 161.232 um
   FAIL  goals        fail die_area_um2: 1.6425e+05 (at most 1.642e+05)
                      fail bench_quads_per_kcycle: 3913 (at least 3950)
                      fail bench_max_hit_cycles: 12 (at most 11)
   OPEN  size         fail cells: 43065 cells (at most 42000), buffers and ties aside
   SIGNOFF FAIL afu_top (not signed off): 21 passed; failed: macros, goals; open: size, routing, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

The macros check failed only on its pending row, which the single master
made needless and which is removed. The die-area goal also missed in
``top-24``, unlisted: ``top-24``'s floorplan log reads the same 373.680 by
439.560 um, one row pair of spine more than the outline frozen at RTL freeze,
since the slice's ``in_waiting`` pin of ``rtl-9`` entered the spine's track
budget. Power is 420.46 mW at TT with the workload's activity.

The project's own checks on this database and ``slice-13``'s: the scan shift of
all 36 chains passes, the targets pass (channels 10.8 um, spine at 20.4%, SLVT
18.5% of the top's cells and 11.1% of the unit's, every port on its edge), and
flat timing fails in every corner (``make checks-flat`` with sign-off's
parasitics of both)::

   FLAT func SS: setup WNS -72.8 ps TNS -10219.3 ps, hold WNS -15.6 ps TNS -157.1 ps (extracted)
   FLAT func TT: setup WNS 21.3 ps TNS 0.0 ps, hold WNS -5.4 ps TNS -24.0 ps (extracted)
   FLAT func FF: setup WNS 56.0 ps TNS 0.0 ps, hold WNS -5.4 ps TNS -12.7 ps (extracted)
   FLAT clock SS: top registers 601.6 ps (8482), slice registers 574.1 ps, later by -27.5 ps

The hold misses at SS are ``u_slice_<n>``'s shading request registers into
the arbiter's held requests (-15.6 ps), the class of ``top-24``'s -8.6 ps, which
the views put on the met side. Flat, the slices' registers stand 27.5 ps before
the spine's at SS, while the port budgets' reference in sign-off (650 ps at SS)
stands 48 ps after the spine's mean; the two readings of the slices' clock
differ by about 75 ps, and which one the views or the reference get wrong was
not found.

DRC
---

DRC ran on its own (``signoff run signoff/afu_top.toml --only drc`` on six
threads, 3,050 s) and breaks one rule item only, under its pending row::

   OPEN  drc          3 of 4 items passed, 3050 s
           fail rule/M4.W.3: 4439 of 'M4 vertical width may not be an even integer multiple of its minimum width'

the class of ``top-24`` (4,244 markers), on the slices' macro-grid vias over
their nested memory macros, on the 335 of the die's 1,672 windows that the
deck ran on.
