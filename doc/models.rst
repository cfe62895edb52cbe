Protocol models
===============

The miss protocol of a slice is checked in two Murphi models before and beside
its RTL. The message model follows one tile from lookup to replay as a set of
messages between the clusters, the pending-miss table (PMT), the tag store, the
shading scheduler and software. The pipeline model follows the same protocol
cycle by cycle through stages 1 to 4 of one slice and the top's allocator.
Both are written from the interface specification, at the smallest size at
which requests for one tile, one entry and one macro still collide.

``make model`` builds and runs them with Rumur under ``build/murphi/``. Each
run must end with ``No error found``, and the target fails otherwise or when a
run takes more than five minutes. The generated C is compiled with
``gcc -O2 -mcx16``, and each verifier uses four threads. The target is not part
of CI.

Idle fields (a free entry, an empty stage, a free miss-list word, an empty
replay queue) are cleared to undefined, so that two states that differ only in
stale data count as one.

Message model
-------------

``model/murphi/miss_messages.m`` holds one slice with two clusters, two keys in
one set of two ways, a PMT of two entries, two physical pages, two shading
rates and one credit. Each cluster has at most one quad in the slice, which is
the admission cap of the specification scaled to two entries and two clusters.
The quad is looked up in one step. A lookup merges into an entry that holds its
key, answers from a filled entry at once or joins its replays (both are
explored), hits, or allocates an entry with the victim way that the
specification prescribes. The scheduler takes requests against credits and
sends a completion with any rate and with status 0 or failed. Software writes
the page table at any time, writes ``EPOCH`` or ``CLEAR`` (each waits for the
drain), and asserts the main reset.

Every shading carries, as a model-only record, the frame in which it was
requested, the physical page that it was written into and its rate. A frame
starts at each epoch change and each main reset.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Check
     - Kind
   * - At most one entry per key among entries that take merges (waiting,
       filled or replaying)
     - invariant
   * - At most one valid way per key with the current epoch
     - invariant
   * - Credits held, credits to return and requests at the scheduler add up
       to the credit count
     - invariant
   * - Every listed requester is in its entry's list and nowhere else
     - invariant
   * - An answer comes from a shading of the quad's own frame, with that
       shading's rate, in the physical page that holds it, and from the latest
       shading taken for its key
     - assertion at every answer
   * - Every admitted quad finds a free entry when it misses
     - assertion
   * - A completion, fill, replay or relook meets only an entry state that
       expects it
     - assertions
   * - From every state, all quads can be answered and all entries retired
     - liveness

The model leaves out the pixel positions and the texel arithmetic, the
requested and wanted rates (revision A answers with the shaded rate, and the
scheduler is free to shade at any rate), more than one set, slice or page,
clusters that stall their responses, and timing. It allows one epoch change
or one main reset on any path, but not both.

Pipeline model
--------------

``model/murphi/slice_pipeline.m`` advances one slice and the top's allocator by
one clock edge per rule. Cluster offers, completions, shading requests leaving,
page-table writes and ``rsp_ready`` are inputs set between edges. Each edge
does the following, all from the state before the edge:

.. list-table::
   :header-rows: 1

   * - Step
     - Behaviour
   * - Response FIFO
     - The stage-4 register of the previous cycle releases its cluster's
       reservation and, for an answer, takes a FIFO place
   * - Walker
     - Reads one list head, of any filled or failed entry and any cluster
       whose replay queue is empty, into that queue (the order is left open)
   * - Stage 1
     - Takes the slice's own tag-fill or page bubble, or one claim of the
       allocator: the oldest window quad of a cluster or the head of its
       replay queue, only while ``in_ready`` is high and the cluster's FIFO
       has room for every answer in flight
   * - Stage 2
     - Reads the tags and page word for a quad or relook, or writes the tag of
       a fill bubble or the page word of a page bubble
   * - Stage 4
     - Matches the stage-3 occupant against the PMT and merges, answers,
       allocates or replays, and writes at most one miss-list word
   * - Completion
     - Marks its entry filled or failed
   * - ``in_ready``
     - Low for the cycle before each bubble, which fills any filled entry
       (the order is left open)

A new requester is pushed at the head of its entry's list for its cluster. A
quad that meets an entry whose completion has been taken is answered from the
entry at once. An entry retires at the edge at which its last requester leaves
stage 4. A miss without its own tag takes the first invalid way, as the slice
does when no way is taken. While an entry is pending, or the lookup ahead of it
in stage 4 missed its tags, it may take either way instead, which covers the
slice's choice among the ways that these leave free.

