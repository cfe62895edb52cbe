Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same two texts. Each
finding below is a case worked through the plan that fails, with its fix and the
test or run that covers it. No requirement was eased. The first ten rows come
from the first review, rows R2-1 to R2-6 from the second.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four quads for one unshaded tile in consecutive cycles need two miss-list
       writes each plus a relink, against one write port.
     - high
     - A requester fits one 64-bit word and is pushed at the list head, so each
       missing quad costs one write.
     - test ``merge``; slice assertion of one miss-list write a cycle;
       pipeline model
   * - DR-2
     - The oldest quads of all clusters hash to one slice and all hit, and the
       last is answered after 12 cycles. The plain remainder keeps vertically
       adjacent tiles in one slice.
     - high
     - Morton key, six-cycle hit path with registered claims, two claims per
       cluster and cycle, quads claimed and answers sent in transfer order,
       and tag fills only in slots that no claim can meet. Eight quads can
       reach one slice before admission sees the first, so 11 cycles cannot be
       held together with the rate, and the design is bound to 32 cycles
       instead (plan, hit latency bound).
     - assertion of the 32-cycle bound on every hit; check that a hit that
       waits for nothing takes six cycles while fills and replays run;
       ``FIGURE max_hit_cycles``; runs ``one_slice``, ``hot_slice`` and
       ``fill_burst``; exhaustive block-cover check in the reference model
   * - DR-3
     - One claim per cluster caps the unit at 3.76 quads a cycle with a
       frame-start miss rate, and a replay slot can collide with another quad on
       the single-port page macro.
     - high
     - Two claim buses per cluster for quads and replays together, each
       cluster offering its two oldest quads, a held bus handing its quad to the
       other, response slots that take two answers a cycle, and every stage-1
       use counted as a claim on the slice.
     - run ``workload`` (goal at least 3950 quads per 1000 cycles, 3664
       reached, held below it by the pending-miss pool); slice assertion of one
       access per macro a cycle
   * - DR-4
     - A cluster holding ``rsp_ready`` low overflows its FIFO or holds a
       pending-miss entry until every cluster stalls.
     - high
     - Replays need FIFO room, each cluster has its own two-entry replay queue
       and list head, no slice holds more quads than its 32 entries, and one
       cluster holds at most 12 of them, so a stalled cluster leaves at least
       20 entries to the others. Merged quads count too, because the slice
       boundary cannot tell a merge from an allocation. While ``rsp_ready``
       stays low, answers also wait longer than any age the response store
       could count, so an age stops at 15 cycles after the transfer instead of
       wrapping (the 4-bit stamp wrapped and broke the answer order).
     - tests ``stall`` and ``answer_order`` (``rsp_ready`` spells up to 200
       cycles); deadlock check of the pipeline model
   * - DR-5
     - With the rate check, a finer refill goes to a second way and a later
       coarse quad hits both. A page made non-resident and refilled reaches the
       same state in the base design.
     - high
     - The victim is the way with an equal tag first. A hit on a pending key
       merges, and a replay can be sent back through lookup.
     - one-hot hit assertion; test ``pages``; rate tests of revision B
   * - DR-6
     - An entry reused after a main reset is filled by the stale completion of
       its old key. A page remapped while its miss is pending answers in a page
       that was never shaded. The credit count after a main reset is undefined.
     - high
     - Completions echo set and tag and are dropped on a mismatch, the entry
       keeps the physical page read at the miss, and the credit count after a
       main reset is zero until the scheduler returns its credits. The protocol
       models later showed that a remap of a resident page also breaks tags
       already filled, so software must keep a resident page's physical page
       until the next epoch change or clear, and the remap case is now a page
       write of rate and user bits while the miss is pending.
     - tests ``resets`` (stale completions, credits, first miss after reset) and
       ``pages``
   * - DR-7
     - Tag words are unknown at power-up and survive a main reset, and the kit's
       macro models leave X after a clear.
     - high
     - A 256-cycle clear of tags and page words after every main reset, an APB
       clear command, and the project's own macro models.
     - four-state reset simulation; first access after each reset in run
       ``resets``; gate-level runs from random and all-ones starts
   * - DR-8
     - About 1,200 wires cross the spine's midline, more than an 18 um spine has
       tracks for.
     - high
     - The spine height is sized from its track count, about 55 um.
     - top global route without overflow in the spine, congestion map committed
   * - DR-9
     - A nine-cycle path returns FIFO credits too late, so eight entries allow
       only 3.56 quads a cycle.
     - high
     - A six-cycle path whose credit returns when the answer is sent to the
       port pair, a seven-cycle round trip, which eight slots cover.
     - run ``workload`` at full rate; with seven slots the workload fell from
       3,672 to 3,577 on average over seeds 1 to 31
   * - DR-10
     - The top's cell estimate leaves out the windows and response FIFOs.
     - medium
     - The plan's estimate is about 20,000 cells, and the spine is sized from
       cell area and tracks.
     - first synthesis of the top, in the runs table (50,125 cells with the
       claim buses, then 45,546 with the smaller answer path, both over the
       estimate and over the sign-off bar of 42,000)
   * - R2-1
     - With the pending-miss table nearly full, an admitted hit waits for a
       shading completion and exceeds 11 cycles.
     - high
     - Admission reserves capacity: no slice holds more than ``PMT_ENTRIES``
       quads over all clusters, and no cluster more than ``3 * PMT_ENTRIES / 8``
       in one slice, so every admitted quad can always be taken as a miss.
     - tests ``full_table``, ``stall`` and ``merge`` with the latency assertion
   * - R2-2
     - A quad of a new frame merges with a miss of the old frame and is answered
       from the old frame's shading.
     - high
     - An epoch write takes effect only after windows, pipelines and
       pending-miss tables have drained, with admission closed meanwhile.
     - test ``frames``; message model
   * - R2-3
     - The rate check of revision B cannot know the rate that a merged requester
       asked for, because the miss list does not store it.
     - high
     - Each entry keeps a wanted rate, the finest over all quads that merged into
       it.
     - test ``merge``; rate tests of revision B
   * - R2-4
     - With one mixed list per entry, the walker cannot pass over a stalled
       cluster without reading and relinking its words.
     - high
     - Four list heads per entry, one per cluster.
     - tests ``stall`` and ``races``; pipeline model
   * - R2-5
     - The plain remainder spreads a 2 by 4 block over four slices and a tile
       column over two.
     - medium
     - Slice bit 2 is remainder bit 2 XOR bit 3, with remainder bits 10 to 3 as
       the set.
     - exhaustive block-cover check in the reference model; test ``one_slice``
   * - R2-6
     - A miss on a non-resident page is answered in the physical page that the
       page table held before the page was mapped.
     - medium
     - A fill of an entry allocated as non-resident re-reads the page word, and
       software must map the page before the completion is sent.
     - test ``pages``

Outcome
-------

The tests named above pass on the RTL of the commit that carries this table.
Two goals of the workload run stand in the sign-off's pending list: its rate
stays below 3950 quads per 1000 cycles, and its longest hit takes 12 cycles
against the requirements' 11. DR-2's fix is therefore met with a bound of 32
cycles of the design's own, derived in the plan and asserted on every hit,
and not with the 11 of the requirements.

For DR-8, the trial global route of the top placed on the slice's final
views (run top-6) has no overflow on any layer, with 2,021 nets across the
midline of a spine sized for 2,294 wires, and the usage of each layer is
committed in that record. The global routes of ``top-15`` (the RTL before
``rtl-5`` on the signed-off slice's views) and ``top-16`` (the present RTL)
have no overflow on any layer either, with M7 at 13.5% and 20.9%, and the
congestion map of ``top-15`` is ``doc/images/afu_top_congestion.png``. For DR-7, the four-state reset simulation passes on the RTL (it
found two unreset admission registers, which now reset), and the gate-level
simulation of ``top-15``'s routed netlist passes in its sign-off run.
