bench-3: retry rate, gate-level start and the slice's mutants
==============================================================

The testbench was changed in four places on the RTL of the previous record,
and the slice's post-tree netlist was simulated at gate level for the first
time on the present slice RTL. The RTL itself was not changed. Figures are
from ``signoff run`` on cores pinned to five, except where a line names the
testbench binary alone.

Rate of a retried request
-------------------------

Random seeds outside the bench's own set failed on the rate of a shading
request. On the present RTL the failing seeds are 17 and 18 of the 40 random
seeds, and seeds 13, 23 and 37 of the earlier record pass::

   ERROR cycle 1633: shading request for key 0825e asks rate 0/0, open quads and page give 2/3

The interface specification settles it in its section on shading requests and
completions: after a failed completion "each requester of its entry is looked
up again as a new quad, with the entry's wanted rate as its finest requested
rate". In seed 17 entry 7 of slice 2 took merges at 0/2 and 1/0 and failed,
so its wanted rate was 0/0. The merged quads were answered through a later
entry, and one requester was looked up again only after that entry had
retired. It missed and allocated with the wanted rate that it carried, while
the bench formed the rate from quads still open. The bench was wrong.

Each open quad now carries the set of rates that it may bring into a lookup:
its own finest rate, and after a failed completion of an entry that it may
belong to, every wanted rate that the entry can have (its requested rate
lowered per axis by some of the open quads of the key). A request must ask the
page rate merged with one carried rate of one open quad. This is stricter than
the former rule, which took any pair of open quads, and it takes the retried
requesters of an entry whose lowering quads have left. With the carried rates
left out, the check fails on seeds 17 and 18, for example ``asks rate 0/0, the
page and the open quads allow 2/3``. Random seeds 1 to 40 now pass, and seeds
21 to 25 of eight other runs fail only on the known 12-cycle hit (pages seed
23).

Gate-level start of the slice
-----------------------------

The bench already holds ``rst_n`` low from time 0. The variable is declared
low and raised 40.213 ns later, after both resets have had their minimum
length. The failure comes before any statement of the bench runs. The
immediate assertion on ``cfg_done`` in ``afu_top_regs`` is gated by the
synchronized reset, and the flops of the reset synchronizer hold their random
start value until the first edge of ``clk``, because their asynchronous clear
acts on a falling edge of ``rst_n`` and a reset held low from time 0 has none.
A probe on the RTL with a random start showed the gate high while the pin was
low::

   probe settle t=0 rst_n(sync)=1 cfg_done=01111111 target_q=10001100
   [0] %Error: afu_top_regs.sv:241: Assertion failed in afu_top_tb.dut.u_top_regs

The same happens on the RTL alone from random starts, where assertions in
the walker also fail at the first edge on the slices' reset, which comes
through two registers of the spine. A deferred ``assert final`` is evaluated
at the same point by Verilator and does not help, and no bench change can
reach the internal flops. The assertion must wait for a first reset, which is
a change of the RTL and was not made.

A post-tree netlist of the present slice (``write_verilog`` of the clock-tree
database) was run through the gate-level check with a trial configuration
outside the repository. All eleven runs failed from two random starts and all
ones on that assertion. With a trial copy of ``afu_reset_sync`` whose output
is also held low by the pin while it is low, all eleven runs passed from three
random starts and all ones (44 runs, 176 s). With only the assertion of
``afu_top_regs`` taken out of a trial copy, every run failed at time 0 on the
next one, the count checks in ``afu_admission``, which have the same gate. The
change is therefore needed wherever an assertion of the top trusts the
synchronized reset, not in one module. The trial copy of the synchronizer is
not a proposed fix, because it puts a combinational path from the pin into
every flop's reset.

Mutants of the slice
--------------------

