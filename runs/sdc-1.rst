sdc-1: shift-mode resets, flat against hierarchical timing, and the top's hold buffers
=====================================================================================

The run judges ``top-15``'s final database and SPEF (top RTL of commit
``f2bea13``) with ``slice-10``'s final database, SPEF and views, under the
constraints, views and flat timing script of this record. No layout was made
again. Every session ran on one core, one top-level session at a time.

Commands, with ``T`` and ``S`` standing for ``top-15``'s and ``slice-10``'s
build folders::

   FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_SPEF=T/afu_top/final.spef \
     FLAT_SLICE_SPEF=S/afu_slice/final.spef FLAT_TOP_NETLIST=T/checks/afu_top.v \
     FLAT_SLICE_NETLIST=T/checks/afu_slice.v sta -threads 1 scripts/flat_timing.tcl
   signoff run signoff/afu_top.toml -j 1 --only timing --out build/signoff/top_timing \
     -D slice_views=SLICE_VIEWS_TOP15

where ``build/afu_top`` held links to ``top-15``'s files, and
``SLICE_VIEWS_TOP15`` are ``slice-10``'s views written by
``flow/slice/views.tcl`` with ``VIEW_CLOCK_SLEW`` at ``top-15``'s edges
(202, 195 and 188 ps at SS, TT and FF).

Shift mode
----------

``top-15``'s sign-off run failed three checks in ``shift``::

   removal/shift/SS fail -0.056424 ns, rst_n to u_reset_sync_clk.sync_stage1$_DFF_PN0_/RESETN
   setup/shift/SS   fail -0.21277 ns, rst_n to u_apb_bridge_p.u_sync.sync_stage1[0]$_DFF_P_/D

and the flat run failed shift setup by 4.39 ns on ``scan_en`` into the ``pclk``
chain's scan enables. All three came from the constraints. The one-period
bound of the crossings between ``clk`` and ``pclk`` (1,111 ps) applied in
``shift`` too, and it counts from the reference register's clock latency
(651.7 ps) that an input delay carries, so a port of ``clk`` that reaches a
``pclk`` flop had 460 ps in all. ``rst_n`` had one budget, 500 ps against
``clk``, although it also reaches the ``pclk`` side's synchronizer of the main
reset, and ``presetn`` the ``clk`` side's synchronizer of the APB reset.

Each reset now takes the tester's budget of the scan inputs, half the shift
period and at least 0 ps after the edge, against both clocks, and each budget
times only the flops of its own clock: the paths from the budget against
``clk`` to ``pclk``'s flops, and the reverse, are false paths through the pins
that the reset pin drives. The flat run does the same for the free
``scan_en``.

A first version bounded the crossings by one period of the mode instead (10 ns
in ``shift``). Its sign-off run (below) met shift setup but failed ``sdc``,
since the specification's longest ``set_max_delay`` is one main period::

   FAIL  sdc          22 of 23 items passed
         fail limits/shift: set_max_delay: 10 (at most 1.111)

The bound is 1,111 ps again in every mode. The version with the false paths
was timed in the flat run and in the top alone, not by a sign-off run. Both of
those read the removal 9 ps worse than sign-off (-65.6 against -56.4 ps),
because with ``scan_en`` held at 1 OpenSTA stops the clock at every clock gate
while the constraints pick their reference, which is then an ungated register.

The removal check is met only by delay. ``rst_n`` changes at the reference
register's early arrival (570.2 ps at SS) and reaches the synchronizer through
one input buffer (41 ps), while the synchronizer's late arrival is 627.2 ps and
its removal time 32.4 ps. The 5% derates on 600 ps of insertion at both ends
make most of the gap, and an input delay with a reference pin gets no credit
for the shared trunk. The flow read the resets with the ``func`` exceptions,
which hold no removal check, so its hold repair never saw the path. The flow
mode now gives both resets no time outside at the main period against both
clocks. On ``top-15``'s tree database (``cts_tree.odb``, placement wires) the
flow's own view then shows the check::

   slow  rst_n    u_reset_sync_clk.sync_stage1$_DFF_PN0_/RESETN   -71.6 ps
   slow  presetn  u_reset_sync_pclk.sync_stage1$_DFF_PN0_/RESETN   -7.9 ps

