top-2: registered claims, the answer path and admission
========================================================

The top's RTL was reworked against the worst path groups of top-1 and placed
again with the top flow (``make top-place top-report``) on the provisional slice
abstract, four threads. Runs 2 to 4 include the flow change that holds the port
registers on the spine edge above their pins, whose run on the top-1 RTL gave
-478.1 ps. Timing is at placement, SS, with ideal clocks, and rests on the
abstract, so it is an estimate.

Cause and fix
-------------

The allocator's plan drove the slices' ``in_*`` pins, ``rp_gnt``, the response
credits and the answer tracking in the cycle in which it was formed. The plan is
now registered on two claim buses per cluster, and each slice selects one of
the eight buses. ``in_ready`` only gates the valid and the grant, and a claim
that meets an ``in_ready`` low stays on its bus for one more cycle. An
unhindered hit takes six cycles, and admission bounds the wait at five.

Run 1 still missed by 586.6 ps, now on ``q*_req_valid`` into the next state of
``req_ready`` and on ``out_cluster`` into the response head::

   Startpoint: q2_req_valid (input port clocked by clk)
   Endpoint: u_admission.req_ready[2]$_SDFF_PN0_
   ... 18 cells ...
   -586.6   slack (VIOLATED)

Admission then stopped reading ``req_valid``, the answer selects were taken from
the registered claim tracking instead of ``out_cluster``, the allocator read
``rp_req`` and ``rp_full`` through a register, and a head and spare register
pair beside the pins became the only logic that ``rsp_ready`` reaches. Run 2
missed by 399.7 ps on ``rp_req`` into ``req_ready``, which run 3 removed by
registering the slices' ``in_ready`` and ``rp_req`` for admission. Run 3 also
has the answer slots that send the oldest quad answer first. Its worst path
runs from the port register through the key hash into ``req_ready``; run 4
counts the slice of a new quad a cycle later for that reason.

.. list-table:: Worst path groups of run 3
   :header-rows: 1

   * - Worst slack (ps)
     - Endpoints
     - Path
   * - -216.0
     - 4
     - port register, key hash, admission, ``req_ready`` (removed in run 4)
   * - -156.5
     - 4
     - ``req_ready`` register to ``q*_req_ready``
   * - -107.8
     - 336
     - stamp counter, answer slot ages, oldest select, head register
   * - -103.8
     - 217
     - port register, key hash, allocator plan, claim bus payload
   * - -101.0
     - 8
     - slice ``out_data`` to the head register
   * - -98.3
     - 108
     - head register to ``q*_rsp_data``
   * - -95.3
     - 1,807
     - stamp counter to the answer slots' data (write select)
   * - -65.1
     - 54
     - shading arbiter's held requests to ``sh_req_data``

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Cells synthesized / placed
   * - top-1
     - first RTL
     - -551.8
     - -390,535
     - 1,810
     - 39,415 / not recorded
   * - 1
     - claim buses, hash behind the port register
     - -586.6
     - -249,102
     - 2,279
     - 39,078 / 45,157
   * - 2
     - no ``req_valid`` in admission, registered answer selects, pin pair
     - -399.7
     - -107,792
     - 1,325
     - 41,072 / 47,058
   * - 3
     - oldest-first answer slots, registered admission inputs
     - -216.0
     - -133,012
     - 3,036
     - 50,125 / 57,231
   * - 4
     - slice of a new quad counted a cycle later
     - -183.1
     - -137,084
     - over 400
     - 50,362 / 57,206

Hold with ideal clocks is met in run 3 (+0.7 ps) and misses by 1.9 ps in run 4,
before any hold repair. The SLVT share is 20.0% and 18.2%, and the global route
of run 3 has no overflow. In run 4 the worst paths are still those into
``req_ready`` (-183.1 ps, from the admission's own logic), then the
``req_ready`` and ``rsp_data`` outputs and the head register's clock gate
(-90 to -114 ps) and the answer slots (-96 ps, 213 endpoints).

The sign-off bench (``signoff run ... --only lock,design,bench``) passes all
eleven runs on the committed RTL, with 3351 quads per 1000 cycles and a longest
hit of 10 cycles on workload seed 1 (top-1: 3454 and 11). Over the 31 workload seeds 1 to 31 the mean is 3364, and
hits of 12 to 14 cycles appear on 8 of them, nine hits in all out of about
300,000. A run with every admission limit but the per-cluster cap removed gives
about 3,690, and about 3,955 with the cap removed too. The cap holds quads that
merge into a miss for 50 to 150 cycles, so it closes the ports in about 6% of
cluster-cycles. The workload seed 12 hung on the RTL of run 3, because an idle
cluster's stale slice guess closed another port for good; the guess now lapses.

Not met or not run
------------------

The target of -55 ps is missed. The answer slots' oldest-first select and the
claim plan behind the port register remain about 100 ps short, and the
``req_ready`` and ``rsp_data`` outputs miss by about 100 to 150 ps because their
registers are placed between the spine logic and the pins. The rate goal of
3950 and the 11-cycle bound on every sweep seed are missed. The top's cells
grew to 50,125 at synthesis, over the ceiling of 28,000. Not run: clock tree,
routing, the real slice abstract, mutants and coverage.
