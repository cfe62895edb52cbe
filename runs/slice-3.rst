slice-3: compare and resolve margin, walker pick at global route
================================================================

The slice of slice-2 met setup at placement, but a trial global route failed
on the walker's pick, and the resolve stage kept about 40 ps at placement where
the plan keeps 60 ps at the slow corner for revision B. Every figure below is
from ``make slice-place slice-report`` on two threads, followed by a trial global
route of a copy of ``5_place.odb`` (``global_route`` with M2 to M5 at 25%
adjustment, then ``estimate_parasitics -global_routing``). The slack of each
class is the worst over its endpoints. The compare class ends in the compare
register. The resolve class starts in the compare register, an entry or the
resolve stage and ends in an entry, the resolve stage or the miss-list word
map, so it also holds the completion check, which writes the entries.

The first run on the unchanged RTL showed both problems::

   Startpoint: u_pmt.g_entry[20].u_entry.state[0]$_SDFFE_PN0P_
   Endpoint: u_walker.launch_addr[2]$_DFFE_PP_
     -40.5   slack (VIOLATED)              (global route)

   Startpoint: u_lookup.s3_match_key[0]$_DFF_P_
   Endpoint: u_pmt.g_entry[7].u_entry.nonempty[0]$_SDFFE_PN0P_
     139.6  139.6 v u_lookup.s3_match_key[0]$_DFF_P_/QN
     405.6 ...    v _26219_/Y (OR2x2_ASAP7_75t_SL)
      40.2   slack (MET)                   (placement)

The 20-bit key compare against all 32 entries took about 270 ps of the resolve
cycle. It now runs in the compare cycle against the key that each entry holds
after the edge, which differs from the present key only for the free entry
that stage 4 touches, and that entry loads the key of stage 4. The loop that
remains is the state decode, the OR over the entries and the allocation. An
assertion checks the registered result against a direct compare on every
lookup, and it was seen to fail with the correction for the touched entry left
out.

The walker's pick ran the entry state through the first-one search, the
round-robin and the 32-to-1 head select in one cycle. A first attempt
registered the pick and launched it a cycle later. It met timing, but two bench
runs (pages seed 5, random seed 9) then gave 12-cycle hits, because the later
replays moved the slice slots that admission plans for. The pick now stays in
its cycle and only the head select moves into the launch cycle, from a
registered one-hot entry and a one-hot copy of the cluster. The replays leave
at the same cycles as before.

The later runs removed the paths that the first fixes exposed. The reset from
the port reached the 1,000 control flops through a chain of six repair buffers,
so the slice registers its reset at the edge (one cycle later, as the interface
specification now says). The completion is decoded on the way in and each
entry checks its own state. The late inputs ``in_valid``, ``cfg_valid`` and
``sh_req_ready`` no longer select 50 to 100 data flops each. The replay queues
decode the entry of their head word, the stage 3 register keeps a one-hot push
cluster for the entries, and the walker keeps a one-hot launch cluster, because
each binary select was fanned out through a serial buffer chain.

.. list-table:: Setup at SS in ps, placement / trial global route
   :header-rows: 1

   * - Run
     - WNS
     - Compare
     - Resolve
     - Walker
     - Cells placed
     - SLVT
   * - slice-2 RTL
     - 5.2 / -40.5
     - >200 / 179.2
     - 40.2 / 15.9
     - 21.2 / -40.5
     - 27,035
     - 13.2%
   * - early key compare, pick registered (rejected)
     - 1.2 / -37.1
     - 112.5 / 61.4
     - 163.1 / 117.8
     - 110.3 / 53.2
     - 26,581
     - 10.6%
   * - head select in the launch cycle, reset register
     - 20.7 / -40.8
     - >200 / >200
     - 188.8 / 113.4
     - 121.8 / 64.8
     - 26,702
     - 15.9%
   * - one-hot launch cluster and replay entry
     - 22.1 / 22.2
     - >200 / >200
     - 118.2 / 35.4
     - 194.2 / 150.2
     - 26,141
     - 13.7%
   * - one-hot push cluster
     - 22.0 / 22.5
     - >200 / >200
     - 60.1 / 33.1
     - >200 / 185.7
     - 26,882
     - 13.6%
   * - completion checked per entry
     - 9.3 / 12.7
     - >200 / >200
     - 116.4 / 80.9
     - >200 / 179.8
     - 26,827
     - 11.5%

In the last run TNS is 0 at placement and at the trial global route, the
pending-miss loop itself (entry state to entry state) has 207.5 ps at the trial
global route, and synthesis gives 27,082 cells against 27,624 before. The worst
path is the ``rp_full`` port register to its port (12.7 ps), which has no logic
and depends on where the register is placed. Setup at FF has 68.6 ps. Hold at
FF with ideal clocks is -23.9 ps, from ``clear_active`` to a tag macro's input,
and is left for the clock-tree stage.

The top's testbench passes all 11 runs on the last RTL, with 3449 quads per
1000 cycles on the workload (3454 before, the reset register shifts the slices
by a cycle) and a worst hit of 11 cycles.

Seeds outside the bench's set fail as they did before, at other seeds. Over
seeds 21 to 28 of workload, random, pages, merge and stall, the slice-2 RTL
fails 3 of 40 runs and the last RTL 4. All but random seed 23 (below) fail on
a 12-cycle hit, from the admission estimate that the bench-1 record leaves
open. Over random seeds 1
to 40, the slice-2 RTL fails seed 6 and the last RTL seeds 13, 23 and 37, each
with a shading request whose rate the bench does not expect. The slice-2 RTL
with only the reset register added fails the same three seeds, so the phase
moves the failure, and the last RTL with the port reset in place of the
register fails seed 6 alone, as before. In seed 23 the retried requesters of a
failed entry take the entry's wanted rate (0/0, lowered by merged quads that
have been answered since), as the interface specification says, while the
bench expects the finest rate of the quads that are still open. The bench's
rule or the specification must be settled.

Not run: clock tree, routing, hold repair, gate-level simulation, coverage and
mutants.