The new survivor was the failed flag of entry 31 held at 1 in the candidate
of cluster 2 in the walker. The walker then walks a list of cluster 2 in
entry 31 while the entry still waits for its completion. No run ever merged a
quad of cluster 2 into entry 31, because the wanted-rate step of
``full_table`` merged one other cluster into each entry. That step now merges
all three other clusters into every entry of its group of eight, after each of
them has been answered for six of its own misses outside the group, and it
checks that all four requesters of each entry are still open before the
failed completion. The specification answers a merged quad only once its
completion arrives. On a copy of the walker with the mutant, the run failed
with ``slice 3 entry 31 key 0825f: 3 of its 4 requesters open before its
completion`` and with an answer where none was allowed yet.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - slice, all modules
     - 25 of 30
     - 26 of 30
   * - slice, control logic
     - 18 of 20
     - 19 of 20
   * - top, all modules
     - 24 of 30
     - 24 of 30
   * - top, control logic
     - 19 of 20
     - 20 of 20

The slice's remaining survivors are not seen at the ports of the unit:

* ``clear_pending`` left out of ``cfg_idle`` and ``out_valid`` left out of
  the resolve stage's idle flag. The top reads ``cfg_idle`` only in its drain,
  whose quiet count of four cycles covers either flag.
* The clock of entry 24's allocation fields inverted. The fields then load at
  the falling edge with the values that the next rising edge would load, and
  in that half cycle only the key compare reads them, which already takes the
  key of stage 4 for the touched entry.
* The enable of tag way 3 held high. The macro then reads in cycles without a
  lookup, and its data is used only in the cycle after a lookup's read.
* One bit of the free-word index lost for words above 31. The cap of eight
  quads per cluster and slice keeps at most 32 requesters in a miss list, and
  the lowest free word is always taken.

Mutants of the top
------------------

The top's draw on the present RTL has new survivors in the answer slots and
in admission, which are being reworked, so no test was added for them:

* Bit 0 of the stored answer's age held at 1 in the response FIFO of
  cluster 2. A stored answer then wins against a new answer of a quad taken
  one cycle earlier. The specification lets the older answer leave first only
  among answers that are waiting, and the ports do not show when an answer
  starts to wait, so only the hit bound can catch it.
* ``ready_q`` of cluster 1 inverted in the load estimate of admission. The
  stall run now keeps the stalled port open for 400 cycles with its FIFO and
  window full. On a copy with the mutant the slowest hit of that run went from
  9 to 11 cycles, still within the bound.

While a test for the admission mutant was sought, a new run ``hot_slice``
found hits over the bound on the unmutated RTL. Every cluster sends hits
spread over the slices for 200 cycles and then hits of slice 3 alone for 100
cycles, four times, with every port ready. At each change the admission lets
three quads of every cluster into slice 3 in three consecutive cycles, and the
last of the twelve waits for its slice::

   ERROR cycle 1064: cluster 2 id 20d2 key 08093: hit took 12 cycles (accepted at 1051)
   ERROR cycle 1068: cluster 2 id 20d3 key 1807f: hit took 15 cycles (accepted at 1052)
   3232 hits timed, from 6 to 15 cycles

The interface specification holds every hit to 11 cycles while its port stays
ready, so this is a fault of the top's admission. Admission guesses the
slice of a quad that it cannot see yet from the cluster's last two quads, and
after spread traffic the guess is likely to take the first quads of the burst
as spread. The ``one_slice`` run does not show it, because its quads of slice
3 follow shading of slice 3 alone. The run takes
0.65 s. It is kept out of the bench's list until admission bounds the case,
because the mutation check needs every run to pass on the unmutated design.

The others are as in the bench-2 record: ``DROPPED`` saturation of slice 1,
a miss-list word of slice 2 never freed, the drain condition that sets
``target_q``, and a page user bit written as 0 in slice 6.

Bench time
----------

.. list-table::
   :header-rows: 1

   * - Bench
     - ``rtl_simulation_s``
   * - eleven runs, before
     - 27.6 s
   * - eleven runs, after
     - 28.0 and 30.1 s in two runs (24.6 and 27.2 s in the slice's)

The wanted-rate step lengthened ``full_table`` and the stall recovery
lengthened ``stall``. Every run passes at both levels.

Coverage still passes at both levels, with 99.5% of lines and 99.0% of
branches at the top and 99.0% and 98.6% at the slice.

Not run: the gate-level check on a routed slice database (there is none) and
the top's gate-level check.
