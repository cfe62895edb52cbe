Design plan
===========

hornfels-afu is the atlas fetch unit of the headset GPU. It answers texel-address
lookups for the four shader clusters. Each cluster sends one quad of four pixels
per cycle, and the unit returns one 24-bit texel address per pixel. The unit
hashes the quad's atlas page and tile to one of eight identical slices, looks the
tile up in that slice's four-way tag store and answers from the stored shading
rate and the page table's physical page. A tile that is not shaded for the
current frame is a miss. The slice then sends one shading request for it, holds
every quad that asks for the same tile meanwhile, and answers them all when the
shading scheduler reports completion.

The ports, formats, registers and the outcome of every colliding request are
given in the interface specification. This chapter gives the structure, the
clocking, the floorplan and the budgets that the implementation follows.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Instances
   * - ``afu_slice``
     - Lookup pipeline, pending-miss table, re-issue walker, replay queues,
       four tag macros, page macro, miss-list macro
     - ``u_slice_0`` to ``u_slice_7``, hardened once
   * - ``afu_top``
     - Port registers and issue windows, key hash, allocator, admission,
       response FIFOs, shading arbiter and credits, completion router, APB
       bridge, reset synchronizers
     - one

The functional change that follows netlist freeze produces a second revision of
both levels (``afu_slice_eco``, ``afu_top_eco``) from the routed databases of the
first, with the same limits.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - main clock
     - ``clk``
     - 1.111 ns (900 MHz), setup uncertainty 35 ps, hold uncertainty 8 ps
   * - APB clock
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - main reset
     - ``rst_n``
     - asserted asynchronously, released through a two-stage synchronizer,
       then registered twice along the spine to the slices
   * - APB reset
     - ``presetn``
     - asserted asynchronously, released through a two-stage synchronizer
   * - functional mode
     - ``func``
     - ``test_mode`` and ``scan_en`` at 0
   * - scan shift mode
     - ``shift``
     - ``test_mode`` and ``scan_en`` at 1, ``clk`` and ``pclk`` at 10 ns
       from the tester, rising together