The tree stage's hold repair was then tried on a copy of that session, with
every net but those into the synchronizers' reset pins held untouched
(``repair_timing -hold -hold_margin 15``). It added 8 hold buffers, six on
``rst_n`` and two on ``presetn``::

   u_reset_sync_clk.sync_stage1$_DFF_PN0_/RESETN    -71.59 ps before, +18.61 ps after
   u_reset_sync_pclk.sync_stage1$_DFF_PN0_/RESETN    -9.55 ps before, +16.84 ps after

Reading the constraints again in ``shift`` after that repair crashed openroad
(signal 11 in ``ExceptionThru::matches``) while the false paths above named the
reset pins' nets, and a flat ``shift`` run whose false paths named
``scan_en``'s net stopped with a segmentation fault (its stack was not
printed). Both now name the pins that the port drives.

.. list-table::
   :header-rows: 1

   * - ``shift``
     - Before
     - After
   * - sign-off removal at SS, TT, FF (``rst_n``)
     - -56.4, -47.2, -42.7 ps
     - -56.4, -47.2, -42.7 ps (no layout change yet)
   * - sign-off setup at SS, TT, FF
     - -212.8, +14.7, +145.5 ps (``rst_n`` into the ``pclk`` synchronizer)
     - +4,120.1, +4,363.5, +4,501.9 ps (first version, 10 ns bound)
   * - top alone at SS, final constraints (openroad, as sign-off reads it)
     - 
     - setup +888.7 ps, ``rst_n`` into the ``pclk`` synchronizer +4,779.2 ps,
       removal -65.6 ps
   * - flat setup at SS, TT, FF
     - -4,387.2, -4,235.6, -4,156.4 ps (``scan_en``)
     - +355.4 ps at SS (TT and FF not run)
   * - flat hold at SS, TT, FF
     - -88.5, -56.2, -37.4 ps
     - -65.6 ps at SS (removal, ``rst_n``)

Flat against hierarchical timing
--------------------------------

The port budgets count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks among all registers of the design it is given. The
flat run gave it the unit, five sixths of whose registers are the slices', and
it picked ``u_slice_4/u_word_map.free_map[98]`` at 536.5 ps (early, SS) where
the top alone picks a window register at 570.2 ps. The flat run now holds the
slices' clock pins at 0 while it reads the constraints, so that the reference
is picked among the top's registers as in the top's sign-off, and lets them go
again before timing.

.. list-table::
   :header-rows: 1

   * - ``func``
     - Flat before
     - Flat after
     - Top alone (sign-off, before and after)
   * - setup at SS
     - -241.5 ps
     - -243.3 ps
     - -243.3 ps
   * - hold at SS
     - -23.3 ps (``q2_req_data[14]``)
     - +8.5 ps (inside ``u_slice_7``)
     - +10.0 ps
   * - setup at FF
     - -53.4 ps
     - -52.7 ps
     - -52.7 ps
   * - hold at FF
     - met
     - +0.0 ps (inside ``u_slice_7``)
     - +5.7 ps

The top's own sign-off figures in ``func`` did not move with the constraints
or with the views at ``top-15``'s edge (1,777 setup endpoints miss at SS
against 1,783). The flat run now also prints the clock arrivals. At SS the top's registers see
611.0 ps on average and the slices' 561.1 to 568.8 ps, 47.1 ps earlier; at FF
361.3 and 362.7 ps. The top alone puts the slice clock pins at 280.8 to
287.9 ps at SS with edges of 197 to 208 ps, because one ``BUFx12`` drives four
slice pins over the spine. Behind the pin the slices' registers sit 280.7 ps
later at SS and 167.8 ps at FF (``u_slice_0``). The top's tree balanced the
slices against 294.8 and 170.8 ps, the slice's own report, which drives the
pin from a ``BUFx2_ASAP7_75t_L``. The slice views, written without a driving
cell but with an ideal edge, gave 251.0 and 154.2 ps.

