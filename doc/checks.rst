Project checks
==============

The sign-off command judges each level alone and does not trace scan chains.
Five checks of the project cover the rest: a shift through every scan chain
of both levels, a four-state simulation of the reset, timing across the slice
boundary with all eight slices in place, the floorplan targets of the top, and
the setup slack that the slice's compare and resolve stages keep for the ECO.
The skew at the port registers is left to the sign-off command, which measures
it at every level. They run on a placed or routed database
and are make targets in ``flow/checks.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Scripts
     - Passes when
   * - ``checks-scan-slice``, ``checks-scan-top``
     - ``scripts/scan_netlist.tcl``, ``scripts/scan_shift_check.sv`` and one
       testbench for each level
     - every chain returns the pattern after exactly its length in flops, with
       its inversions
   * - ``checks-reset``
     - ``scripts/reset_x_tb.sv``
     - no control output is unknown in any cycle after the release
   * - ``checks-flat``
     - ``scripts/flat_timing.tcl``
     - setup and hold are met in both modes at SS, TT and FF
   * - ``checks-targets``
     - ``scripts/check_targets.tcl``
     - channels, spine density, SLVT share and pin sides are within their
       targets
   * - ``checks-margin``
     - ``scripts/check_eco_margin.tcl``
     - the compare and resolve classes of the slice keep at least 60 ps of
       setup slack at SS on its extracted final database
   * - ``checks``
     - all of the above
     -

Every target reports a failure when its input is missing, a line cannot be read,
a tool stops or its time-out (``timeout``) ends the run. The databases are
read, never rebuilt. ``CHECKS_SLICE_DB`` and ``CHECKS_TOP_DB`` name them
(by default the placed slice and top), and ``CHECKS_CPUS`` names the cores
that the tools are pinned to. Each tool runs on one thread.

Scan shift
----------

``scripts/scan_netlist.tcl`` writes each level's netlist from its database,
without taps, fillers and decaps, and traces every chain from ``scan_in`` to
``scan_out`` through buffers and inverters. It writes the expected length and
inversion of each chain to a table and fails when a chain splits, loops, ends
on another port, or leaves one of the level's own scan flops out. It also fails
when a net carries the name of a port without being on it, because the written
netlist would then drive that port twice. At the top a
chain that enters a slice takes the length and inversion of that slice chain
from the slice's table.

The testbench holds ``test_mode``, ``scan_en`` and every reset at 1, runs
``clk`` and ``pclk`` together at 10 ns and leaves every functional input open,
so that a shift that depends on one of them shows as unknown values. A random
bit enters every chain in each cycle for the longest chain plus 256 cycles,
and each bit at ``scan_out`` is compared with the bit sent one chain length
earlier, inverted once for each inverting stage. The flops of SDFH cells have
only ``QN``, so a chain of odd length inverts. A failing chain is reported with
the delay and polarity at which the pattern does come out, if any.

Icarus (``iverilog -g2012``) simulates the netlist with cell models that Yosys
writes from the kit's Liberty functions (``scripts/cell_models.tcl``), a latch
model of each integrated clock gate, which Liberty leaves without a function,
and the project's macro models in ``rtl/macros``. The top's run is the whole
unit, the eight slices as their netlist, and takes about 20 minutes on one
core. The slice's run takes under a minute.

Reset in four states
--------------------

``scripts/reset_x_tb.sv`` starts the top with every flop and macro word unknown,
asserts ``rst_n`` and ``presetn`` together for their minimum of 40 ns with both
clocks running, and releases them. It then idles for 300 cycles through the tag
clear, makes APB writes and reads of the page table, ``STATUS`` and ``EPOCH``,
and sends twelve quads on every port while a scheduler model returns credits
and completions. Just ahead of every rising edge after the release it checks
that ``q<c>_req_ready``, ``q<c>_rsp_valid``, ``sh_req_valid``, ``apb_pready``
and ``apb_pslverr`` are 0 or 1, and that response, request and read data are
known whenever their valid is high. While the resets are asserted it checks the
values that the interface specification gives for the reset, 1 ps after the
fall and ahead of every rising edge.

Icarus cannot elaborate the RTL as written, because it rejects variable indices
into multi-dimensional packed arrays. The check therefore simulates the RTL as
Yosys reads it (``read_slang``, ``proc``, assertions removed, nothing mapped),
in which every ``if`` and ``case`` has become a multiplexer. An unknown
condition then gives an unknown result rather than taking the ``else`` branch,
so the check is more pessimistic than an RTL simulation.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's netlist with eight instances of the
slice's netlist in ``sta`` and times it with the top's constraints in one
session for each corner and mode (``SIGNOFF_MODE`` is ``func`` or ``shift``).
The slices' macros take the 10% derate of the slice constraints, because they
have a typical view only. In ``shift`` the case analysis on ``scan_en`` is
removed and the port is timed as a shift input, because OpenSTA passes no
clock edge through a clock gate whose ``SE`` is held at 1 and would leave every
gated register untimed. It takes the tester's budget against both clocks, each
budget kept to its own clock's flops.

