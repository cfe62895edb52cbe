handoff-1: the hand-off views of slice-10 and top-15, and the top's cells by unit
==================================================================================

``make handoff`` (``flow/handoff.mk``) was run on the final databases of
``slice-10`` and ``top-15``, from a build folder of symbolic links to them: each
level's ``final.odb``, ``final.gds`` and ``final.spef``, the slice's
``abstract`` views, and the sign-off runs' SPEF of each corner
(``slice10b-signoff`` and ``top-15``'s sign-off). One core, one thread a
session. The manifests name commit ``3935070``.

::

   make handoff HANDOFF_CPUS=12 HANDOFF_RUN_afu_slice=slice-10 HANDOFF_RUN_afu_top=top-15

What it wrote
-------------

.. list-table::
   :header-rows: 1

   * - File
     - ``afu_slice`` (bytes)
     - ``afu_top`` (bytes)
   * - database
     - 87,925,226
     - 512,308,464
   * - GDS
     - 57,025,740
     - 293,207,862
   * - LEF
     - 63,946
     - 10,831,089
   * - Liberty SS / TT / FF
     - 348,801 / 348,288 / 347,793
     - 940,866 / 936,157 / 935,404
   * - netlist without fill and taps
     - 4,144,425
     - 7,736,304
   * - netlist with every cell and the supplies
     - 13,711,789
     - 113,269,477
   * - SPEF, each corner
     - 65,544,033
     - 179,788,176
   * - SDC ``func`` / ``shift``
     - 172,458 / 182,584
     - 595,693 / 545,815

Each folder's ``MANIFEST`` gives the SHA-256 of every file. The three SPEF files
of a level have one checksum, because ASAP7 has one set of extraction rules.
The slice's Liberty and LEF are the copies of its ``abstract`` folder, on which
``top-15`` was built and signed off. No ECO database existed, so the manifests
and the target's last line say that the ECO revision is not in this hand-off::

   handoff: afu_slice afu_top in build/handoff (no ECO revision: build/afu_slice_eco/final.odb and build/afu_top_eco/final.odb do not exist)

The complete run took 23 minutes, almost all of it in the top's five sessions
(three corners of timing models and two modes of constraints), each of which
reads the 512 MB database and a 180 MB SPEF. A second ``make handoff`` ran
nothing but its last line, and ``make -n handoff`` lists no flow stage.

The timing-model sessions also measure the clock insertion at the top's
registers, with the clock pins driven ideally::

   clock clk SS: insertion mean 577.4 ps, min 529.2 ps, max 606.7 ps over 8524 registers
   clock pclk SS: insertion mean 60.7 ps, min 59.1 ps, max 62.1 ps over 92 registers
   clock clk TT: insertion mean 431.8 ps, min 400.7 ps, max 451.0 ps over 8524 registers
   clock pclk TT: insertion mean 46.4 ps, min 45.0 ps, max 47.8 ps over 92 registers
   clock clk FF: insertion mean 346.9 ps, min 325.2 ps, max 362.9 ps over 8524 registers
   clock pclk FF: insertion mean 38.2 ps, min 36.8 ps, max 39.7 ps over 92 registers
   slice clock u_slice_5/clk SS: 260.7 ps   (u_slice_7: 268.2 ps)

The flow's final report of ``top-15`` gave 611.0 ps at SS, 33.6 ps more, with
the ``BUFx2_ASAP7_75t_L`` driver that the constraints put on ``clk`` and with
the flow's own extraction. The integration notes give both.

The hand-off's own files reproduce the sign-off figures. In ``sta``, with the
kit's SS Liberty (and the slice's ``afu_slice_SS.lib`` at the top), each
level's netlist without fill, its SS SPEF and its ``func`` SDC from
``build/handoff`` alone give:

.. list-table::
   :header-rows: 1

   * - Level, ``func`` at SS
     - Setup
     - Hold
     - Sign-off run
   * - ``afu_slice``
     - +5.7 ps
     - +11.1 ps
     - +5.7 ps setup, +11.1 ps hold at SS (``slice10b-signoff``)
   * - ``afu_top``
     - -243.3 ps (TNS -189,733 ps)
     - +10.0 ps
     - -243.3 ps setup, +10.0 ps hold at SS (``top-15``)

