top-26: the top of rtl-10
=========================

The top of ``rtl-10`` (commit ``c0bea3e``) on ``slice-13``'s final views, from
synthesis on, with the flow of ``top-25``. One change: the floorplan caps the
spine at the height that the outline's area limit allows, in whole row pairs
(106.38 um, die 373.68 by 439.02 um, 164,053 um2), where the track budget
asked for 106.92 um since ``in_waiting`` added eight wires across the
midline. The bump table of the sign-off configuration, printed by
``flow/top/bumps.tcl`` from the new floorplan, is unchanged. Synthesis to
global route ran on four threads, the detailed route and the later stages on
eight.

A first layout of ``d5d183e`` was stopped after its global route had started:
its tree stage left 2,904 endpoints over their setup, 700 of them the
allocator's claim-bus payload registers (``runs/rtl-10.rst``, timing), and
``c0bea3e`` took the replay turn's search off the claim path.

Stages
------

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
     - 49,151 cells, 44,027 of them logic cells (sign-off's ceiling 42,000)
   * - placement, repaired
     - -5.8
     -
     -
     - ideal clocks, 2 endpoints over; the first layout of ``d5d183e``: -80.0, 1,579 endpoints
   * - tree, repaired
     - -105.9
     - -33,879
     - +14.3
     - ``top-25``: -110.9, -17,842, -1.0
   * - global route, unrepaired
     - -56.7
     - -13,447
     - -6.9
     - no overflow
   * - global route, repaired and balanced
     - -28.0
     - -3,443
     - +15.1
     - no overflow; M2 22.0%, M3 30.6%, M4 22.4%, M5 17.6%, M6 16.0%, M7 14.6%; ``top-25``: -13.3, -230, -8.6
   * - detailed route
     -
     -
     -
     - 16 markers after the first passes, then 0; 39.5 minutes on eight threads, 21.0 GB at most
   * - extraction
     - -130.5
     - -15,343
     - +0.1
     -
   * - final, after the swaps
     - -36.6
     - -7,465
     - +2.5 at FF, +0.1 at SS
     - 332 slew drivers and 582 setup cells swapped; 55,934 cells, SLVT 17.7%; ``top-25``: -59.7, -10,396, -3.3

The final database is ``doc/images/top-26_routed.png``.

Sign-off
--------

``signoff run signoff/afu_top.toml`` with every check but DRC (commit
``b9255ea``, six threads, 86 minutes):

::

   SIGNOFF FAIL afu_top (not signed off): 22 passed; failed: routing, ir, goals;
   open: size, slack, electrical, record; not applicable: frozen, antenna,
   rebuilt, faults; not run: drc

The three failures are pending rows under which nothing fails any more:
``afu_top:routing`` (no marker), ``afu_top:ir`` (1.47% on ``VDD``, 1.89% on
``VSS``) and ``afu_top:goals:die_area_um2`` (164,053 um2). They are removed,
so the run's misses are those of the pending list: setup at SS, the slew of
the south output buffers, the cell count, the bench goals and the record row.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-25``
     - ``top-26``
   * - setup at SS, func
     - -50.5 ps (242 endpoints)
     - -55.3 ps (487 endpoints), ``q1_rsp_ready`` into ``gen_response[1]``'s ``rsp_valid``
   * - output setup at SS
     - -51.3 ps (239 endpoints)
     - -15.9 ps (47 endpoints), ``q1_rsp_data[17]``
   * - hold
     - -5.4 ps at FF
     - met (+7.1 ps)
   * - slew pins at SS, TT, FF
     - 57, 44, 40
     - 59, 43, 36 (worst 0.4415 ns at ``output19970/A``)
   * - capacitance
     - one driver 0.06 fF over
     - met
   * - route markers
     - 1
     - 0
   * - static drop, ``VDD`` / ``VSS``
     - within / 2.0086%
     - 1.47% / 1.89%
   * - power at TT
     - 420.46 mW
     - 420.72 mW
   * - die area
     - 164,255 um2
     - 164,053 um2

LVS, equivalence, structure, crossings, the slice master, the grid, corners,
parasitics, clocks, constraints, exceptions, placement, power, the bench,
coverage, mutants, gate-level runs and levels (the slice's run of commit
``c0bea3e``) pass. DRC, run on its own (``--only drc``, 97 minutes), breaks
one judged rule item only, M4.W.3, with 4,324 markers on the slices' vias over
their nested memory macros (``top-25``: 4,439), the pending list's fault of
the command; the deck ran on 335 of the die's 1,672 windows.

The response paths stay the top's setup miss: the input side is a little
worse and the output side much better than in ``top-25``, which this run
does not explain beyond the different placement of the response heads.

``make checks-flat`` with sign-off's parasitics of both levels fails at SS and
TT: func setup -89.4 ps at SS (``scan_in[14]`` into ``u_slice_3``'s first scan
register, which func times against half the period; the response paths
follow at -55.3 ps), hold -12.2 ps at SS in both modes and -0.9 ps at TT, and
it passes at FF. Flat, the slices' registers sit 40.7 ps before the top's at
SS (``top-25``: 27.5 ps). ``make checks-targets`` passes (SLVT 17.7% of the
top, 11.0% of the unit, channels 10.8 um, spine density 21.3%). ``make
checks-scan-top`` on this database had run 20 minutes without a result when
this record was written and was not finished.

The top's ECO (``eco-8``) was started on this database beside the sign-off
and the DRC and stopped in its detailed route when the machine ran out of
memory (the kernel ended the router at 24.5 GB); it was not run again.

