Integration notes
=================

hornfels-afu is delivered as one hard block, ``afu_top``, which contains eight
placed copies of the hard block ``afu_slice``. The die is 373.68 by 439.02 um,
with signals on M2 to M7 and the power mesh on M8 and M9. The behaviour at
the pins is given in the interface specification.

The slice is signed off on the present RTL (run ``slice-13``), and the top
(run ``top-26``) is not, on the items under `Open items`_. ``make handoff``
wrote the views of ``slice-13`` and of the previous top, ``top-25``, at commit
``d26d509``, the base revision only; it has not been run on ``top-26``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins (cluster ``c`` = 0 to 3)
     - Edge
     - Layer
   * - quad request
     - ``q<c>_req_valid``, ``q<c>_req_ready``, ``q<c>_req_data[127:0]``
     - south, in cluster order from the west, each cluster in its own
       quarter of the edge
     - M7
   * - quad response
     - ``q<c>_rsp_valid``, ``q<c>_rsp_ready``, ``q<c>_rsp_data[111:0]``
     - south, beside the same cluster's request pins
     - M7
   * - shading request
     - ``sh_req_valid``, ``sh_req_credit``, ``sh_req_data[63:0]``
     - north, west of ``clk``
     - M7
   * - completion
     - ``sh_cpl_valid``, ``sh_cpl_data[31:0]``
     - north, east of ``clk``
     - M7
   * - main clock
     - ``clk``
     - north, at the centre
     - M7
   * - APB
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``
     - west, over the spine
     - M6
   * - main reset and test
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[35:0]``,
       ``scan_out[35:0]``
     - west, over the spine
     - M6

Every input meets a buffer at its pin, except ``clk`` and ``pclk``, which
meet the root of their tree. The unread inputs are ``apb_paddr[1:0]``,
``apb_penable`` and the 160 fraction bits ``u[4:0]`` and ``v[4:0]`` of the
quad requests, as the interface specification lists them. Bits 63:60 of
``sh_req_data`` are driven low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Where
     - Insertion from the pin, SS / TT / FF
   * - ``clk``
     - 1.111 ns (``func``), 10 ns (``shift``)
     - the spine's 8,542 registers, mean
     - 545.4 / 412.0 / 334.2 ps
   * - ``clk``
     -
     - the spine's registers, earliest to latest at SS
     - 516.3 to 583.7 ps
   * - ``clk``
     -
     - the slices' clock pins at SS, with the constraints' driver on ``clk``
     - 317.3 to 335.5 ps
   * - ``clk``
     -
     - the registers inside a slice, behind its pin, mean
     - 273.9 / 205.1 / 165.8 ps
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - the 92 registers that it clocks, mean
     - 61.7 / 47.2 / 38.9 ps

The figures inside a slice are the mean insertion that the slice's timing
views of run ``slice-12`` carry, with the edge that they assume at the pin.
The spine's figures are from the timing-model sessions of the hand-off of
``top-23``, with the clock pins driven ideally, as the timing models take
them. The slices' clock pins are from that run's final stage, with the
``BUFx2_ASAP7_75t_L`` driver of the constraints on ``clk``, which reads
593.6 ps at SS at the spine's registers.

The tree is balanced so that the spine's registers and the slices' registers
see one mean arrival. Both clocks were timed with an uncertainty of 35 ps for
setup and 8 ps for hold, which must cover the SoC's jitter and skew at the
block's pins. Only the
handshake request and acknowledge of the APB bridge cross between the clocks,
each through a two-stage synchronizer, and the data that goes with them is
held stable until the other side has seen them. ``pclk`` and ``clk`` may
therefore come from unrelated sources.

Port budgets
------------

The block was timed with the budgets below outside its pins, counted from the
mean clock arrival at its own registers, so that the tree's insertion cancels.
The SoC must meet the same budgets with its own registers' clock arrival
balanced to the block's mean insertion. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output loaded by 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block, input and output
     - Minimum
   * - ``q<c>_req_*``, ``q<c>_rsp_*``
     - 720 ps
     - 0 ps
   * - ``sh_req_*``, ``sh_cpl_*``
     - 500 ps
     - 0 ps
   * - ``apb_*``
     - 5 ns on ``pclk``
     - 0 ps
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - half the ``clk`` period
     - 0 ps
   * - ``scan_in[35]``, ``scan_out[35]``
     - 5 ns on ``pclk``
     - 0 ps
   * - ``rst_n``, ``presetn`` (``func``)
     - asynchronous, at most 1.111 ns to the synchronizers
     -
   * - ``rst_n``, ``presetn`` (``shift``)
     - 5 ns against each clock, both clocks at 10 ns rising together
     - 0 ps

