sdc-2: shift-mode reset constraints that sign-off's timing and constrained check both accept
=============================================================================================

The run judges the top's constraints of commit ``2e53b79`` in two ways. Sign-off's
early run reads them on ``top-18``'s placed database (the present RTL) for the
``sdc``, ``constrained`` and ``exceptions`` checks. Sign-off's timing reads
them on ``top-15``'s final database with ``slice-10``'s views
(``slice10-views``, the views that ``top-15``'s own sign-off run used). No
layout was made again. Every session ran on one core, one top-level session
at a time, from a private folder of links to each run's files.

Commands, with ``build/top18/afu_top`` and ``build/afu_top`` holding links to
``top-18``'s and ``top-15``'s files and ``SLICE10_VIEWS`` standing for
``slice-10``'s views::

   signoff run signoff/afu_top.toml -j 1 --early build/top18/afu_top/placed.odb \
     --out build/signoff/early -D build=build/top18/afu_top -D slice_views=SLICE10_VIEWS
   signoff run signoff/afu_top.toml -j 1 --only timing --out build/signoff/top_timing \
     -D slice_views=SLICE10_VIEWS

Cause
-----

``top-15``'s sign-off run missed shift removal at every corner and shift setup
at SS, both from the constraints::

   setup/shift/SS   fail -0.21277 ns, rst_n to u_apb_bridge_p.u_sync.sync_stage1[0]$_DFF_P_/D
   removal/shift/SS fail -0.056424 ns, rst_n to u_reset_sync_clk.sync_stage1$_DFF_PN0_/RESETN

The one-period crossing bound of ``func`` (1,111 ps, ignoring clock latency)
applied in ``shift`` too. ``rst_n`` had one budget, against ``clk``, although in
test mode it also reaches the ``pclk`` side's synchronizer of the main reset,
and ``presetn`` had one against ``pclk``, although it also reaches the ``clk``
side's synchronizer of the APB reset. The path from ``rst_n`` into the
``pclk`` synchronizer was therefore a crossing, and the input delay carries
the reference register's clock latency (651.7 ps at SS), which left about
460 ps of the bound for the tester and the wire. ``sdc-1`` gave each reset
the tester's budget against both clocks and cut the paths from each budget to
the other clock's flops with false paths. Those false paths also removed the
crossing bound, so the early run's ``constrained`` check found paths between
the clocks with no bound at all, and the constraints were withdrawn.

Fix
---

In ``shift`` each reset takes the scan inputs' budget, half the shift period
and at least 0 ps after the edge, against both clocks. Every flop then sees
the budget of its own clock with setup and hold or removal, and the other
clock's budget with a setup check within the shift period. The crossing bound
of one main period now applies outside ``shift`` only. In ``shift`` the tester
runs both clocks at 10 ns with their rising edges together, so a path between
them is timed within the shift period like any other path. The bound can't
simply grow to the shift period, because the specification's longest
``set_max_delay`` is one main period, which is what stopped ``sdc-1``'s first
version. The hold checks between the clocks stay cut in every mode, outside
``shift`` because the clocks have no phase relation and in ``shift`` because
only the synchronizers capture across them while shifting. No false path was
added, and ``func`` reads the same exceptions as before.

The flow reads the constraints without a mode. There the resets now take no
time outside at the main period against both clocks, in place of the ``func``
bound and its hold cut, so that the hold repair sees the removal checks of
``shift``.

The plan's section on clocks, resets and modes, its reset ports under the
budgets, and the interface specification's resets now state this, with the
resets' minimum length in test mode (the functional numbers of edges, four of
``pclk`` and 36 of ``clk``).

Results
-------

The early run passes every check that it makes, as it did before the change::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
         pass crossings/shift: every path between clocks is timed or bounded
         pass port_hold: 0 ports are timed against a clock for setup, with hold cut
   PASS  sdc          23 of 23 items passed
   figures: timed_endpoints=38692 exceptions=9 excepted_endpoints=271 max_delays_ns=1.111