Failures on the way
-------------------

The first run stopped in the top's netlist session::

   Error: netlists.tcl, 15 Ambiguous command name "m": make_fake_io_site make_instance ...

``flow/handoff/netlists.tcl`` had been rewritten while that session was
reading it, and the session mixed the two versions. The netlists that it had
already written stayed behind, and make would have taken them as up to date.
A failed session now removes its outputs. The netlists were written again in
a session of their own (identical to a separate run of the same script,
compared with ``cmp``).

With the slice's SS parasitics taken away (the link renamed and the hand-off's
copy moved aside), ``make handoff`` stops before any session::

   handoff: build/signoff/afu_slice/parasitics/SS.spef is missing; the level's sign-off run writes it
   make: *** [flow/handoff.mk:36: build/signoff/afu_slice/parasitics/SS.spef] Error 1

A missing final database is not a failure of the hand-off: its level's flow
builds it, as ``make slice-final`` or ``make top-final`` would.

Top cells by unit
-----------------

``make cells-by-unit`` with ``top-16``'s synthesized netlist, and the same
script run on ``top-15``'s synthesized netlist for the middle column::

   make cells-by-unit HANDOFF_CPUS=12 CELLS_SYNTHESIZED=/var/cache/hornfels-afu/top16-build/afu_top/synth.v

.. list-table::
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
   * - other
     - 2,133
     - 2,190
     - 2,076
   * - clock tree, port, hold, repair buffers
     -
     -
     - 1,976, 645, 5,387, 10,280
   * - total
     - 46,572
     - 45,924
     - 59,406

The totals equal the synthesis counts of ``top-16`` and ``top-15`` less their
eight slices (46,580 and 45,932) and the routed count of ``top-15``'s final
report (59,406 without taps and fill). The table and the counting rule are in
the plan's sizes. With a LEF that lacks the slice the script stops::

   cells_by_unit: no Liberty or LEF for afu_slice (u_slice_0)

Test inputs
-----------

The test inputs that the project writes itself were looked for under ``tb/``,
``formal/``, ``model/``, ``scripts/`` and ``flow/allocator/``. Three moved to
``tests/cases``:

.. list-table::
   :header-rows: 1

   * - File
     - Now
     - Read by
   * - the allocator before ``rtl-5``, the proof's reference
     - ``tests/cases/allocator/afu_allocator_reference.sv``
     - ``formal/allocator/allocator.sby``, ``flow/allocator/allocator.mk``
   * - the proof's clock gate, which passes the clock
     - ``tests/cases/allocator/afu_clock_gate.sv``
     - ``formal/allocator/allocator.sby``
   * - the stub ``afu_top`` of the allocator timing
     - ``tests/cases/allocator_timing/afu_top.sv``
     - ``flow/allocator/allocator.mk``

After the move ``make formal`` passes all nine stages by k-induction
(``won`` in 837 s, ``outputs`` in 284 s, the others in 20 to 33 s, on a core
shared with another run), and ``make allocator-timing``
gives the figures of ``rtl-5`` again: 8,045 and 7,786 cells, 696.0 and
958.6 ps from the window quads' eligibility, 557.9 and 777.4 ps register to
register.

The rest stays where it is. ``tb/afu_top_tb.sv``, ``model/afu_model_pkg.sv``,
the two Murphi models, the miter ``formal/allocator/afu_top.sv`` and the
testbenches under ``scripts/`` are tests or models, not inputs. The
testbench's runs take no data files (its bench lists name none), and no file
in the repository is taken from elsewhere, so ``tests/fixtures`` has nothing
yet. ``flow/allocator/abc.constr`` is a synthesis setting of the allocator
timing and stays beside its script.

Not run or not checked
----------------------

No timing model was compared with flat timing, and no SoC tool read the
top's LEF. The ``shift`` SDC files and the TT and FF corners were not read
back. The ECO levels and the rule that writes the ECO slice's views with
``flow/slice/views.tcl`` were not run. The hand-off's sources are
``top-15``, whose sign-off fails, so these views carry its setup,
routing, DRC and LVS misses.