The slice has no asynchronous input. Its reset is synchronous and is registered
once more at the slice edge, because the reset tree from the port could not
reach every control flop in the part of the cycle that the port budget leaves.
ASAP7 has no scan flop with an asynchronous reset, so few flops have one: the
two reset synchronizers and the port registers of the control outputs
(``q<c>_req_ready``, ``q<c>_rsp_valid`` and ``sh_req_valid`` on the ``clk``
synchronizer's output, ``apb_pready`` and ``apb_pslverr`` on the ``pclk``
synchronizer's output). A port register must follow the assertion of its
reset at once, because a transfer at the next edge would be taken by logic
that the reset is already clearing. These flops stay out of the scan chains
together with the data synchronizers of the APB handshake. The scan
replacement leaves them out by their cell, since it replaces only plain
``DFFHQN`` flops. The register of ``q<c>_req_ready`` is a copy of a scan flop
that loads the same value, and the admission and the issue window read the
scan flop, so the chains still control and observe them. The copy differs
from its scan flop only while the reset is asserted. The register of
``q<c>_rsp_valid`` is the valid flop of the response head itself, which the
logic beside the pins reads, since the synthesized top meets its size limit
by only a few hundred cells. The tester clears these four flops
through ``rst_n``, which the test mode hands to them, and observes them at the
pins. Nothing inside reads ``sh_req_valid``, ``apb_pready`` or
``apb_pslverr``, which are observed at the pins as well.

Only two signals cross between the clock domains in each direction, the
handshake request and acknowledge, each through a two-stage synchronizer. The
access fields and the read data are held stable while the handshake is in
progress and are sampled only after the synchronized request or acknowledge
has been seen. Each side sees the other side's reset through a synchronizer.
In ``func`` every path between the clocks is bounded by one main period
(1,111 ps) and has no hold check. In ``shift`` the two clocks rise together, so
paths between them are timed within the shift period like any other path.
While shifting only the synchronizers capture across the clocks, so these
paths have no hold check in ``shift`` either.

In ``shift`` the test mode selects each reset pin in place of its synchronizer,
so the tester drives ``rst_n`` and ``presetn`` as it drives the scan inputs.
Each reset reaches flops of both clocks. ``rst_n`` also reaches the ``pclk``
side's synchronizer of the main reset, and ``presetn`` the ``clk`` side's
synchronizer of the APB reset. Each reset therefore takes the scan inputs'
budget against both clocks. A flop sees the budget of its own clock with a
setup and a hold or removal check, and the other clock's budget with a setup
check within the shift period.

The reset synchronizers keep their removal check in ``shift``, although the
test mode does not select their outputs. A reset that changes at the mean
clock arrival reaches them too early, because the 5% derates act on the whole
insertion of both the reference register and the synchronizer. The path from
each reset pin to its synchronizer must therefore be padded by the hold
repair. The flow reads the constraints without a mode. There both resets take
no time outside at the main period against both clocks, which is no looser
than ``func`` and shows the hold repair the removal checks of ``shift``.

There are 36 scan chains, four in each slice and four in the top, of which one
holds the ``pclk`` flops. No chain crosses a clock domain or a slice boundary.
Clock gates are ICG cells behind the ``afu_clock_gate`` wrapper, with their test
enable on ``scan_en``.

Data flow
---------

A quad is transferred into its cluster's port register, which is the newest
entry of a four-entry issue window. The pins feed that register directly. The
slice number takes at most five XOR inputs, so it is hashed from the pins into a
register beside the port register, and the set and key are formed later at the
slice input. Each cycle every cluster offers its two oldest eligible quads, which
have different slices, or only its oldest while its response FIFO has room for
one claim. A second quad offered then could win a slice without being claimed,
and that slice would stay idle while a quad of another cluster waits. The allocator gives each slice at most one claim, oldest
quad first across the clusters, and each cluster at most two claims for quads
and replays together, so every slice that is won can be claimed. The claims are
registered on two claim buses per cluster: bus 0 carries the cluster's oldest
winning quad, bus 1 its second quad or a replay grant. Each slice takes its quad
from one of the eight buses, so the crossbar into a slice is an eight-way select
with registered selects. ``in_valid``, ``rp_gnt``, the response credits and the
answer tracking all come from these registers, and the slice's ``in_ready``
only gates them.

A slice lowers ``in_ready`` for one cycle ahead of a tag fill or page-table
access, and never twice in a row. A claim that meets such a cycle stays on its
bus and enters the slice one cycle later, and the allocator gives neither that
bus nor that slice a new claim meanwhile. A tag fill is scheduled in a cycle
in which the top's ``in_waiting`` is low. The top drives it low when no claim
can reach the slice at the next edge (no quad of a cluster with room for an
answer waits for the slice in a window, and no replay of the slice can be
granted), so that such a fill holds no claim back, and for every slice in the
fill turn. When bus 0 keeps its claim, the cluster's oldest winning quad goes
on bus 1 instead, so that the slice it won does not stay idle. A replay takes
a slot that no quad wants, and one after three cycles of waiting goes ahead of
the other replays of its cluster. The replays of one slice are granted to the
clusters in turn after the one granted last. Quads of equal age for one slice
are claimed in the same way, in turn after the cluster of the last quad claimed
for that slice, so the turn moves only with a claim and a slot taken by a fill
or a replay leaves it where it is.

A slice that is offered a quad in every cycle has no free slot, and a port
that has a quad's answer in every cycle never sends a replay's answer, so
three service turns make room for fills and replays. Each comes once every 16
cycles, counted from the main reset: the fill turn, the answer turn six cycles
later and the replay turn two cycles after that. In the fill turn every
slice with a filled entry schedules its tag fill, which holds the claim that
meets it on its bus for one cycle, as a page-table access does. In the answer
turn every response store that holds a replay's answer sends it ahead of the
quads' answers, and a store whose port registers have no room in that cycle
holds the turn until they have, since a port that is never ready at the turn's
phase would otherwise never get a replay's answer. In the replay turn each
cluster grants one replay to a slice
whose next replay is that cluster's, even when quads want the slice, and no
quad is claimed for that slice in that cycle. A cluster takes such slices in
turn after the one it took last. It chooses the slice a cycle ahead, from
registers, and a chosen slice whose next replay has moved to another cluster
in between, which only a grant of that slice does, is passed over as if the
turn had granted it. A word that the answer turn frees in a
cluster's replay ring is seen first in the replay turn, where the service
grant holds the cluster's claim bus 1, so no other replay takes it first. A
slice or port with quads to serve
therefore loses at most one slot to each turn, and none when it has no filled
entry, no replay to grant and no replay answer to send.

Completions go from the pin register through one spine register to their
slice, which marks the entry filled and keeps it until the tag fill. The fill
and the first replay of a completed entry are bounded however busy the slice
is (section fill and replay bound).

.. list-table:: Hit path
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - port register (issue window)
   * - 1
     - claim bus
   * - 2
     - slice stage 1, the input register, which addresses the macros
   * - 3
     - slice stage 2, the macros capture their address
   * - 4
     - slice stage 3, tag compare, hit select and finest rate
   * - 5
     - slice stage 4, pending-miss match or allocation, texel addresses
   * - 6
     - head register beside the pins, which drives ``q<c>_rsp_valid``

An unhindered hit therefore takes six cycles. Admission closes every port
while a slice has more than six quads waiting in the windows, and a port that
is sending a run of quads to a slice that is already deep. The claims of the
current cycle are left out of the window count. That lag frees a window slot
one cycle later and cost 6 quads per 1000 cycles in the workload, but it
removed the hits over 11 cycles that runs of quads for one slice gave in the
workload.
After a spell of ``q<c>_rsp_ready`` low the store, the pair and the window can
hold 13 answers and quads older than a new quad, which the port sends at one a
cycle, and the full store also delays the claims. A port therefore waits while
every slot of its store is reserved and both registers of the pair are full.

Hit latency bound
~~~~~~~~~~~~~~~~~

A hit whose cluster holds ``q<c>_rsp_ready`` high from its transfer to its
answer is answered within 42 cycles of the transfer, for every arrival
pattern, with tag fills, replays and page-table accesses included. The bound
rests on three rules: quads are claimed in the order of their transfer, fills
and replays take a slot that a quad wants only in the service turns, and each
port sends its answers in the order of their transfer.

Every window quad carries its age, the cycles since its transfer, counted to
31. For each slice the allocator ranks the offered quads of different clusters
by age, and quads of one age, which were transferred at one edge, by the
slice's turn. A cluster offers its oldest quad whenever its store has room for
one answer. The response store ranks answers by the same age, so a port that
is ready sends them in transfer order. Outside the replay turn a replay takes
only a slot that no offered quad wants. Outside the fill turn a slice
schedules a tag fill only in a cycle in which ``in_waiting`` is low, and every
claim of the next edge is of a quad that waits in a window of a cluster with
room, or a replay that can be granted, so no such fill meets a claim. Outside
the answer turn and its hold a replay's answer leaves only when no quad's
answer waits. A
hit that finds no other quad in the windows, no older answer in its store and
no page-table access in progress therefore takes six cycles whatever
completions and replays arrive, and seven when it meets a service turn.

Let the hit H be transferred at edge t, and let T be the quads in the windows
at edge t, H among them. The windows hold 16 quads, so T holds at most 16. At
an edge after t at which H is not yet claimed, take O, the oldest quad of T
whose cluster has room for an answer. Any older quad of O's cluster is in T
and has room as well, so O is its cluster's oldest and is offered. A quad that
beats O at its slice ranks at least as high, so it was transferred no later
than O and is in T. Every such edge is therefore of one of four kinds:

a. A quad of T is claimed. This happens at most 16 times, the claim of H
   included.
b. O's slice, or both claim buses of O's cluster, keep a claim that a
   page-table access held back. An APB access takes one slot in every slice,
   all within two cycles, and the bridge completes at most one access in 45
   cycles, so this and a hold of H's own claim add at most two cycles to H's
   answer.
c. No quad of T has room, so H's cluster has spent all eight credits of its
   store. A cluster offers a second quad only with room for two, so such a
   spell begins only at an edge at which the cluster claims its oldest quad,
   one of the at most three quads of T older than H in its window. A credit
   comes back seven edges after its claim when the answer finds the store
   empty, and two edges after any cycle in which the store sends an answer,
   which it does in every cycle in which it holds one. The first spell
   follows eight claims made at most two an edge, so it ends within three
   edges, and each later one within two, while the answers behind it reach
   the store. The spells take at most seven edges of H's wait.
d. A service turn. The fills of a fill turn hold every claim that meets them
   for one edge and the answers of those claims for one cycle. The replay
   turn takes one edge of each slice that it gives a replay, and of a slice
   that the replay's cluster would have claimed with its second quad. The
   answer turn sends replays' answers ahead of the quads' answers, which moves
   those answers and the credits that they return one cycle later. An answer
   turn held from before edge t sends its answer in the cycle after edge t at
   the latest, because the pair has room from then on while the port is
   ready, and adds one cycle more.

H is claimed by edge t + 25 when no service turn comes, with the two cycles of
page-table accesses counted in, and its answer reaches the store five cycles
later. It
leaves after the older answers of its port. Those that the store and the pair
held at edge t, at most ten, have all left by then, one a cycle, so only the
answers of the at most three older quads in H's window can still be ahead. The
cluster claims at most two quads an edge, so at most two answers reach the
store in a cycle, which sends one, and H leaves at most two cycles after it
arrives. That gives 5 + 16 + 2 + 7 + 2 = 32 cycles without the turns. Each
turn adds at most one cycle wherever it meets H's wait, a hold of H's own
claim included. The turns come in cycles 0, 6 and 8 of every 16, so any 42
consecutive cycles hold at most nine of them, and with a held answer turn
counted H is answered within 32 + 1 + 9 = 42 cycles. A quad whose age has
stopped at 31 at an edge of this wait was
transferred before t, so the saturated age does not break the argument.

The requirements' limit of 11 cycles cannot be held for every arrival pattern
together with the rate target. A quad transferred at edge t is claimed at edge
t + 1 at the earliest, and a hit meets 11 cycles only if it is claimed by edge
t + 6. ``q<c>_req_ready`` comes from a register, so the decision for a transfer
at edge k sees the windows as they stood after edge k - 2. Up to u quads
transferred at edge k - 1 and the a quads transferred at edge k are not seen,
and all of them may be for a slice that already has K quads waiting. With one
claim per slice and edge, oldest first meets every limit exactly when
``max(K, 1) + u + a <= 8`` for every slice. At four quads a cycle every port
is open at every edge, so u = a = 4, and eight hits for one idle slice are
answered after 6 to 12 cycles:

.. list-table:: Four ports at two edges, one idle slice
   :header-rows: 1

   * - Quads
     - Transfer edge
     - Claim edges
     - Cycles to ``q<c>_rsp_valid``
   * - 1 to 4
     - k - 1
     - k to k + 3
     - 6, 7, 8, 9
   * - 5 to 8
     - k
     - k + 4 to k + 7
     - 9, 10, 11, 12

An admission that holds 11 cycles must keep u + a at 7 or less over every two
consecutive edges, and less while quads wait, which allows at most 3.5 quads a
cycle against the 3.95 of the rate target. Such an admission, which opens at
most 8 - u - max(K, 1) ports, took 3,165 quads per 1000 cycles in the peak
traffic of the workload run, against 3,907 (run ``rtl-6``). The admission
therefore keeps the rate, the limit of 11 stands as a listed miss, and the
testbench asserts the bound of 42 on every hit.

Fill and replay bound
~~~~~~~~~~~~~~~~~~~~~

A completion with status 0 that arrives at the pins in cycle P passes the pin
and spine registers, marks its entry filled in cycle P + 4, and from cycle
P + 5 the entry takes part in the slice's fill picks. Those serve the filled
entries in turn, so at most 31 other fills of the slice come before its own. A
slice makes a fill in every fill turn in which it holds a filled entry, unless
a page-table access takes the bubble of that cycle or of the cycle before,
and it makes more fills in cycles in which no claim can reach it. The bridge
completes at most one access in 45 cycles, and three fill turns span more
than that, so at most one of any three consecutive fill turns is lost. The
first fill turn after cycle P + 4 comes by cycle P + 20, so the entry's fill is
scheduled by its 48th fill turn, in cycle P + 772 at the latest, and its tag is
written two cycles later. No clear delays a fill, because a clear starts only
when every entry of the slice is free. A completion's tag fill is therefore
written within 775 cycles of its arrival, however busy the slice is.

The entry replays from five cycles after its fill bubble. For each cluster c
the walker walks it after at most 31 walks of other entries for c, and a walk
starts only while c's two-word replay queue has a free word. A cluster holds
at most 12 quads in a slice, so each earlier walk moves at most 11 words, and
the entry's first requester of cluster c is granted after at most
2 + 31 x 11 = 343 other grants of that queue.

While quads want the slice in every cycle, its replays are granted in the
replay turns. A slice's next replay moves to the next cluster with a waiting
requester after each grant, and in each replay turn every cluster grants the
first slice after the one it took last whose next replay is that cluster's,
or passes that slice over when a grant of it has just moved its next replay.
So the queue of cluster c in a slice is granted within 4 x 8 = 32 replay turns
in which the cluster has a word of room in its replay ring and the grant goes
through. While the port is ready, a ring that holds an answer sends one in the
answer turn, and the word it frees is there in the replay turn. A ring that
holds none has every word free or reserved by grants of the last few cycles,
whose answers are in the ring by the next answer turn, so no two consecutive
replay turns find the ring without room. A grant is cancelled only when a
page-table access holds a claim bus of its cluster or its slice, in at most
one of any three consecutive turns. At least one of any four consecutive
replay turns therefore grants the cluster, and the queue is granted within
128 turns, 2,048 cycles. The first requester of each cluster is granted
within 775 + 5 + 344 x 2,048 cycles, about 706,000, of the completion's
arrival, while its port stays ready. The figure is a worst case that needs
every slice busy with quads, the ring and the page-table accesses at their
worst, and hundreds of replays of one cluster ahead. A requester that finds
its slice free is granted at once.

Response path
~~~~~~~~~~~~~

The answers of one quad share the physical page and the tile, so the top
carries them in 62 bits (``id``, page and tile once, and for each pixel a flag
with its row and column inside the tile) and unpacks them into the head
register. A pixel's flag is its valid bit, carried along the claim, so that it
is known early. The answers of a cluster's two claim buses arrive in two lanes,
each a select of the eight slices. Each cluster keeps eight slots for answers
of quads and a four-entry ring for answers of replays. The answer of the quad
transferred earliest leaves first, so a quad that waited for its slice is not queued
again behind younger ones. The order of the waiting answers is kept in 56
registers, and a new answer is compared only with the others by its age. The
age counts the cycles by which the answer is later than an unhindered hit and
stops at 31, which is 37 cycles after the quad was taken, and answers of equal
age leave in the order in which they reached the store. It is counted in the
issue window and goes on while a claim is held on its bus, so it cannot wrap
however long the quad waits for room in the store. A
replay answer always passes the ring, which keeps its flags, taken from its
addresses, off the path to the head register, and it leaves when no quad
answer is waiting, or in the answer turn or the first cycle after it in
which the pair has room. Two registers beside
the pins, the head and a spare, are the only logic that ``q<c>_rsp_ready``
reaches in its own cycle. It selects hold or load at their inputs and reaches no
clock gate, because a clock gate samples its enable ahead of the mean register
arrival that the port's input delay counts from. The slots send an answer while
the pair has room, counted from a register of the transfers.

Room is reserved at the claim and returned when the answer is sent to the pair,
or at the miss. For a quad claimed in cycle 0 (edge 1) the answer comes out of
the slice in cycle 5, is sent in that cycle, and the return reaches the credit
count at edge 7, where the allocator of cycle 7 sees it. The credit round trip
is therefore seven cycles, so at one claim a cycle seven of the eight slots are
reserved, with one to spare for a cycle with two claims. The pair adds two more
answers beside the pins. The depth must be checked again if the latency
changes.

The pending-miss match is a one-cycle loop. A miss must see an entry
allocated, merged into, filled or retired by the quad or completion of the cycle
before, so the match and the update of the table happen in one cycle and no
bypass cuts the loop. The loop holds only the entry state decode, the OR of
the matches over all entries and the allocation. The 20-bit key comparison is
made a cycle earlier, in the compare stage, against the key that each entry
holds after the edge. That key changes only on a free entry touched by the
quad in stage 4, which loads that quad's key, so the early comparison is exact.

The victim way is chosen in the compare stage, beside the tag compare, and
reaches stage 4 as a register, so the match loop does not see it. Besides the
tag masks (the key's tag in the current epoch, the key's tag in an older epoch,
and ``valid`` low or an older epoch), the choice takes the ways that pending
entries of the quad's set will write. That mask is an 8-bit set comparison in
each entry against the stage-2 set register and an OR over the entries, and it
settles while the tag data is still coming out of the macros. It misses only
the allocation that stage 4 makes in the same cycle, so the way that the quad in
stage 4 chose is added when that quad is of the same set and missed its tags.
Whether that quad allocates or merges is known only at the end of the loop, so
a merge leaves its way out as well, which costs at most a less preferred way.

Three choices among the entries serve waiting work: the shading request, the
tag fill, and the walker's entry for each cluster. Each starts above the entry
that it took last. Two first-one searches run side by side, one over the
requests above that entry and one over all of them, and the first is taken
when it finds one. The start is a register of the entries above the last pick.
An entry then waits for at most ``PMT_ENTRIES - 1`` (31) other picks of the
same kind, however many entries the slice allocates meanwhile. The request and
fill picks are registered and held until the staging register or the fill
bubble takes them, which keeps both searches off the paths into the entry
states and adds one cycle to each. The free entry for an allocation is the
lowest, because that choice serves nothing that waits.

The re-issue walker picks a cluster and that cluster's next entry with a list
in one cycle and registers the pick. The list head is read from the picked
entry in the launch cycle, which is safe because only the walker changes the
list of an entry that replays.

Pending-miss capacity
~~~~~~~~~~~~~~~~~~~~~

A quad that has been admitted must never wait on a completion to enter its
slice, because that wait has no bound and would break the hit latency. The top
counts, for each cluster and slice and for each slice over all clusters, the
quads inside, from the port register to the answer. No slice may hold more than
its ``PMT_ENTRIES`` (32) quads, so every quad inside can always be taken as a
miss with an entry and one of the 128 miss-list words. A cluster may hold
``3 * PMT_ENTRIES / 8`` (12) of them, so one cluster that holds ``rsp_ready``
low leaves at least 20 entries to the others, and two leave eight.

The count is of quads, not of entries. A quad that merges into a miss takes a
miss-list word and no entry, but the slice boundary reports only that a claim
left stage 4 without an answer, and an entry stays in use until its last
requester is answered. A merged quad of a stalled cluster can therefore hold an
entry that another cluster allocated, after that cluster's own requester has
been answered. Counting entries instead of quads needs the slice to report, for
each cluster, the entries that hold its requesters, or the top to keep the key
of every open miss, 4,352 flops for the keys of 32 entries in eight slices
before any compare. With no limit a slice holds up to 58 quads of the four
clusters at once in the workload (seed 1), at least 26 of them merged. The pool
is reached on that seed but does not set its rate: without it the rate falls
from 3701 to 3646 quads per 1000 cycles, because the extra quads stand in deep
slices and close other ports.

The slice of a quad is registered beside the port register, so a quad
transferred at the last edge counts in its own slice, and one that may transfer
at this edge counts in every slice. When one to three more quads fit in the
fullest slice, one port opens among the ports that offered a quad in the
cycle before, so that the table can be filled exactly. The ports take turns,
with the turn moving past the port opened, so entries freed at a steady
period reach the waiting ports in rotation.
Answers leave the counts through a register, one cycle after they leave the
slice, and every limit reads registers only.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory (each slice)
     - Macro
     - Word
   * - tag ways 0 to 3
     - ``fakeram7_256x34``
     - ``valid``, 9-bit tag, stored ``rate_x`` and ``rate_y``, 20-bit epoch
   * - page table
     - ``fakeram7_256x32``
     - the page word of the interface specification
   * - miss list
     - ``fakeregfile_128x64``
     - one waiting requester: ``id``, cluster, each pixel's ``valid``, ``u`` and
       ``v`` to half a texel, 7-bit link and last flag

The kit's models of these macros OR each write into the old word, and the
register file has no model with its own pins. The project's behavioural models
in ``rtl/macros`` follow the pins of the kit's LEF and Liberty views. The tag
and page words are cleared after every main reset, because the macros hold no
defined value at power-up.

Each pending-miss entry keeps one miss-list head for each cluster, so that a
list holds the requesters of one cluster only and the walker knows the cluster
of a word before it reads it. A new requester is pushed at the head of its list,
so every missing quad costs one miss-list write and every replay one read.

Floorplan
---------

Slice
~~~~~

The slice is a 1:2 rectangle, width to height, with a core of 75.6 by 151.2 um,
sized at RTL freeze for 52% starting utilization, where utilization is the
synthesized cell area plus the macro area over the core area. The outline has
been frozen since, so later RTL changes raise the utilization instead (54.6%
for the present RTL). The six macros take 2,132 um2. All ports lie on the south edge, which
faces the spine. The macros stand in two columns flush with the west and east
core edges, with every pin edge facing the central channel. The macros' pins are
on their west edge, so the east column is placed R0 and the west column
mirrored (MY). The four tag ways and the page macro lie together near the south
edge around the hit select, and the miss list lies at the north end beside the
pending-miss table and the walker. Signals route up to M5. The grid uses M1 and
M2 rails with M5 and M6 straps, and the supply pins are the M6 straps.

The hit select gathers the four ways' read data from both columns, so its
logic collects in the middle of the channel between the tag ways. Placed at the
general target density, it reached about 80% local density there after the
clock tree and repair, and most of the router's violations lay in that area.
The global placer therefore holds the middle half of the channel beside the tag
ways to about 40% density, which also keeps free sites beside the hit select
for the rate ECO. A band of 5.4 um in front of every macro's pins is held to
about half the target density, for the hold buffers that the macro inputs need.

Top
~~~

The top is two rows of four slices about a horizontal spine, with channels of at
most 12 um between slices and at the die edges. The north row is placed R0 and
the south row is mirrored about the x axis, so that every slice's port edge
faces the spine. Each cluster's logic sits in the spine above its own group of
south-edge pins, cluster 0 at the west. The slice abstract blocks M1 to M6, so
the quad wires cross the south row on M7 and the shading wires cross the north
row on M7. M8 and M9 carry the power mesh, which reaches the slices' M6 pins by
via stacks.

The spine is sized by its east-west tracks, because the slices block the lower
layers and every bus between a west cluster and an east slice, or the reverse,
crosses the spine's midline. The floorplan script counts these wires from the
netlist: 2,293 in this revision, nearly twice the first estimate of 1,200,
because each slice's request and answer buses reach all four clusters. M2, M4
and M6 give about 36 tracks per um, so at 60% use the spine is 106.4 um tall
and the die is 354.7 by 428.2 um.

Clock distribution
------------------

The ``clk`` pin sits at the centre of the north edge. Its trunk runs down the
central channel to the middle of the spine and branches east and west to the
eight slice clock pins and the spine's registers, so that slice and spine
registers see the same arrival. The macros' clock pins hang on the register
tree. The branch behind each clock gate is delayed where it is early, until its
registers see the mean arrival of the ungated spine registers, measured with
placement wires once the tree is built.

The slice branch has one buffer at the split and one for each half of the
spine, which feeds a ``BUFx16f_ASAP7_75t_L`` placed beside each of its four
slice clock pins. That buffer drives its pin alone, so every slice clock pin
sees an edge of at most 40 ps at SS, 30 ps at TT and 25 ps at FF, the edge at
which the slice's timing views are written. The pin's load is about 16 fF, and
with the 120 ps edge that its input sees at SS the buffer gives about 27 ps at
SS, 20 ps at TT and 17 ps at FF. Each view carries its edge as the clock pin's
``max_transition``, so the top's timer reports a slower edge as a slew
violation, and the top flow's own check fails the tree stage and every later
stage whose slice clock pins see one. Each view also carries the mean insertion from the
pin to the slice's registers at that edge (``mean_clock_insertion``), and the
spine's registers are balanced against it on the mean of the slow and fast
corners.

The top's scan chains are stitched by location at placement and put in order
again once the tree is built, by clock gate, then by leaf buffer, then by
location. Each chain keeps its flops and its ends. A shift link between flops
of one leaf needs no hold delay, and on the present layout the ordered chains
cut the tree stage's hold buffers from 5,222 to 643.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 1% inside the slice and 2% in the top. IR analysis takes 4 mW
for each tag macro, 3 mW for the page macro and 5 mW for the miss-list macro,
which is 24 mW per slice and 192 mW for the unit. The top is fed at points on its
M9 straps on a regular grid that stands for the SoC's bumps, given in the
integration notes.

Budgets
-------

Slice port budgets
~~~~~~~~~~~~~~~~~~

The period is 1111 ps, of which 35 ps are setup uncertainty, so 1076 ps are
shared between the top and the slice on every path across the slice edge.
Port delays count from the mean clock arrival at the registers, so the tree
latencies of both levels cancel.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the slice
     - Derivation
   * - ``in_*``, ``rp_gnt``, ``sh_req_ready``, ``sh_cpl_*``, ``cfg_*`` (inputs)
     - 65% (722 ps)
     - the top's claim bus register (60 ps), the eight-way bus select
       (100 ps) and about 250 um of repeated spine wire (150 ps), with the
       rest kept for the ``in_ready`` gate and wire that do not repeat
   * - ``out_*``, ``sh_req_data``, ``cfg_done``, ``cfg_rdata``, ``cfg_idle``
     - 65%
     - spine wire, the two-of-eight FIFO write select and setup in the top
   * - ``in_ready``, ``rp_req``, ``rp_full``, ``sh_req_valid``
     - 81% (900 ps)
     - ``in_ready`` gates the valid and grant of a registered claim in the
       same cycle, and ``sh_req_valid`` feeds the arbiter, so they leave the
       slice straight from a register. The top registers ``rp_req`` and
       ``rp_full`` before its allocator uses them
   * - ``rst_n``
     - 36%
     - from the spine register beside the slice
   * - ``test_mode``, ``scan_en``
     - 10%
     - they reach every flop and clock gate

The top is then left 1076 - 176 - 354 = 546 ps from a slice's request output
back to its grant input, so it uses those requests only as late qualifiers of
its grants. Inputs are driven by a ``BUFx2_ASAP7_75t_L`` spine repeater and
outputs see 10 fF, about 40 um of spine wire and the next repeater.

Reset ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``rst_n``, ``presetn``
     - Derivation
   * - ``func``
     - one main period from the pin, no hold check
     - asserted asynchronously and released through the two-stage
       synchronizers
   * - ``shift``
     - 50% (5 ns) against each clock, at least 0 ps after the edge
     - the tester's timing of the scan inputs, since the test mode bypasses
       the synchronizers
   * - none (flow)
     - 0% against each clock at the main period
     - no looser than ``func``, and keeps the removal checks of ``shift``

Sizes
~~~~~

The customer's trial estimate put the top's crossbars, arbiters and registers
near 14,000 cells. The plan raised that to about 20,000, because the issue
windows (about 1,900 flops) and the response FIFOs (about 3,600 flops) that
the latency and throughput targets need are registers. The synthesized top
is 2.3 times that, and the counts below are now the planned size of the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - slice cells at ``PMT_ENTRIES`` = 32
     - 26,000 (ceiling 52,000)
     - 27,076 synthesized, 31,596 after routing (``slice-10``)
   * - top cells, slices apart
     - 14,000 (customer), about 20,000 (plan), ceiling 28,000
     - 46,572 synthesized (``top-16``), 59,406 after routing (``top-15``)

.. list-table:: Top cells by unit
   :header-rows: 1

   * - Unit
     - Synthesized, ``top-16``
     - Synthesized, ``top-15``
     - Routed, ``top-15``
   * - issue windows
     - 2,043
     - 2,096
     - 2,057
   * - response FIFOs
     - 21,572
     - 21,809
     - 19,390
   * - allocator and claim buses
     - 13,410
     - 12,617
     - 10,675
   * - admission
     - 3,558
     - 3,372
     - 3,246
   * - answer lanes
     - 958
     - 959
     - 935
   * - APB bridge and configuration registers
     - 1,810
     - 1,793
     - 1,651
   * - port registers
     - 1,088
     - 1,088
     - 1,088
   * - other (shading arbiter, completion router, reset synchronizers)
     - 2,133
     - 2,190
     - 2,076
   * - clock tree
     -
     -
     - 1,976
   * - port buffers
     -
     -
     - 645
   * - hold buffers
     -
     -
     - 5,387
   * - repair buffers and clones
     -
     -
     - 10,280
   * - total
     - 46,572
     - 45,924
     - 59,406

``top-16`` is the present RTL (commit ``6e85b3f``), and ``top-15`` the RTL
before the allocator's shorter claim path (commit ``f2bea13``), whose routed
database is the latest. ``make cells-by-unit`` counts them
(``flow/handoff/cells_by_unit.py``), the routed column from the netlist that
``make handoff`` writes from the final database, without fill and taps.
Registers and clock gates are counted by their names in the RTL. Every other
gate is counted with the unit whose registers and output pins its fan-out
reaches most. A select is therefore counted with the registers that it loads,
so the answer lanes' selects of the eight slices fall to the response FIFOs'
slots and the claim buses' selects into the slices to the allocator. The port
registers are the registers alone, 91 beside each request port and 181 cells
of the head and spare beside each response port, and the logic in front of
them is counted with the window or FIFO that holds them. The cells that the
flow adds after synthesis are counted by the names that its stages give them.

The response FIFOs and the allocator with its claim buses hold three quarters
of the top. Routing adds 18,288 cells, mostly repair and hold buffers, while
the units lose 4,806, because only 4 of the 4,818 buffers that synthesis left
are still there after routing.

``PMT_ENTRIES`` stays at 32. Each entry costs about 300 cells, so 28 entries
would come nearer to 26,000 cells, but admission lets no slice hold more quads
than it has entries, and a smaller table would lower the workload's rate, which
is already below its goal. A quad that merges into a miss stays counted for 50
to 150 cycles. With the present limits the workload gives 3,664 quads per 1000
cycles on seed 1. With the per-cluster cap of the earlier admission raised out
of reach and its latency limits removed, it gave 3,906 on average over seeds 1
to 31, with hits of up to 13 cycles.