The standing run has two clusters with at most one quad each in the slice,
three keys in one set of two ways, a PMT of two entries, a miss list of two words, replay
queues and response FIFOs of one place each, and a page whose resident bit
software toggles. The stuck run lets cluster 1 hold ``rsp_ready`` low for good
from any cycle, lets it hold two quads in the slice (with three entries and
three words), uses one key, and lets answers from other slices fill cluster 1's
FIFO. Only then can cluster 1's replay queue be full and blocked while its list
still holds a requester, which is the case that the walker must pass over. With
one key the way that a miss takes changes nothing that the stuck run checks, so
there every miss without its own tag takes the first invalid way
(``ANY_WAY`` false).

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - Check
     - Kind
   * - Every outstanding requester is in exactly one place (window, stage,
       miss-list word or replay queue), and an answered one in none
     - invariant
   * - Every valid miss-list word is on exactly one list
     - invariant
   * - No requester is answered twice
     - assertion at every answer
   * - At most one claim enters stage 1 per cycle, so no single-port macro
       sees two accesses
     - assertion
   * - At most one miss-list write and one read per cycle
     - by construction of stage 4 and the walker
   * - At most one entry per merging key, and one way per key
     - invariants
   * - No stage-4 output without a reservation, and no FIFO overflow
     - assertions and invariant
   * - Cluster 0 is always answered in the end, and so is cluster 1 unless it
       holds ``rsp_ready`` low
     - liveness

The model leaves out the latency bound and the admission term that enforces it,
the page, rate and texel data (which the message model checks), epoch changes,
clears and resets, the shading arbiter and its credits (a request leaves at any
time), more than one slice except as FIFO traffic, and the second claim per
cluster, which cannot occur with one slice.

Results
-------

.. list-table:: Runs of ``make model`` (four threads on two cores)
   :header-rows: 1

   * - Run
     - States
     - Time
   * - ``miss_messages``
     - 8,584,792
     - 443 s
   * - ``slice_pipeline``
     - 2,980,328
     - 239 s
   * - ``slice_pipeline_stuck``
     - 1,319,580
     - 206 s

On two cores the message model runs past the five-minute limit of ``make
model``, so that limit holds only on four cores or more, where the message model
is expected to take about 280 s (an estimate).

Every check was seen to fail on a copy of its model with the rule that it
protects removed or changed: a victim choice that ignores an equal tag (and,
for one current way per key, one that passes over the key's current way), a hit
on a pending key answered from the tag, an epoch change without drain, filled
entries left out of the match, a fill bubble that does not lower ``in_ready``,
claims without FIFO reservation, a retire that ignores the replay queues, a
walker that waits on a blocked replay queue (liveness), credits that are never
returned after a reset (liveness) and an admission cap one too high.

Both pipeline runs also pass in the variant in which a quad joins an entry
until the entry's tag is written and is answered from it only afterwards, and
in which a failed entry is freed when its last requester enters stage 1.

Findings
--------

The models found the following cases. Each is a testbench case, and the
standing models carry the rule that resolves it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome without the rule
     - Rule
   * - Both entries are held, one by each cluster's quad. The completion of
       entry 0 fails, and its only requester is looked up again. It misses,
       because a failed entry takes no merges, and entry 0 still holds it.
     - No free entry, so the accepted quad stalls or is lost (both models)
     - A failed entry is free for allocation no later than the stage-4 match
       of its last requester (the models free it at that match, before the
       allocation)
   * - The last replay of an entry leaves stage 4, its cluster admits a new
       quad, and the entry retires some cycles later.
     - The new quad misses while the PMT is full
     - An entry retires in the cycle in which its last requester leaves
       stage 4
   * - A completion of a request from before a main reset arrives after the
       slice listens again, while an entry of the same number waits for the
       same key.
     - The entry is filled from the old frame's shading in the old physical
       page, and its requesters are answered from it
     - The scheduler sends no completion of a request from before the reset
       once ``sh_cpl_valid`` is read again
   * - A resident page's physical page is changed while tags of the current
       epoch hold its tiles.
     - Later hits answer in the new physical page, which holds no shading of
       those tiles
     - Software keeps a page's physical page from the time it is resident
       until the next epoch change or clear
   * - A quad of cluster 1 joins the replays of a filled entry at stage 4 in
       the cycle in which the walker reads cluster 1's list head of that entry.
     - The new miss-list word is on no list, and its requester is never
       answered
     - A quad never joins a list that the walker may read in the same cycle.
       It joins an entry only until the entry's tag is written and is answered
       from the entry after that, or the push takes the link that the walker's
       read leaves
