rtl-11: the held answer turn
============================

Tests at the pins of ``afu_top`` on the RTL of ``rtl-10`` showed that a port
whose ``q<c>_rsp_ready`` is low in the cycle before the answer turn never gets
a completed miss's answer while it goes on sending quads. Port 0 offered a hit
of a shaded key in every cycle with ``q0_rsp_ready`` low at every odd edge,
then sent one miss. The miss was requested and completed at once, and its
answer came only after the stream ended, on both revisions.

Cause
-----

A response store sends a replay's answer ahead of the quads' answers only in
the answer turn itself, and only if its port registers have room in that
cycle. When ``q<c>_rsp_ready`` was low at the edge before the turn, a port with
answers waiting has its pair full in the turn, and the turn passes unused.
Outside the turn a replay's answer leaves only when no quad's answer waits,
which never happens while the port takes quads.

Mend
----

Each response store holds an answer turn that it could not use in
``replay_due_q`` and sends the replay's answer in the first cycle in which its
pair has room, ahead of the quads' answers as in the turn. The register clears
when the answer leaves. ``eco/rtl.patch`` does not touch the response store and
still applies, so revision B carries the mend.

While the port is ready the pair has room in every cycle, so the hold arises
only after a spell of ``q<c>_rsp_ready`` low. A turn held from before a hit's
transfer sends its answer in the cycle after the transfer at the latest and
adds one cycle to the hit's wait. The plan's hit bound is derived again with
it counted: any 42 consecutive cycles hold at most nine turns, so a hit whose
port stays ready is answered within 32 + 1 + 9 = 42 cycles (was 40). The
interface, the README, the integration notes, the pending list and the model's
``HIT_BOUND`` give 42.

Test
----

The bench's new step ``answer_phase`` shades eight keys of every slice, lets
one port stream hits of them with its ``q<c>_rsp_ready`` low at the edges
1 + 2n, 9 + 16n (the edge before the answer turn) or, as a control,
5 + 16n, and sends one miss after about 200 cycles; the scheduler completes
it 6 cycles after its request. The step fails when the answer has not come
1,000 cycles after the completion. Four draws a pattern, the first on port 0
(run ``+test=hot_slice,hit_stream,answer_phase +seed=13 +stream_seed=18
+phase_seed=21``):

.. list-table::
   :header-rows: 1

   * - Pattern
     - ``rtl-10``
     - ``rtl-11``, transfer to answer (completion to answer)
   * - low at edges 1 + 2n
     - no answer within 1,000 cycles in any draw; answered 5 to 11 cycles
       after the stream ended
     - 42 to 58 (24 to 38)
   * - low at edges 9 + 16n
     - as above
     - 41 to 49 (22 to 29)
   * - low at edges 5 + 16n
     - 42 (23) on port 0
     - 41 to 48 (22 to 29)

The step's run takes about 5 seconds. ``signoff run signoff/afu_top.toml --only
lock,design,bench`` on this RTL passes with the figures of ``rtl-10``: 3,913
quads per 1000 cycles on warm tags, 3,651 in the frame workload, a longest
hit of 12 cycles in the workload run. The bench's runs took 49 s in all,
over the 40 s that sign-off notes as slow for gate-level runs and mutants.
The four-state reset simulation, mutants and coverage on this RTL come from
CI.
