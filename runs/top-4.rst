top-4: smaller answer path, admission from registers, pending-miss pool
=======================================================================

The top RTL of ``top-3`` was reworked for its cell count, its placed timing and
the workload, and placed three times with the top flow (``make top-synth
top-place top-report``, four threads) on the provisional slice abstract. Timing
is at placement, SS, with ideal clocks, and rests on the abstract, so it is an
estimate. The workload figures come from the testbench binary of the sign-off
bench run on seeds 1 to 31.

Cause and fix
-------------

Three causes held the workload at 3351 quads per 1000 cycles and let hits reach
14 cycles. The per-cluster cap counted every merged quad for 50 to 150 cycles.
The latency limits closed every port whenever any slice looked long, yet came
too late for the runs of quads that the workload sends to one slice, because
four ports may each send one in each of two cycles before the first is seen.
And the allocator lost slots it had won: a forced replay or a held bus 0 left
the slice idle, a cluster's third winner was dropped, and tag fills fell into
the middle of such runs.

Each cluster now offers its two oldest quads, so every slice won is claimed, a
held bus 0 hands its quad to bus 1, and a replay is forced only while no quad
waits for its slice. Completions wait at the head of a four-entry queue, for
17 cycles at most, while their slice has window quads. The answers leave oldest
first, which meets every hit's bound as long as each quad is claimed within
five cycles, so the response backlog left admission. The window count leaves
out the claims of the cycle, which ended the remaining hits over 11 cycles at a
cost of 6 quads per 1000 cycles. A slice more than six quads deep closes every
port, and a port that sends a run to a deep slice waits.

The cap became a pool, in which no slice holds more quads than its 32 entries
and one
cluster holds at most 12. Merged quads still count, because the slice boundary
cannot tell a merge from an allocation and an entry stays in use until its last
requester is answered. That pool now limits the rate.

Cells came down in the answer path: two lanes per cluster instead of three
selects, a registered age order instead of the all-pairs oldest select, slot
ages that count and stop at 15, and a one-hot round robin in the shading
arbiter. Timing came from registered inputs to admission (the slice hashed from
the pins into a register beside the port register, answers taken out of the
counts one cycle late), a reset for the top's own logic from a flop, and
pixel flags carried with the claim instead of found in the addresses.

Run 1 still missed by 212.6 ps, on ``test_mode`` through the reset
synchronizer's bypass into the synchronous reset of ``req_ready``::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_admission.req_ready[0]$_SDFF_PN0_
   ... AND5x1 AND5x1 AND5x1 AND5x1 AND5x1 AND4x1 OA211x2 ...
   -212.6   slack (VIOLATED)

Synthesis had folded the reset into the front of the admission's AND tree. The
top's own logic now takes its reset from a flop on the synchronized reset, and
run 2 left only the port paths beyond -55 ps::

   worst slack max -110.38
   tns max -450.37
   -110.38 q3_req_ready
   -104.19 q0_req_ready
    -40.37 gen_window[3].u_window.entry_valid[3]$_SDFF_PN0_/D   (from q3_req_valid)
    -29.95 u_admission.req_ready[0]$_SDFF_PN0_/D                 (from port_slice)
    -21.35 gen_window[0].u_window.port_slice[2]$_DFF_P_/D        (from q0_req_data[31])

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Cells synthesized / placed
     - Workload, seed 1
     - Longest hit, seeds 1 to 31
   * - ``top-3``
     - before
     - -223.9
     - -133,793
     - 49,547 / 57,073
     - 3351
     - 14 (8 seeds over 11)
   * - 1
     - lanes, age order, pool, offers, held completions
     - -212.6
     - -19,099
     - 43,838 / 48,046
     - not kept
     - 13
   * - 2
     - window count without claims, flop reset, flags from the claim
     - -110.4
     - -450.4
     - 44,825 / 48,878
     - 3664
     - 11
   * - 3
     - depth and run checks, one port at a time near a full pool
     - -195.4
     - -7,413
     - 45,546 / 49,483
     - 3702
     - 11

Run 3 is the committed RTL. Its worst paths all start or end at a register
that the flow holds on the spine edge above the quad pins::

   worst slack max -195.40
   tns max -7413.10
   -195.4  u_admission.req_ready[0]  to  q0_req_ready
   -106.8  u_admission.req_ready[0]  to  u_admission.req_ready[0]
   -105.0  gen_response[3].u_fifo.rsp_data[25]  to  q3_rsp_data[25]
    -61.1  q2_req_data[16]  to  gen_window[2].u_window.port_slice[2]
    -54.3  q0_rsp_ready  to  gen_response[0].u_fifo.spare_valid_q

Without those, the worst path between registers is -43.9 ps, from the answer
router's lane register into the age order of a response FIFO, then -23.3 ps
into ``u_allocator.slice_replay`` and -9.3 ps into a window's valid bits. The
``req_ready`` register drives its pin and also feeds the admission counts, so
holding it beside the pin stretches the admission path as well. That path was
-30.0 ps in run 2 and -106.8 ps in run 3, which added the depth and run checks
before it. At global-route parasitics run 2 gave -112.8 ps and -10,848 ps, and
run 3 -188.0 ps and -42,146 ps, with no overflow (M3 at 29.7%).

Over seeds 1 to 31 the workload of the committed RTL averages 3673 quads per
1000 cycles (lowest 3627), and every seed passes with its longest hit at 9 to
11 cycles. All eleven runs of the sign-off bench pass (3702 quads per 1000
cycles, longest hit 10 cycles, on seed 1).

Not met or not run
------------------

The cell count stays above both the goal of 40,000 and sign-off's bar of
42,000. Of about 49,000 cells in a hierarchical synthesis, the four response
FIFOs take 21,400 (eight slots, a replay ring, two lanes that each select one
of eight slices, and the head and spare beside the pins), the allocator 8,000
with its eight 92-bit bus payloads, and the eight-way slice inputs 5,100. The
next cut is in the structure, for example claim buses that serve half of the
slices each, which gave 3584 and hits of 13 cycles when tried.

The workload stays below 3950, because the pool counts merged quads. Counting
entries needs the slice to report the entries that hold each cluster's
requesters, which is a port change.

The paths at the quad port registers miss the -55 ps target by up to 140 ps on
the wire over the south row, which the flow's port-register placement is to
remove. A copy of the ``req_ready`` register for the admission logic would take
the internal path off that wire, and was not tried. The 11-cycle bound is
asserted by the testbench, not proved. Not run: clock tree, routing, the real
slice abstract, mutants and coverage.