The constraints pick the port budgets' reference register among the top's own
registers, with the slices' clock pins held while they are read, as the top's
sign-off does. Each run prints the mean clock arrival at the top's registers
and at each slice's, the edge at each slice clock pin and the slice's
insertion behind it.

``FLAT_TOP_SPEF`` and ``FLAT_SLICE_SPEF`` give the parasitics, with ``CORNER``
in the path standing for ``SS``, ``TT`` or ``FF``. The slice's file is read once
for each instance with ``-path``. Clocks then propagate. Without parasitics the
clocks are ideal and only the cells' delays are timed, which is the state before
routing. Each run prints setup and hold WNS and TNS and fails on any violation,
on a register without a clock, or on a driver with loads whose net carries no
parasitics or only part of them.

Targets
-------

``scripts/check_targets.tcl`` holds the top to the targets that the slice's
floorplan check (``scripts/check_floorplan.tcl``) holds the slice to. It
measures the widest channel between slices and
at the die edges (at most 12 um), the density of the top's cells in the spine
between the rows (at most 60%), the SLVT share of the top's logic cells and of
the whole unit with eight slices (at most 35%), and the pin sides: quad ports
on the south edge in cluster order from the west, shading and completion ports
on the north edge with ``clk`` within 5% of the die width from its centre, APB,
``pclk``, resets and test ports on the west edge, and every signal pin on M7
or below.

The slice's floorplan check holds the core to the outline frozen at RTL
freeze and the starting utilization to 50 to 52%. An item that fails while
``signoff/pending`` lists it as ``slice_NAME`` (for example
``slice_utilization``) is reported as open and does not fail the check, as the
sign-off command treats its own listed items.


ECO margin
----------

The plan keeps 60 ps of setup slack at the slow corner on the slice's compare
and resolve paths for the rate-check ECO. ``scripts/check_eco_margin.tcl``
reads the slice's database with its parasitics at SS (``CHECKS_SLICE_DB`` and
``FLAT_SLICE_SPEF``) and finds the worst path of two classes: the compare
class ends in the compare register (``u_lookup.s3_*``); the resolve class starts
in the compare register, a pending-miss entry or the resolve stage, and ends in
an entry (its registers and clock gates), the resolve stage or the miss-list
word map, so it also holds the completion check, which writes the entries.
These are the classes of run ``slice-3``. The check fails when either class is
under the bound (``ECO_MARGIN``, 60 ps), matches no register or has no timed
path, and when the database or the parasitics are missing. It was seen to fail
with ``ECO_MARGIN=100`` and with the parasitics missing on ``slice-9``'s final
database, where it passes at 60 ps (compare 264.8 ps, resolve 83.0 ps).


Allocator proof
---------------

The allocator's claim logic was rewritten for depth after RTL freeze, with
every output and register meant to stay as it was in every cycle.
``make formal`` proves that with SymbiYosys (``formal/allocator``, outside CI,
on ``FORMAL_CPUS``). The miter holds the allocator of ``rtl/top`` and a
reference copy of the allocator before the change (commit ``706fec4``) on
shared inputs. Both start from one free register state, and ``rst_n`` and every
other input are free in every cycle, with two exceptions that the issue windows
guarantee:

* the eligible entries of a cluster are in a strict order by ``entry_older``
  (never both or neither older, and transitive),
* the eligible entries of a cluster have different slices.

A window orders its valid entries by the cycle in which each reached its slot,
and an entry is eligible only when no older valid entry has its slice. The
allocator asserts both rules, so the testbench checks them in every run.

The clock gates of the payload registers are replaced by a plain clock in the
proof, so the payloads' selects are compared in every cycle. Their enable
comes from bus registers and ``in_ready``, which are compared as well.

The proof is split into nine runs. The first eight each prove one internal
point of the two designs in every cycle in which their registers agree, taking
the points before it as given: the offered quads, the winning quads, their
order, the bus loads, the swap, the kept claims, a one-hot slice on each bus,
and the claimed slices. The last proves every output and register equal in
every cycle with all points given. Each run ends by k-induction, and
induction over the cycles joins them. A run that does not end within 30
minutes fails. With the tie rule of the new allocator inverted, the run of the
winning quads fails in its first cycle, and with bus 0's kept claim in
``replay_claims`` the last run fails in its first cycle.
