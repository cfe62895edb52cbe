bench-2: mutants and coverage at both levels
============================================

The mutation check and the coverage check were run at the top and, for the
first time, at the slice. The slice is tested where it stands, in all eight
copies, by the top's testbench. Its bench list held the workload alone and now
holds all eleven runs, because the workload never fails a completion, reads
``DROPPED`` or starts a clear.

The figures are from ``signoff run`` with ``--only mutants`` or ``--only
coverage`` on this revision, pinned to two cores, unless a line says otherwise.

Mutants at the slice
--------------------

With the workload alone the slice caught 20 of 30 mutants in the draw over all
modules and 13 of 20 in control logic, which fails both bars. Replayed against
the check's own mutant models, the other ten runs caught four more over all
modules and one more in control logic, which left the first bar two short. The
remaining survivors sat in single entries of the
pending-miss table: a wanted rate that an entry lowers wrongly or keeps at an
even value (entries 3, 5, 7 and 25), and a list head that a walk of one cluster
overwrites for the other clusters (entries 26 and 29). Only the entries that a
full table leaves at the top had ever taken merges, and always from the cluster
that allocated them.

The ``full_table`` run now ends with a step that fills the table of each slice
with held misses, learns each key's entry from its shading request, merges a
quad of a second cluster into one group of eight entries, and fails those
entries. The request that follows must ask the page rate merged with the
requested and the merged rates. Slices 0 to 3 ask 3 and merge 2 on both axes,
and slices 4 to 7 ask 1 and merge 0 along x and 3 along y, so every entry
number lowers its wanted rate from an odd value in one slice and keeps an odd
value against a coarser merge in another. The new check failed on each of the
four rate mutants (for example ``slice 3 entry 25 key 0822f: request after a
failure asks 3/2, wanted rate is 2/2``), and the two head mutants
answered a quad that was not open.

.. list-table::
   :header-rows: 1

   * - Slice bench
     - All modules
     - Control logic
   * - workload alone
     - 20 of 30
     - 13 of 20
   * - eleven runs (replayed, not a sign-off run)
     - 24 of 30
     - 14 of 20
   * - eleven runs, with the entry step
     - 26 of 30
     - 18 of 20

The survivors are not seen at the ports:

* The clear flag ``clear_pending`` left out of ``cfg_idle``. The top drains
  every slice before it writes ``CLEAR``, so the flag is set for one cycle
  only, and the drain's quiet count of four cycles covers it.
* The clock of one entry's allocation fields inverted. Those fields are then
  loaded half a cycle early with the same values, which are already stable. It
  is a clock fault that timing analysis judges, not the testbench.
* The enable of tag way 3 held high. The way is then read in idle cycles, but a
  write still needs its own write enable, and the compare stage reads the data
  only in the cycle after a lookup's read.
* One bit of the free-word index lost for words 32 to 63 and 96 to 116 of the
  miss list. The per-cluster cap keeps at most 32 requesters in a slice, and the
  lowest free word is always taken, so no word above 31 is ever used.
* ``out_valid`` left out of the resolve stage's idle flag. An answer leaves the
  output register in the next cycle, well inside the drain's quiet count.
* Entry 24 taken as having sent its request before it did. The specification
  states two rules here. The completion rule takes a completion only for an
  entry that has sent its request, while the reset rule takes a stale completion
  whenever an entry of the same number waits for the same key. A request held in
  the top's arbiter for want of a credit has left the entry but not the unit,
  so no test was written until the specification settles which rule holds.

Mutants at the top
------------------

The draw at the top caught 24 of 30 mutants over all modules, two short of the
bar, and 19 of 20 in control logic, before and after the entry step. None of
its survivors changes what the ports show within the bench's limits:

* ``DROPPED`` of slice 1 compared with bit 13 held high, so the count stops at
  57,343. A scratch copy of the bench that sent 57,400 dropped completions to
  slice 1 caught it (``DROPPED[1]: register 024 reads 0000dfff, expected
  0000e038``). One completion arrives per cycle and the bench simulates about
  4,800 cycles a second, so that run alone took 11.9 s, and 11.6 s on the
  unmutated design, where it passed. The mutation check stops a run after
  12 s, the eleven runs already take 26 s of the 40 s allowed, and a test of
  the saturation itself needs 65,536 drops.
* The allocator's starvation counter never counting, so that replays take only
  slots that no quad wants, and the walker's round-robin pointer in slice 3
  held to clusters 0 and 3. Both change only when a replay is answered. The
  specification gives a miss no latency bound and leaves the order of
  responses free. As bench-1 found, replays already wait out full hit traffic
  to their slice on the unmutated design.
* Word 119 of the miss list of slice 2 marked in use from reset. The
  per-cluster cap keeps at most 32 requesters in a slice and the lowest free
  word is always taken, so no word above 31 is used.
* User bit 10 of the page word of slice 6 written as 0. A read returns slice
  0's copy, and the user bits have no other effect.
* The drain condition ``quiet_q == 3'd4`` inverted where it sets ``target_q``.
  Every drain spends at least four cycles with the count below four, which
  already set ``target_q`` to all slices, so the register holds the same value.
  The equivalence proof did not finish within its minute.
* In control logic, the walker's ``launch_addr`` loaded from the list link in
  every cycle without a pick. It is read only in the cycle after a pick or a
  held chain, which load it in both forms.

Two of these are equivalent designs that the proof did not settle, and one
needs a run longer than the check allows. A shorter form of the two RTL
conditions would let the proof replace them.

Coverage
--------

Coverage had not been measured before. Both levels pass the bar of 90% of
lines and of branches.

.. list-table::
   :header-rows: 1

   * - Level and runs
     - Lines
     - Branches
   * - ``afu_top``, eleven runs
     - 99.4% (1,252 of 1,259)
     - 98.9% (565 of 571)
   * - ``afu_slice``, workload alone
     - 96.6% (570 of 590)
     - 93.0% (266 of 286)
   * - ``afu_slice``, eleven runs
     - 99.0% (584 of 590)
     - 98.6% (282 of 286)

No stimulus within the specification reaches what is left, so nothing was
added for it:

* the ``default`` arms of complete state decodes in ``afu_pmt_entry``,
  ``afu_apb_bridge_p`` and ``afu_top_regs``,
* the upper clamp of ``afu_texel_offset``, which the specification shows can
  never act,
* the reset input of ``afu_sync``, tied high in every instance,
* the bypass of ``afu_reset_sync``, taken only with ``test_mode`` high,
* a request still high when the ``clk`` side of the APB bridge leaves reset.
  With ``rst_n`` low for its minimum of 40 ns, the ``pclk`` side sees the reset
  after two ``pclk`` edges and drops its request about 10 ns before the
  release.

These could be written as coverage exclusions in the sign-off configurations,
each with the reason above.

Bench time
----------

The eleven runs took 25.8 s together (``rtl_simulation_s`` of the last bench
check), against the limit of 40 s. The entry step lengthened ``full_table``
from 2,626 to 8,080 cycles, or from 0.6 s to 1.8 s. Every run still passes on
the unmutated design.
