Interface specification
=======================

hornfels-afu answers texel-address lookups for the four shader clusters of the
headset GPU. This document gives everything that is visible at the pins of
``afu_top`` and at the boundary of each ``afu_slice``, and the outcome of every
case in which requests meet on one tile, entry, macro or register. A reference
model and a testbench can be written from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 900 MHz (1.111 ns)
   * - ``pclk``
     - in
     - APB clock, 100 MHz (10 ns), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - Main reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``pclk``

Every port except ``pclk``, ``presetn`` and the ``apb_*`` ports is sampled and
driven on the rising edge of ``clk``. The ``apb_*`` ports belong to ``pclk``.

Quad request port
-----------------

Each cluster ``c`` (0 to 3) has a valid/ready request port. A quad is
transferred on a rising edge of ``clk`` at which ``q<c>_req_valid`` and
``q<c>_req_ready`` are both high. ``q<c>_req_ready`` is a register output and
never depends on ``q<c>_req_valid`` or the data in the same cycle. Once
``q<c>_req_valid`` is high it must stay high, with the data unchanged, until
the transfer.

.. list-table:: ``q<c>_req_data[127:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``id``
     - Returned unchanged in the response
   * - 23:16
     - ``page``
     - Atlas page
   * - 29:24
     - ``tile_x``
     - Tile column inside the page
   * - 35:30
     - ``tile_y``
     - Tile row inside the page
   * - 58:36
     - pixel 0
     - Pixel field, see below
   * - 81:59
     - pixel 1
     -
   * - 104:82
     - pixel 2
     -
   * - 127:105
     - pixel 3
     -

.. list-table:: Pixel field (23 bits, bit 0 at the field's lowest bit)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``valid``
     - The pixel needs an address
   * - 2:1
     - ``rate_x``
     - Requested shading rate along x, log2 of texels per shaded texel (0 to 3)
   * - 4:3
     - ``rate_y``
     - Requested shading rate along y
   * - 13:5
     - ``u``
     - Sample column inside the tile, unsigned 3.6 fixed point, in texels
   * - 22:14
     - ``v``
     - Sample row inside the tile

Only ``u[8:5]`` and ``v[8:5]`` are read, which is the position to half a
texel. The 40 bits ``u[4:0]`` and ``v[4:0]`` of the four pixels are unread by
design. A lower rate value is a finer rate. A pixel whose ``valid`` is low has
its ``rate_x`` and ``rate_y`` ignored.

Quad response port
------------------

Each cluster has a valid/ready response port with the usual rules. A response
is transferred at a rising edge of ``clk`` at which ``q<c>_rsp_valid`` and
``q<c>_rsp_ready`` are both high. ``q<c>_rsp_valid`` stays high with the data
unchanged until the transfer. Responses leave in any order, and the ``id``
matches a response to its request. Every accepted quad gets exactly one
response on its own cluster's port.

.. list-table:: ``q<c>_rsp_data[111:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``id`` of the request
   * - 39:16
     - address of pixel 0
   * - 63:40
     - address of pixel 1
   * - 87:64
     - address of pixel 2
   * - 111:88
     - address of pixel 3

.. list-table:: Texel address (24 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 23:18
     - physical page
   * - 17:9
     - texel row in the physical page
   * - 8:0
     - texel column in the physical page

Lookup key and slice hash
-------------------------

The lookup key is 20 bits wide. Bits 19:12 are the ``page``. Bits 11:0 are the
tile column and row interleaved in Morton order, column bit 0 lowest:
``key[2i] = tile_x[i]`` and ``key[2i+1] = tile_y[i]`` for ``i`` from 0 to 5.

The key is read as a polynomial over GF(2), with bit ``i`` the coefficient of
``x^i``, and reduced modulo the primitive polynomial
``P(x) = x^11 + x^2 + 1`` in the polynomial basis ("Multiplier circuits over
GF(2^m)", section 2.2.1). The remainder ``r[10:0]`` gives

.. list-table::
   :header-rows: 1

   * - Figure
     - Bits
   * - slice number
     - ``{r[2] ^ r[3], r[1], r[0]}``
   * - set number
     - ``r[10:3]``
   * - tag
     - ``key[19:11]``

Key bits 10:0 appear in the remainder unchanged, XORed with terms from the
upper nine bits only. Every aligned block of 4 by 2 or 2 by 4 tiles of one
page therefore covers all eight slices, and the key is recovered exactly from
slice, set and tag.

Physical page table
-------------------

The page table has one 32-bit word for each of the 256 atlas pages.

.. list-table:: Page word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``resident``
     - The page is mapped
   * - 2:1
     - ``rate_x``
     - Page shading rate along x
   * - 4:3
     - ``rate_y``
     - Page shading rate along y
   * - 10:5
     - ``ppage``
     - Physical page
   * - 31:11
     - ``user``
     - Stored and read back, no effect

Every slice holds a copy. A write through APB updates all eight copies before
the APB access completes. A read returns slice 0's copy.

Lookup
------

Each tile that has been shaded for the current frame is held in one of four
ways of its slice's set, with its tag, the rate at which it was shaded and the
frame epoch of the shading. A quad **hits** when one way of its set has
``valid`` high, an equal tag and an epoch equal to the current ``EPOCH``, the
page word has ``resident`` high, and no pending-miss entry holds the key (see
below). A hit is answered from the way's stored rate and the page word's
``ppage``.

The **finest requested rate** of a quad is, per axis, the smallest ``rate``
among its valid pixels, or 3 when no pixel is valid.

Texel address
~~~~~~~~~~~~~

Each valid pixel is answered with the upper-left texel of its bilinear
footprint at the tile's rate ``(rx, ry)``, clamped to the tile. Along x, with
``h = u[8:5]`` (the position in half texels, 0 to 15),

``t = floor((h - 2^rx) / 2^(rx+1))``, ``col = tile_x * 8 + max(t, 0)``

and alike along y with ``v``, ``ry`` and ``tile_y`` for ``row``. Only the
lower clamp can take effect, because ``t`` never exceeds ``(8 >> rx) - 1``. A coarse tile
occupies the upper-left corner of its 8 by 8 slot. The pixel's address is
``{ppage, row, col}``. An invalid pixel's address is zero.

Miss and merge
~~~~~~~~~~~~~~

Each slice has a pending-miss table (PMT) of ``PMT_ENTRIES`` entries (32 in
this revision). A quad that does not hit, and whose key is in no entry,
**allocates** an entry and causes one shading request. A quad whose key is in
an entry that is waiting for its completion **merges** into that entry, even if
its tag compare would have hit, and causes no shading request. The quad is
answered once the completion arrives. A quad whose key is in an entry whose
completion has arrived with status 0 is answered from that entry's rate and
physical page, like a replay. Until the entry's replays start, such a quad
joins its cluster's list of the entry as a merge does. Once they have started
it is answered at once, because a list that the walker may be reading is
never extended.

Quads for one key always reach the same slice, and that slice serves them one
at a time in the order in which it takes them. A quad sees every entry that
was allocated, merged into, filled or retired by the quads and completions
before it.

The entry records, at allocation, the key, the current ``EPOCH``, the page
word's ``ppage`` and ``resident``, and the **requested rate**: per axis the
finer of the page word's rate and the allocating quad's finest requested rate.
Each merge lowers the entry's **wanted rate** (which starts equal to the
requested rate) to the finer of itself and the merging quad's finest requested
rate. Revision A uses the wanted rate only for the rate of a replay sent
through lookup.

Shading request and completion
------------------------------

.. list-table:: Shading ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sh_req_valid``
     - out
     - One request in this cycle
   * - ``sh_req_data[63:0]``
     - out
     - The request
   * - ``sh_req_credit``
     - in
     - One credit returned in this cycle
   * - ``sh_cpl_valid``
     - in
     - One completion in this cycle
   * - ``sh_cpl_data[31:0]``
     - in
     - The completion

``sh_req_valid`` is high for one cycle per request and only while the unit
holds a credit, which it then spends. Each cycle with ``sh_req_credit`` high
returns one credit. A credit returned in cycle k counts from the edge that ends
cycle k + 1, and a spent credit stops counting at the edge that starts its
request's cycle of ``sh_req_valid``. The unit holds at most 15 credits. A
credit returned in cycle k is lost only if the count is 15 in cycle k + 1 and
no request starts at the edge that ends that cycle, so a return that meets a
spend is kept. Requests from the eight slices are sent round-robin.
Within a slice the entries that wait to send take turns: the next request
comes from the first waiting entry above the entry that sent last, after the
highest entry from entry 0 again. An entry therefore sends its request after
at most ``PMT_ENTRIES - 1`` (31) other requests of its slice, whatever the
slice allocates meanwhile.

.. list-table:: ``sh_req_data[63:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - slice number
   * - 8:3
     - entry number
   * - 28:9
     - key
   * - 30:29
     - requested ``rate_x``
   * - 32:31
     - requested ``rate_y``
   * - 38:33
     - ``ppage`` read at the miss
   * - 39
     - ``resident`` read at the miss
   * - 59:40
     - ``EPOCH`` at allocation
   * - 63:60
     - reserved, driven as zero

.. list-table:: ``sh_cpl_data[31:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - slice number of the request
   * - 8:3
     - entry number of the request
   * - 16:9
     - set number of the request's key
   * - 25:17
     - tag of the request's key
   * - 27:26
     - shaded ``rate_x``
   * - 29:28
     - shaded ``rate_y``
   * - 31:30
     - status: 0 shaded, 1 failed, 2 and 3 reserved and treated as failed

The scheduler shades a resident page's tile into the physical page that the
request names. For a request whose ``resident`` bit is 0, software must map the
page through APB before the scheduler sends the completion, and the unit
answers in the physical page that the page table holds when the completion is
taken.

Completions reach the slices in the order in which they arrive, two cycles
after the pins. A slice makes the tag fill of a taken completion in a cycle
in which no claim can reach it, or in a fill turn (see throughput and latency
below). The tag of a completion with status 0 is written within 775 cycles
of its arrival at the pins, and the first requester of its entry in each
cluster whose ``q<c>_rsp_ready`` stays high is granted its replay within
706,000 cycles, however many quads its slice is offered.
A quad reaches stage 4 four cycles or more after its transfer, so a
completion that arrives while a quad of its key is on its way there is taken
before or after that quad, and the outcome of either order is allowed.

A completion is taken only when its entry number is below ``PMT_ENTRIES``, the
entry is waiting for a completion and has sent its request, and set and tag
equal the entry's key. Any other completion is dropped and counted in that
slice's ``DROPPED`` register. A completion with status 0 marks its entry
filled. The slice then writes the way chosen at allocation, which leaves out
the ways that other pending entries of the set will write (see below), so that
the fill does not overwrite the key of another miss that is still waiting. It
writes ``valid``, the tag, the completion's rate and the epoch recorded at
allocation, and replays every merged requester with the completion's rate and
the entry's physical page. Filled entries write their tags in turn, in the same
order as the shading requests, so an entry writes its tag after at most
``PMT_ENTRIES - 1`` other fills of its slice. Before the replays the unit never
answers any quad of that key from a tag of an older shading. A completion with
any other status writes no tag, and each requester of its entry is looked up
again as a new quad, with the entry's wanted rate as its finest requested rate.
Such an entry no longer takes merges, and it is free for allocation no later
than the cycle in which its last requester reaches stage 4 again, so that this
requester can always allocate.
Any other entry retires in the cycle in which its last replay leaves stage 4.

Software must not change the ``ppage`` of a resident page until the next
epoch change or clear, because tags already filled in that page would then be
answered in the new page.

The way is chosen from the quad's tag read in stage 3, the cycle before its
stage 4, and the entry records it at allocation. An entry is **pending** from
its allocation until its tag fill has passed stage 4, or until a completion
with a status other than 0 is taken for it. A way of the set is **taken** when
an entry of the same set that is pending in that cycle will write it, or when
the quad of the same set then in stage 4 missed its tags and chose it, whether
that quad allocates or merges. The way chosen is, in order of preference:

#. the way that holds the key's tag with the current epoch, even when it is
   taken, because a second way with the same key and epoch would also hit,
#. a way that is not taken and holds the key's tag with an older epoch,
#. a way that is not taken and has ``valid`` low or an older epoch, the lowest
   first,
#. a pseudo-random way that is not taken,
#. a pseudo-random way, when all four ways are taken.

Two pending misses of one set therefore share a way only in two cases: all
four ways were taken at the later allocation, or the earlier miss had chosen
the later key's current way pseudo-randomly. The later fill then wins, and the
other key misses again at its next lookup. Every answer stays right, because
replays are answered from their entry. At most one way holds a key with the
current epoch. A key can also remain in a way of an older epoch, which never
hits.

Replay
~~~~~~

A replay is answered from its entry's filled rate and physical page, with the
requester's own ``u``, ``v`` and pixel ``valid`` bits, not from a tag compare
or a new page read, so that neither a later eviction nor a page-table write in
flight changes its answer.

The walker serves the clusters round-robin, passing over a cluster whose replay
queue is full. For each cluster it walks the first entry with requesters of that
cluster above the entry that it walked last for the cluster, after the highest
entry from entry 0 again. A walk moves at least one requester into the queue
and stops when the queue is full. The requesters of a filled entry for cluster
``c`` therefore start to move after at most ``PMT_ENTRIES - 1`` (31) walks of
other entries for cluster ``c``, however many misses the slice takes
meanwhile. The same holds for the requesters of a failed entry, which are looked
up again.

Configuration registers (APB)
-----------------------------

The APB port follows the AMBA APB protocol with wait states and error
response. Accesses are 32-bit. ``apb_paddr[1:0]`` is ignored.

.. list-table:: APB ports
   :header-rows: 1

   * - Port
     - Direction
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``CONTROL``
     - read/write
     - bit 0 ``CLEAR``: writing 1 starts a tag clear, reads 1 until it ends.
       Bit 1 is reserved for the rate check of revision B and reads 0 in
       revision A. Other bits read 0.
   * - 0x004
     - ``EPOCH``
     - read/write
     - bits 19:0, the current frame epoch. A read returns the epoch in force.
   * - 0x008
     - ``STATUS``
     - read
     - bit 0: a clear or an epoch change is in progress. Bits 7:4: credits
       held.
   * - 0x020 + 4s
     - ``DROPPED[s]``
     - read
     - bits 15:0, completions dropped by slice ``s`` (0 to 7), saturating
   * - 0x400 + 4p
     - ``PAGE[p]``
     - read/write
     - page word of page ``p`` (0 to 255)

Other addresses read as zero and ignore writes. Bits that the table does not
name read 0, and writes to the read-only registers (``STATUS`` and
``DROPPED``) are ignored. A read of ``STATUS`` samples the credit count at one
``clk`` edge while the access is in the ``clk`` domain. ``apb_pslverr`` is high
only for an access made while the ``clk`` domain is in reset, which has no
effect.
Every access takes at least five ``pclk`` cycles, because it is carried into the
``clk`` domain by a four-phase handshake with held data.

A write to ``EPOCH`` or a 1 to ``CLEAR`` completes on APB without waiting. The
unit then stops accepting quads (every ``q<c>_req_ready`` low), waits until no
quad, replay or pending-miss entry is left in any slice or issue window, and
only then applies the new epoch or clears ``valid`` in all 256 sets of every
way (256 cycles). Quads are accepted again after that. A second write before
the first one takes effect replaces its value. So a quad of a new frame never
merges with a miss of an older frame, and a clear never races a fill.

A page-table write and a lookup of the same page meet in an order that is
free: a quad accepted before the APB access completes may see the old or the
new word, and a quad accepted after it sees the new word.

A write to ``EPOCH`` or ``CONTROL`` meets the quads around it in the same way.
An idle unit can apply the write, and take quads under it, before the write's
APB access completes. A quad accepted before the access completes may
therefore be served under the old or the new value, and a quad accepted after
it is served under the new.

Throughput and latency
----------------------

Each slice takes one quad, replay, tag fill or page-table access per cycle.
Each cluster port accepts up to one quad a cycle. A hit takes six cycles from
its request transfer to the first cycle of ``q<c>_rsp_valid`` when it waits for
nothing: no other quad is in an issue window, its cluster's ``q<c>_rsp_ready``
is high and its store holds no older answer, no page-table access or tag
clear is in progress, and it meets no service turn.

Tag fills and replays take a slot that a quad wants only in three service
turns, each one cycle long and once every 16 cycles. Counting the first
``clk`` edge after ``rst_n`` rises as edge 1, the fill turn is the cycle that
ends at edge 20 + 16n, the answer turn the cycle that ends at edge 10 + 16n
and the replay turn the cycle that ends at edge 12 + 16n, for every n >= 0.
In the fill turn every slice with a filled entry makes a tag fill, which holds
a claim that meets it for one cycle. In the answer turn, or in the first cycle
after it in which its port registers have room, every response store that
holds a replay's answer sends it ahead of the quads' answers. In the
replay turn each cluster grants one replay to a slice even when quads want
that slice. A hit that waits for nothing else therefore takes seven cycles
when the fill turn or the replay turn ends at the edge after its transfer, or
the answer turn ends at the sixth edge after it.

A hit whose cluster holds ``q<c>_rsp_ready`` high from the transfer to the
answer is answered at most 42 cycles after its transfer, for any traffic, tag
fills, replays and page-table accesses included (the plan's section on the hit
latency bound derives it). A miss has no bound.

Quads of one cluster for one slice enter that slice in the order of their
transfer. Among quads of different clusters for one slice, the quad transferred
earliest enters first, where each quad's age is counted in cycles from its
transfer up to 31, so quads transferred at one edge, and quads that have waited
31 cycles or more, are of equal age. Quads of equal age enter in turn: the
first in the order ``c + 1``, ``c + 2``,
``c + 3``, ``c`` (modulo 4) enters, where ``c`` is the cluster of the last quad
that entered that slice (cluster 0 is first after a main reset). Tag fills,
page-table accesses and replays leave the turn where it is. A quad takes part
only while its cluster offers it. A cluster offers the oldest and the second
oldest of its quads that are first of the cluster for their slice, the second
only while its response store has room for two more answers. A quad that has
waited 31 cycles and stays offered therefore enters its slice after at most one
quad of each other cluster.

A store has room for eight answers once every quad of its cluster has been
answered. A hit whose only wait is an older quad of its own cluster for another
slice is offered as the second quad, and while its store has room for two more
answers it takes six cycles, one more when it meets a service turn, and one
more when the older quad is answered in the cycle before it.

Admission
~~~~~~~~~

The counts below are kept for each cluster and slice, from the transfer of a
quad to its answer. A quad waiting on a miss or in a replay queue stays
counted. A quad transferred at the last edge counts in its own slice, and one
that may transfer at this edge counts in every slice. An answer leaves the
counts one cycle after it leaves the slice.

``q<c>_req_ready`` is low while any of these holds:

* the cluster's issue window could be full, taking a transfer at this edge as
  certain and the claims of this cycle as not yet made,
* every slot of cluster ``c``'s response store is reserved for a claimed quad
  and both registers beside the pins hold an answer,
* some slice has more than six quads of all clusters waiting in the issue
  windows,
* cluster ``c`` sent its last two quads to one slice, and the quads of every
  cluster waiting in the issue windows for that slice would be more than five,
  counting one more from each cluster that did the same and a second from each
  of those whose port is open in this cycle. This guess lapses once it has held
  the port low for 15 consecutive cycles. Closing the port removes its own
  second count, so the port may open again in the next cycle, and on an idle
  unit ``q<c>_req_ready`` may alternate for as long as the guess stands,
* cluster ``c`` holds ``3 * PMT_ENTRIES / 8`` quads (12) in some slice,
* fewer than four more quads fit in some slice, which holds ``PMT_ENTRIES``
  quads of all clusters, and the port is not the one chosen below,
* an epoch change or clear is in progress, or the ``clk`` domain is in reset or
  clearing its tags.

When one to three more quads fit in the fullest slice, one port is chosen among
the ports whose ``q<c>_req_valid`` was high in the cycle before and that meet
the other conditions. It is the first of them in the order ``t``, ``t + 1``,
``t + 2``, ``t + 3`` (modulo 4), where ``t`` follows the port chosen last in
this way (``t`` is 0 after a main reset), so waiting ports are chosen in turn.
No slice ever holds more quads than it has pending-miss entries, so every
admitted quad can always take an entry and a miss-list word as a miss without
waiting on a completion.

The answer condition takes effect only after ``q<c>_rsp_ready`` has been low,
while the response store still holds answers of quads taken earlier.

A merged quad is counted like any other. The slice boundary does not tell
whether a quad that left stage 4 without an answer allocated an entry or merged
into one, and an entry stays in use until the last of its requesters is
answered, so a merged quad of a stalled cluster can hold an entry that another
cluster allocated. Counting every quad inside as one entry is what bounds the
entries held.

A cluster whose ``q<c>_rsp_ready`` stays low stalls only itself, except that a
write that waits for the unit to empty (such as an epoch change or a clear)
waits until that cluster has taken enough answers for its quads and replays to
leave the issue windows and slices, and no port accepts quads meanwhile. Its
quads hold at most 12 of any slice's 32 pending-miss entries and 12 of its 128
miss-list words, the other clusters keep at least 20 entries, and replays of
other clusters pass it.

Rate and latency figures
~~~~~~~~~~~~~~~~~~~~~~~~

The peak rate is four quads a cycle at the pins, one on each port. Eight
slices serve them, so that the uneven share of quads that the hash gives each
slice in a short stretch of traffic seldom leaves a port waiting. The peak rate
is measured on warm tags: every tile that the traffic asks for is resident and
was shaded in the current epoch, so every quad hits.

The frame workload sends four foveated frames over the atlas square of the
resident pages 8, 9, 24 and 25. Tile (x, y), with x and y from 0 to 127, lies
in page 8 + 16 floor(y / 64) + floor(x / 64) at column x mod 64 and row
y mod 64. A frame holds the tiles within 9 tiles of its gaze point, finer near
it, and sends each of them 14 to 18 quads, the count drawn for each tile and
frame. The gaze point starts at tile (58, 67) and moves by -3 to 3 tiles
along each axis after each frame, and every frame after the first writes a new
``EPOCH``. The quads of a frame are ordered over all four ports together.
With the tiles numbered in raster order, quad n of tile t takes place
16 t + 64 n (ties by tile), so a new tile starts every 16 quads and is
revisited every 64 quads, and one quad in sixteen meets a tile that is not yet
shaded in the frame, as at the start of a real frame. The quads are dealt to
the ports four at a time, one to each port in a random order, and every
``q<c>_rsp_ready`` stays high. The scheduler holds 15 credits, returns each 1
to 4 cycles after its request and completes each request 24 to 48 cycles after
it. Every draw is uniform.

The peak traffic follows the frame workload in the same run and asks for the
tiles of its last frame. They are dealt from a shuffled deck that holds each
tile as often as that frame sent it, and a new deck is shuffled when one is
used up. The ports take from the deck in turn, port 0 first, each keeping two
quads ready, so every port offers a quad in every cycle with its
``q<c>_rsp_ready`` high.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured on
     - Definition
     - Limit
   * - ``quads_per_kcycle``
     - peak traffic, 20,000 cycles or more after a warm-up of 200
     - quads transferred at the four request ports per 1000 cycles
     - at least 3950
   * - ``max_hit_cycles``
     - the frame workload and the peak traffic after it, in one run
     - longest hit taken while its port's ``q<c>_rsp_ready`` was high, in
       cycles from its request transfer to the first cycle of its
       ``q<c>_rsp_valid``
     - at most 11
   * - ``frame_quads_per_kcycle``
     - frame workload
     - quads transferred per 1000 cycles, counted from the first to the last
       transfer of each frame
     - below the bound that follows
   * - ``first_answer_cycles``
     - frame workload
     - cycles from the first transfer of a frame to the first answer to one of
       its quads, the largest over the frames
     -

A quad of a new frame can be answered only after a tile of that frame has been
shaded, which takes the scheduler's own latency and the miss and replay paths.
In this revision the first answer leaves 47 to 71 cycles after the frame's
first transfer (seeds 1 to 40). A port sends at most one answer a cycle, so a
frame of ``N`` cycles whose first answer leaves after ``A`` cycles takes at
most ``4 (N - A) + H`` quads, where ``H`` is the number of quads still held in
the unit at its last transfer. With frames of about 1,100 cycles, ``A`` of
about 60 and ``H`` of a few dozen, the frame workload cannot exceed about 3,800
quads per 1000 cycles, so it does not measure the peak rate. A frame at 90 Hz
lasts ten million cycles at 900 MHz, so the wait for its first answers costs
the unit a negligible part of its rate.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does
   * - ``rst_n``
     - 40 ns (four ``pclk`` periods and 36 ``clk`` periods), with both clocks
       running
     - Empties every issue window, slice pipeline, pending-miss table, replay
       queue and response FIFO, and drops every quad and completion in flight.
       Sets ``EPOCH`` to 0, ``CONTROL`` to 0, ``DROPPED`` to 0 and the credit
       count to 0. After release it writes zero into every tag word and page
       word (256 cycles). An APB access in progress ends with
       ``apb_pslverr``.
   * - ``presetn``
     - 40 ns (four ``pclk`` periods), with both clocks running
     - Resets the APB side of the bridge. An access in progress is abandoned,
       and a page-table write already carried into the ``clk`` domain
       completes there. Nothing in the ``clk`` domain is reset.

The two resets may be asserted together or alone, in any cycle, including in
any cycle of an APB access. An APB access that reaches the ``clk`` domain
while the clear after a main reset runs is held in wait states until the
clear has ended.

Every ``q<c>_req_ready``, ``q<c>_rsp_valid`` and ``sh_req_valid`` is low
from the fall of ``rst_n``, without waiting for a ``clk`` edge, until the tag
and page clear after its release has ended (at most 270 ``clk`` cycles after
the release). ``sh_cpl_valid`` is ignored over the same time, and
``sh_req_credit`` until 8 cycles after the release. ``apb_pready`` and
``apb_pslverr`` are low from the fall of ``presetn`` until it rises. No port
therefore transfers anything at an edge at which the reset of its clock
domain is low. An APB access started in the first ``pclk`` cycle after
``presetn`` rises is served (with wait states). A quad offered in the first
cycle in which ``q<c>_req_ready`` is high is accepted.

After a main reset the unit holds no credits. The scheduler shares the main
reset, discards every request that it took before it, and returns its
credits by ``sh_req_credit`` pulses starting no earlier than 8 ``clk`` cycles
after ``rst_n`` rises. Credits are counted from then on, during the tag clear
too. The scheduler sends no
completion of a request from before the reset. A stale completion that still
arrives is judged like any other completion. It is dropped unless an entry of
the same number has sent its request for the same key and waits for a
completion, and in that case it is taken and its requesters may be answered
from the old shading. An entry counts as having sent its request once the
request has left the pending-miss table, which can be several cycles before it
appears on ``sh_req_data`` while the slice or the shading arbiter holds it for
lack of a credit. A stale completion that meets such an entry in that window
may therefore be taken or dropped.

The minimum low times above apply in functional mode. While ``test_mode`` is
high the reset synchronizers are bypassed, and each reset is sampled directly
by flops of both clocks (``rst_n`` also by the ``pclk`` side's synchronizer of
the main reset, ``presetn`` also by the ``clk`` side's synchronizer of the APB
reset). With ``scan_en`` low a reset must then stay low for at least as many
rising edges as in functional mode, four of ``pclk`` and 36 of ``clk``, which
is 360 ns with both clocks at 10 ns. While ``scan_en`` is high the scan flops
shift and no reset changes them. In scan shift mode the tester runs ``clk``
and ``pclk`` with their rising edges together and drives both resets as it
drives ``scan_in``. Each reset changes no earlier than that edge at the unit's
registers and is stable at most 5 ns (half the shift period) after it.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 1 in every test mode. Bypasses the reset synchronizers, so that
       ``rst_n`` and ``presetn`` reach the flops directly.
   * - ``scan_en``
     - in
     - 1 while shifting. Also the test enable of every clock gate.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - Chains ``4s`` to ``4s+3`` are in slice ``s``, chains 32 to 34 are the
       top's ``clk`` chains, chain 35 is the top's ``pclk`` chain.

In functional mode ``test_mode`` and ``scan_en`` are held at 0. In scan shift
mode both are 1 and ``clk`` and ``pclk`` run at 10 ns.

Slice boundary
--------------

The slice ``afu_slice`` has all of its ports on its south edge, which faces the
spine. Its ``rst_n`` is synchronous, and it has no parameter that the top sets.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock, and the top's synchronized reset, registered along the spine
   * - ``in_valid``
     - in
     - A quad enters stage 1 at this edge
   * - ``in_cluster[1:0]``
     - in
     - Its cluster
   * - ``in_key[19:0]``, ``in_set[7:0]``
     - in
     - Its key and set number
   * - ``in_id[15:0]``
     - in
     - Its ``id``
   * - ``in_pixel[51:0]``
     - in
     - Four 13-bit pixel fields ``{v[8:5], u[8:5], rate_y, rate_x, valid}``,
       pixel 0 lowest
   * - ``in_ready``
     - out
     - Registered. High when stage 1 can take a quad or a replay in the next
       cycle
   * - ``in_waiting``
     - in
     - No tag fill may start: a claim may reach the slice at the next edge (a
       quad for it waits in the window of a cluster with room for an answer,
       or one of its replays can be granted), and it is not the fill turn
   * - ``rp_req[3:0]``
     - out
     - Cluster ``c``'s replay queue holds a requester
   * - ``rp_full[3:0]``
     - out
     - Cluster ``c``'s replay queue holds two requesters, so that the top can
       grant it in two consecutive cycles
   * - ``rp_gnt[3:0]``
     - in
     - One-hot. The head of that replay queue enters stage 1 at this edge
   * - ``out_valid``
     - out
     - An answer for ``out_cluster``, for the top's response FIFO
   * - ``out_miss``
     - out
     - A claim of ``out_cluster`` left stage 4 without an answer
   * - ``out_cluster[1:0]``, ``out_data[111:0]``
     - out
     - Cluster and response
   * - ``sh_req_valid``, ``sh_req_ready``
     - out, in
     - Shading request handshake with the top's round-robin arbiter
   * - ``sh_req_data[56:0]``
     - out
     - Request bits 59:3
   * - ``sh_cpl_valid``, ``sh_cpl_data[28:0]``
     - in
     - Completion for this slice, bits 31:3
   * - ``cfg_valid``, ``cfg_write``
     - in
     - One configuration access
   * - ``cfg_addr[8:0]``, ``cfg_wdata[31:0]``
     - in
     - Bit 8 set: page word ``cfg_addr[7:0]``. Otherwise 0 ``CONTROL``,
       1 ``EPOCH``, 2 ``DROPPED``
   * - ``cfg_done``, ``cfg_rdata[31:0]``
     - out
     - The access has ended, with its read data
   * - ``cfg_idle``
     - out
     - No quad, replay, pending-miss entry or clear is in the slice
   * - ``test_mode``, ``scan_en``
     - in
     - As at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - The slice's four chains

The slice registers ``rst_n`` before it acts on it. Its outputs take their reset
values at the second rising edge at which ``rst_n`` is low, and the slice leaves
reset one cycle after the first edge at which ``rst_n`` is high again. The top
starts a configuration access only after ``cfg_done`` of the previous one.

``in_ready`` comes from a register. In a cycle in which it is low the top
drives neither ``in_valid`` nor ``rp_gnt``, and at most one of them is high in
any cycle. The slice lowers ``in_ready`` one cycle ahead of each tag fill and
page-table access, and while it clears its tags. It schedules a tag fill only
in a cycle in which ``in_waiting`` is low. Outside the fill turn no claim then
reaches it at the next edge, and in the fill turn a claim that meets the fill
is held for one cycle, as at a page-table access. The top reserves room in the
cluster's response FIFO for every claim, and releases it at ``out_valid`` or
``out_miss``. A slice gives at most one of ``out_valid`` and ``out_miss`` per
cycle, exactly one for each claim: a claim taken at edge N gives it in the cycle
after edge N+3.