In sign-off's timing every ``func`` figure is unchanged, and shift setup is met
at every corner. The worst shift setup path is now the budget of ``presetn``
against ``clk`` into a ``pclk`` register, where the tester's 5 ns and the
``clk`` reference register's latency (651.7 ps) meet a ``pclk`` edge with
86 ps of insertion::

   setup/shift/SS: 4.1644 ns, presetn to u_apb_bridge_p.state_q[0]$_DFF_P_/D
   removal/shift/SS: -0.056424 ns, rst_n to u_reset_sync_clk.sync_stage1$_DFF_PN0_/RESETN; 4 of 4 endpoints miss

.. list-table::
   :header-rows: 1

   * - Check, ``top-15`` sign-off timing
     - Before (``top-15`` sign-off run, same constraints as ``main``)
     - After (commit ``2e53b79``)
   * - func setup at SS, TT, FF
     - -243.3 ps (1,783 endpoints), -116.3 ps (457), -52.7 ps (286)
     - same
   * - func output setup at SS, TT, FF
     - -196.6 ps (267), -73.1 ps (51), +4.8 ps
     - same
   * - func hold at SS, TT, FF
     - +10.0, +11.0, +5.7 ps
     - same
   * - func recovery at SS, TT, FF (``presetn``)
     - +1,084.8, +1,093.3, +1,097.4 ps
     - same
   * - shift setup at SS, TT, FF
     - -212.8, +14.7, +145.5 ps (``rst_n`` into the ``pclk`` synchronizer)
     - +4,164.4, +4,386.0, +4,512.1 ps
   * - shift recovery at SS, TT, FF
     - +9,342.1, +9,380.1, +9,401.6 ps
     - +4,366.1, +4,522.1, +4,612.6 ps
   * - shift removal at SS, TT, FF
     - -56.4, -47.2, -42.7 ps (4 of 4 endpoints)
     - same (no layout change)
   * - shift hold at SS, TT, FF
     - +10.0, +11.0, +2.0 ps
     - same
   * - early run on ``top-18``: ``sdc``, ``constrained``, ``exceptions``
     - pass, 328 excepted endpoints
     - pass, 271 excepted endpoints

Removal at the reset synchronizers
----------------------------------

The removal miss is met only by delay on the reset path. At SS, ``rst_n``
changes at the reference register's early arrival (570.2 ps, a window register
behind a clock gate) and reaches the synchronizer through one input buffer
(41.0 ps), while the synchronizer's late arrival is 627.2 ps and its removal
time 32.4 ps, with 8 ps of hold uncertainty. The 5% derates on about 600 ps of
insertion at both ends make most of the gap. ``presetn`` misses by 11.6 ps at
its synchronizer in the same way, on a ``pclk`` tree of about 90 ps.

The cause is that the flow read the resets with the ``func`` exceptions, which
hold no removal check, so its hold repair never saw these paths. The
constraints' flow mode now shows them.

The tree stage's hold repair was run again on a copy of ``top-15``'s tree
database (``cts_tree.odb``, placement wires, slow and fast corners in one
session as the flow loads them) with the constraints' flow mode, the stage's
own command (``repair_timing -hold -hold_margin 15 -setup_margin 0``) and every
net held except those on the resets' paths. It added 8 buffers, six on
``rst_n`` and two on ``presetn``, about 190 ps on ``rst_n`` at the slow
corner::

   input external delay  607.8
   hold23473, hold23471, hold23474, input22042, hold23475, hold23472, hold23476
   u_reset_sync_clk.sync_stage1$_DFF_PN0_/RESETN  805.5 arrival, 723.0 required, 82.4 slack

The same view also shows the hold checks that each reset now has against the
other clock's synchronizer, and the reset's path through the test-mode bypass,
both met after the repair. The constraints were then read again in ``shift``
in the same session.

.. list-table::
   :header-rows: 1

   * - Flow view, slow and fast
     - Before the repair
     - After, flow mode
     - After, ``shift``
   * - ``rst_n`` into ``u_reset_sync_clk``, removal
     - -71.6, -55.8 ps
     - +82.4, +18.1 ps
     - +75.5, +20.7 ps
   * - ``presetn`` into ``u_reset_sync_pclk``, removal
     - -7.9, -9.5 ps
     - +44.5, +15.6 ps
     - +45.1, +16.2 ps
   * - ``presetn`` (``clk`` budget) into ``u_apb_bridge_c.u_sync``, hold
     - +28.3, -6.1 ps
     - +80.2, +17.6 ps
     -
   * - ``rst_n`` into ``top_reset_n`` through the bypass, hold
     - +24.9, -8.7 ps
     - +151.2, +48.2 ps
     -