``q<c>_req_ready`` and ``q<c>_rsp_valid`` come straight from registers, and
``q<c>_rsp_ready`` reaches only the two registers beside the response pins in
its own cycle.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 40 ns, with both clocks running
     - the tags and page table are cleared, and every ``q<c>_req_ready``
       stays low for at most 270 ``clk`` cycles
   * - ``presetn``
     - 40 ns, with both clocks running
     - an APB access may start in the next ``pclk`` cycle

Both resets are asserted asynchronously and released through two-stage
synchronizers, and either may be asserted alone. After a main reset the unit
holds no shading credits. The scheduler must share the main reset, discard
the requests that it took before it, and return its credits by
``sh_req_credit`` pulses starting no earlier than 8 ``clk`` cycles after
``rst_n`` rises. It must not send a completion for a request taken before the
reset. Software programs the page table once ``q<c>_req_ready`` has risen
after the clear.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on the M9 straps of its
mesh. The mesh has M8 and M9 straps of 1.6 um on a 10.8 um pitch, M7 straps on
the slices' own 5.4 um pin pitch, and reaches each slice's M6 supply pins by
via stacks. The static drop limit of 3% per rail is shared between the levels,
because their drops add: 2% in the top and 1% inside each slice.

Sign-off's IR analysis stands in for the SoC's bumps with a checkerboard of
``VDD`` and ``VSS`` bumps on a 25 um lattice centred on the die, so that each
rail's bumps lie 50 um apart in x and y. Each bump is a 16 um pad that feeds
every M9 strap of its net beneath it along the pad's height. The SoC's bumps
must be at least as dense over the block for the measured drop to hold. The
feed points are listed in the top's sign-off configuration and printed by
``flow/top/bumps.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - IR drop in the top, ``VDD`` / ``VSS``
     - 1.47% / 1.89% (limit 2%)
     - ``top-26`` sign-off
   * - IR drop in a slice, ``VDD`` / ``VSS``
     - 0.85% / 0.91% (limit 1%)
     - ``slice-13`` sign-off
   * - power at TT with the testbench's workload
     - 420.7 mW, each slice counted at 49.2 mW
     - ``top-26`` and ``slice-13`` sign-off

IR analysis takes the macros at fixed figures: 4 mW for each tag way, 3 mW for
the page table and 5 mW for the miss list, which is 24 mW for each slice and
192 mW for the unit. In sign-off's power analysis with the workload's
activity the macros draw about twice as much. That figure rests on the kit's
typical-only macro views and is an estimate.

Views
-----

``make handoff`` writes the views of every level into ``build/handoff/LEVEL``,
where ``LEVEL`` is ``afu_slice`` or ``afu_top``, and ``afu_slice_eco`` and
``afu_top_eco`` once the ECO revision's final databases exist. Each folder
holds a ``MANIFEST`` that names the commit, the run and every file with its
size and SHA-256. ``NAME`` below is ``afu_slice`` or ``afu_top``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``NAME.odb``
     - OpenROAD database of the routed block
     - the level's final database
   * - ``NAME.gds``
     - layout; the top's holds the slice's layout and the kit's cells, and
       the SRAM macros, which have no layout in the kit, stay empty
     - the level's final GDS
   * - ``NAME.lef``
     - abstract with pins, supply pins and blockages
     - ``write_abstract_lef`` at TT
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing models in ``func``, one corner each
     - ``write_timing_model`` in one session a corner, on the sign-off
       parasitics, from the ``func`` constraints without their port drivers
   * - ``NAME.v``
     - netlist without fill, taps and decaps, for simulation and timing
     - the final database
   * - ``NAME_physical.v``
     - netlist with every cell and the supply connections, for LVS
     - the final database
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - parasitics of the level's own nets
     - the level's sign-off run
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode as sign-off reads them, with every port
       delay against a named register at the mean clock arrival at SS
     - the level's constraints, written by ``write_sdc``

The timing models are written without the ports' driving cells, because
``write_timing_model`` would otherwise count the clock port's driver into
every arc, which makes hold at the SoC look better than it is.
ASAP7 has one set of extraction rules, so the three SPEF files hold the same
extraction. The slice's timing views and LEF are those that the top was built
and signed off on.

Modes
~~~~~

The timing models of both levels are written in ``func``, the mode that
``NAME_func.sdc`` describes. ``test_mode`` and ``scan_en`` are held at 0, and
``afu_top``'s ``rst_n`` and ``presetn`` are asynchronous inputs, bounded by
1.111 ns to the reset synchronizers and without a hold check. No ``shift``
model is delivered, because OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1, and a model written in ``shift`` would lack
the arcs of the gated registers. Scan shift is timed from ``NAME.v``, the SPEF
and ``NAME_shift.sdc``. Each ``MANIFEST`` states the mode of its Liberty and of
its SDC files.

Slice clock edge
~~~~~~~~~~~~~~~~