.. list-table::
   :header-rows: 1

   * - Insertion behind the slice clock pin
     - SS
     - FF
   * - flat timing of ``top-15`` (``u_slice_0``)
     - 280.7 ps
     - 167.8 ps
   * - slice alone, ``BUFx2_ASAP7_75t_L`` at the pin (flow's figure)
     - 294.8 ps
     - 170.8 ps
   * - slice views, ideal edge (``slice-10``'s)
     - 251.0 ps
     - 154.2 ps
   * - slice views at ``top-15``'s edge (202, 188 ps)
     - 281.1 ps
     - 168.6 ps
   * - slice views at the edges of the plan (40, 25 ps)
     - 260.8 ps
     - 157.9 ps

The views were written again from ``slice-10``'s final database with the
committed script before the change, and equal ``slice10-views`` byte for
byte, so they had no driving cell. Their ideal edge made ``in_valid``'s hold
constraint 61.7 ps at SS, against 94.7 ps at ``top-15``'s edge. On three
paths across the slice edge at FF:

.. list-table::
   :header-rows: 1

   * - Path, ``func`` FF
     - Flat
     - Top alone, ideal-edge views
     - Top alone, views at ``top-15``'s edge
   * - ``u_allocator.bus_valid[1]`` into ``u_slice_0`` ``in_valid``, setup
     - 614.8 ps
     - 633.9 ps
     - 650.8 ps
   * - ``u_allocator.bus_slice[16]`` into ``in_valid``, hold
     - 202.2 ps
     - 221.3 ps
     - 204.5 ps
   * - ``u_slice_0`` ``sh_req_data[10]`` into the arbiter, hold
     - 47.6 ps
     - 45.2 ps
     - 58.1 ps

The edge brings hold into a slice to within 2.3 ps of flat timing, where the
ideal edge read it 19.1 ps better. The other two paths differ for two more
reasons. The views' input constraints are single values, taken with an ideal
edge at the data pin as well, while ``in_valid`` arrives at 168 ps at SS on
``top-15``, so setup into a slice reads 19 to 36 ps better than flat timing. On
the output path flat timing drives ``u_slice_0/output348`` into 1.7 fF in
22.3 ps, where the slice alone sees its own wire to the pin and 38.9 ps. Flat
timing thus lacks the slice's half of that net, and reads hold from a slice
worse than it is by about that difference. ``report_parasitic_annotation``
does not show it. It lists 5,455 drivers without parasitics, but those are the
unread inputs and the trees' dummy loads, which drive nothing::

   unannotated: apb_paddr[0]
   unannotated: u_slice_0/clkload0/Y
   FLAT shift FF: 975 drivers unannotated in the top
   FLAT shift FF: 4480 drivers unannotated inside a slice

The flat run now fails on any unannotated driver that has a load, and prints
the count of the others. Its last full run (shift SS) still counted the dummy
loads' unconnected outputs as loaded (5,260 of 5,455). The corrected count was
tried on a small netlist only. Stitching the two halves of each net across the slice
edge was not done, so the flat figures of paths that leave a slice are not to
be trusted to better than about 15 ps.

Hold buffers
------------

The tree stage added 4,539 hold buffers and the route stage 848. Each was
traced in ``final.odb`` through buffers and gates to the flops, ports and slice
pins on either side of it.

.. list-table::
   :header-rows: 1

   * - Launch and capture
     - Tree
     - Route
   * - scan link between two clock gates' branches, or a branch and the
       ungated tree (3,506 of 5,330 links padded)
     - 3,904
     - 366
   * - scan link between two leaves of one branch (492 of 2,541)
     - 475
     - 34
   * - scan link within one leaf (3 of 729)
     - 3
     - 0
   * - slice ``sh_req_data`` into the arbiter's gated registers
     - 96
     - 398
   * - slice ``rp_req``, ``rp_full``, ``sh_req_valid`` into ungated registers
     - 0
     - 44
   * - APB inputs
     - 36
     - 0
   * - functional paths between the top's registers
     - 10
     - 6
   * - ``scan_en``, ``scan_in``, synchronizers
     - 15
     - 0
   * - quad request and response ports
     - 0
     - 0

On the tree database before its repair, with the flow's constraints (this
record's flow mode) and placement wires, 3,933 endpoints have less than the
tree stage's 15 ps margin at SS or FF (the stage's own log found 3,919 with the
earlier constraints), and 509 of them less than 0. Scan links are 4,307 of the
4,490 endpoint and corner pairs under the margin and 572 of those under 0.

Three causes account for the padding, none of them the port budgets:

* The chains were stitched by location before the tree, so 7,871 of the top's
  8,600 scan links join flops on different leaves and 5,330 join different
  clock gates' branches. Between two leaves the derates act on the clock path
  below the shared buffer, and no margin is left for ``QN`` straight into
  ``SI``. Chains ordered after the tree by clock gate, then by leaf, would
  cross between branches once per gate and leave few links to pad.
* The tree stage repairs to a 15 ps hold margin on placement wires, and 87% of
  the endpoints that it padded had 0 ps or more. The route stage repairs again
  on the global route's wires.
* The slices' outputs arrive early at the arbiter, because the slices'
  registers are 47.1 ps early at SS against a tree balanced to 294.8 ps, and
  because the views' ideal edge placed the outputs earlier still. A tree
  balanced against the insertion that flat timing sees, and views at the edge
  that the top delivers, remove that cause.

Flow changes this record asks for
---------------------------------

* Constraints: none beyond reading this record's constraints again. The hold
  repair then pads ``rst_n`` and ``presetn`` into the reset synchronizers.
* Tree: drive each slice clock pin with edges no slower than 40, 30 and 25 ps
  at SS, TT and FF (the plan's table), and balance the spine against the
  insertion of the views at that edge (260.8, 195.4 and 157.9 ps) in place of
  ``slice_insertion`` (294.8 and 170.8 ps). Measured after routing, the slices
  stood 47.1 ps early at SS and 1.4 ps late at FF, since the slice branch is
  mostly wire and the spine's delay buffers scale with the corner.
* Scan: order the top's chains after the tree by clock gate and leaf.
* Hold margin: the tree stage's 15 ps has no reason recorded. In ``func``
  flat timing and the top alone now agree exactly on the worst setup at SS and
  FF and within 1.5 ps on the worst hold at SS, so the margin need not cover a
  difference between them.

Not done
--------

No layout was made with these constraints, so the removal misses stand on
``top-15`` until the top is repaired again. Sign-off was run on the first
version of the constraints only, so its ``sdc``, ``constrained`` and
``exceptions`` checks on the final version, with the cuts on the resets, were
not run. The flat ``func`` TT and ``shift`` TT and FF runs were not
repeated. The two halves of nets across the
slice edge were not stitched, so flat timing of paths that leave a slice is
not trusted. The three boundary paths above were compared at FF only. The
views at the plan's edges were not used by any top run.

Outcome
-------

The shift-mode reset constraints above were withdrawn before they landed. The
top's early sign-off on the synthesized netlist fails its ``constrained``
check with them::

   FAIL  constrained  18 of 19 items passed
     fail crossings/shift: clk to pclk: no bound on the paths to
       u_apb_bridge_p.apb_pready$_SDFF_PN0_/D, ... and 12 more; pclk to clk: no
       bound on the paths to top_reset_n$_DFF_P_/D, ... and 8 more

Each reset's budget is kept to its own clock's flops by a false path through
the reset's loads towards the other clock, and a false path overrides the
crossing bound, so the check finds crossings with no bound at all. The
constraints, and the plan's and the interface specification's text on them,
are those before this record again, so shift setup from ``rst_n`` and the
removal at the reset synchronizers stay open as listed. The flat timing
script (reference register, clock printout, parasitics rule) and the slice
views at the delivered clock edge stay. A bound that the check accepts for a
reset that reaches both clocks' flops in shift is still to be found, for
example a separate bound on each reset's paths into the other clock's flops in
place of the false paths.