The flow view reads the removal 15 ps worse than sign-off at SS (-71.6
against -56.4 ps on the routed database), so the flow's margin of 15 ps
leaves sign-off some room. In the ``shift`` reading of that session only the
minimum checks are quoted, because exceptions read in one mode stay in the
session when the constraints are read in another.

Flat timing
-----------

The flat timing script was run in ``shift`` at SS on ``top-15``'s final
netlist and SPEF with ``slice-10``'s, as in ``sdc-1``::

   FLAT_MODE=shift FLAT_CORNER=SS FLAT_TOP_SPEF=T/afu_top/final.spef \
     FLAT_SLICE_SPEF=S/afu_slice/final.spef FLAT_TOP_NETLIST=T/checks/afu_top.v \
     FLAT_SLICE_NETLIST=T/checks/afu_slice.v sta -threads 1 scripts/flat_timing.tcl

It agrees with sign-off on every reset path. It fails on the removal miss
alone::

   FLAT shift SS: setup WNS 355.4 ps TNS 0.0 ps, hold WNS -65.6 ps TNS -154.0 ps (extracted)
   FLAT FAIL: shift SS misses timing

.. list-table::
   :header-rows: 1

   * - ``shift`` at SS
     - Flat
     - Sign-off (top alone)
   * - worst setup
     - +355.4 ps, ``scan_en`` into ``u_slice_7``'s clock gate
     - +4,164.4 ps (sign-off holds ``scan_en`` at 1)
   * - ``presetn`` (``clk`` budget) into ``u_apb_bridge_p.state_q[0]``
     - +4,180.1 ps
     - +4,164.4 ps
   * - ``rst_n`` into ``u_reset_sync_clk``, removal
     - -65.6 ps
     - -56.4 ps

The flat run leaves ``scan_en`` free with the tester's budget, so its worst
setup is that input and not a reset. The removal reads 9 ps worse than
sign-off, as in ``sdc-1``. The script's parasitics rule found no loaded driver
without parasitics on the full netlists (5,455 unannotated drivers, none with
a load), which ``sdc-1`` had tried on a small netlist only.

The flow's own check of each stage (``flow/top/check.tcl``) was also run on
``top-18``'s placed database in ``shift`` and in the flow mode, and passes in
both::

   constraints: every endpoint and port is timed

Flow changes this record asks for
---------------------------------

* No flow script changes. The tree and global-route stages read the
  constraints' flow mode after the tree and repair hold on it, so the top must
  be run again from the tree stage (``make top-cts`` onwards) with the
  constraints of this record. Its hold repair then pads both resets into their
  synchronizers, as in the trial above. Note that the flow mode also bounds
  ``rst_n``'s path through the test-mode bypass into the ``pclk`` synchronizer
  by one main period from the ``clk`` reference register, which limits the
  padding. That path had +91.4 ps at the slow corner after the trial's
  repair.
* ``flow/top/settings.tcl`` still names ``rst_n`` and ``presetn`` as inputs
  that a ``set_max_delay`` bounds in place of an input delay. That holds in
  ``func`` only. The check that reads the list passes either way.

Not done
--------

* No layout was made with these constraints, so the removal misses of
  -56.4, -47.2 and -42.7 ps stand on ``top-15`` until the top is run again
  from its tree stage. The trial above ran on placement wires with every other
  net held, and its buffers were not timed by sign-off.
* Only the early run and sign-off's timing group were run, not a whole
  sign-off run.
* Flat timing was run in ``shift`` at SS only. Flat ``func`` at any corner and
  ``shift`` at TT and FF were not run.
* The resets' minimum length in test mode is derived from the functional
  numbers of edges and was not simulated. The testbench has no test-mode reset
  run.
* The integration notes still give the resets 500 ps on their own clock in
  ``shift`` and list the shift setup miss among the open items. They, the
  README's flat timing row and the pending rows for slack and flat timing
  quote the figures from before this record and are not changed here.