The slice's timing models assume an edge at ``clk`` of at most 40 ps at SS,
30 ps at TT and 25 ps at FF, and each carries its figure as the pin's
``max_transition``, so a timer reports a slower edge as a slew violation. Each
also carries, as the user attribute ``mean_clock_insertion``, the mean
insertion from ``clk`` to the slice's registers at that edge (in ps), which is
the figure that a parent's tree must be balanced against. Inside ``afu_top``
every slice clock pin is driven by a buffer of its own placed beside it.

ECO revision
------------

The functional ECO makes a second revision of both levels, ``afu_slice_eco``
and ``afu_top_eco``, from the routed databases of the first. A hit then also
requires the stored shading rate to be at least as fine as every valid pixel
asks, under one new enable bit in the configuration register. That bit is the
revision's only change at the interface. Macros, pins and the clock tree stay
as in the base revision, and the same limits apply.

The enable is bit 1 of ``CONTROL`` (0x000), ``RATE_CHECK``, with a reset
value of 0, so that revision B behaves as revision A until software sets it.
In revision A that bit reads 0.

Open items
----------

Each item below is listed in ``signoff/pending`` or in the README's targets.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Meaning for the SoC
   * - top setup
     - -55.3 ps at SS (``q<c>_rsp_ready`` into the response heads), outputs
       -15.9 ps at SS; hold met (``top-26`` sign-off)
     - The top's layout does not run at 900 MHz at SS. Flavour swaps are
       the only repair after the route, and no sizing closes these paths.
   * - routing, DRC, LVS of the top
     - LVS clean, no router marker; DRC 4,324 markers, all M4.W.3 on the
       slices' own vias over their nested memory macros, whose metal exists
       only in the macros' LEF views (``top-26`` sign-off)
     - The top's GDS is not signed off. Its LEF, timing models and netlists
       serve for floorplanning and timing.
   * - slew
     - 59 pins over 0.32 ns at SS, the inputs of output port buffers at the
       south pins behind long port wires (``top-26`` sign-off)
     - Output edges at the pins are slower than the kit's limit.
   * - flat timing across both levels
     - func setup -89.4 ps at SS (a scan input into a slice's first scan
       register, timed in func), hold -12.2 ps at SS in both modes and
       -0.9 ps at TT (``make checks-flat`` on ``slice-13`` and ``top-26``)
     - The timing models put that hold path on the met side; flat timing is
       the figure to trust.
   * - workload rate
     - 3,913 quads per 1000 cycles on the peak traffic against 3,950
       (workload run, seed 1; 3,907 to 3,913 over seeds 1 to 5), 3,651 on
       the frame workload
     - The four request ports together take 3.9 quads a cycle on warm tags
       and 3.6 to 3.7 on foveated frames, less at frame starts, where misses
       fill the pending-miss tables.
   * - hit latency
     - at most 42 cycles for a hit whose port stays ready, against the
       specification's 11 (plan, hit latency bound); in the bench up to 17
       cycles (``fill_burst``), 16 in ``hot_slice`` and 12 in the workload's
       peak traffic (seed 1)
     - Size the texture pipes' latency FIFO for 42 cycles. Eight hits for one
       idle slice within two cycles already take up to 12.
   * - fills and replays
     - a completion's tag written within 775 cycles of its arrival, and the
       first replay of each cluster granted within about 706,000 cycles
       however busy the slice (plan, fill and replay bound); 39 to 51 cycles
       from completion to answer in the bench's ``hit_stream`` step
     - A miss is answered long after its shading only when every slice is
       busy with quads; the shader should not hold a pixel's wave on the
       replay bound.
   * - top cells
     - 49,151 synthesized, 44,027 of them logic cells against sign-off's
       ceiling of 42,000 and the specification's 28,000
     - The die is 373.7 by 439.0 um rather than the planned 355 by 380 um.
   * - slice utilization
     - 54.2% at the start against 52%, in the outline frozen at RTL freeze
       (``slice-13``)
     - None: the slice's outline, pins and die area are those of the
       frozen floorplan.
   * - sign-off record
     - no row for ``afu_top`` in ``runs/signoff.csv``, because its run fails
       (``record``)
     - None beyond the failing run itself.

Rebuilding
----------

The levels are rebuilt from a clean checkout with the installed tools, the
slice first:

.. code-block:: sh

   make slice-final slice-views slice-signoff
   make top-final top-signoff
   make handoff HANDOFF_RUN=NAME

``make handoff`` takes each final database, GDS and sign-off parasitics as
they stand and rebuilds none of them. A missing final database is built by
its level's flow, and missing sign-off parasitics stop it with a message.
Without limits on the detailed route the top takes many hours on this
machine. ``ROUTE_END_ITERATION`` and ``TOP_NO_SETUP_REPAIR=1`` reproduce the
bounded run of ``top-15``.
