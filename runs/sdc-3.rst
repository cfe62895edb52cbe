sdc-3: the slice clock edge held by the top's tree, and timing models in func
=============================================================================

The run builds the slice through its clock tree and the top through its tree
stage on the slice's early views, both from the RTL of commit ``5cb141a``, to
try the slice views, the top's slice branch and the top's edge check of this
record. It made no routed layout. Every session ran on two pinned cores with
two threads::

   make slice-cts slice-views-cts FLOW_THREADS=2 FLOW_CPUS=7-8
   make top-place top-cts TOP_SLICE_VIEWS=build/afu_slice/abstract_cts TOP_THREADS=2 TOP_CPUS=7-8

The tree stage of commit ``5cb141a`` (the tree before this record) ran on the
same placed database with ``TOP_TREE_ONLY=1`` for comparison, and the new
``flow/top/check.tcl`` judged both trees.

Cause
-----

The slice views were written with an edge of 40, 30 and 25 ps on ``clk`` at
SS, TT and FF, but nothing held the top to it. One ``BUFx12_ASAP7_75t_L`` for
each half of the spine drove four slice clock pins over the spine, which gave
197 to 208 ps at SS on ``top-15``'s route (``sdc-1``), and the tree was
balanced against a typed figure (294.8 and 170.8 ps), the slice's own report
with a ``BUFx2_ASAP7_75t_L`` at its pin. The views themselves gave a third
figure. Separately, the hand-off's timing models were written with no mode, so
the constraints took the flow's: no case analysis on ``test_mode`` and
``scan_en``, and both resets timed as synchronous inputs of both clocks.

Fix
---

Each half of the spine now feeds a ``BUFx16f_ASAP7_75t_L`` placed beside each
of its slice clock pins, which drives that pin alone. Each slice view carries
the edge that it was written at as the clock pin's ``max_transition``, so every
timer that reads the view judges the pin against it, and the mean insertion of
the slice's registers at that edge as the attribute ``mean_clock_insertion``.
The tree stage balances against that attribute, read from the SS and FF views.
The edge figures stand once, in ``flow/slice/views.tcl``, and reach the top
only through the views. The top's check, after the tree and after every later
stage, measures both edges at the eight pins at SS, TT and FF (placement wires
before routing, extraction after it) and fails on any pin over its view's
figure. The tree stage runs the same check at SS and FF right after the
balance.

The slice's views, and so its hand-off Liberty, are written in ``func``. The
top's timing models are written in the mode of ``HANDOFF_MODEL_MODE``
(``func``) in ``flow/handoff.mk``, and each manifest states the Liberty's and
the SDC's modes. No ``shift`` model is delivered.

Slice views
-----------

``make slice-views-cts`` on the tree database (placement wires)::

   insertion SS: 257.5 ps behind the clock pin at a 40 ps edge
   insertion TT: 191.7 ps behind the clock pin at a 30 ps edge
   insertion FF: 153.9 ps behind the clock pin at a 25 ps edge

The clock pin's load is 15.9 fF at SS and 16.4 fF at FF. The view's own clock
tree paths span 235.3 to 337.4 ps at SS, because the latest sinks are the
memory macros' clock pins (312.3 to 324.0 ps) while the registers span 241.9
to 276.1 ps. Their midpoint, 286.3 ps, is 28.8 ps from the registers' mean,
so the mean is written as an attribute of its own rather than taken from the
clock tree paths. OpenSTA, Yosys and ABC read the attribute without a message.

Written in ``func``, the SS view equals one written with the test inputs free,
except that ``scan_en`` loses its setup and hold checks (922.2 and 222.5 ps on
a rise). The top holds ``scan_en`` constant in both sign-off modes, so those
checks were never timed there. A ``shift`` view was tried and not kept::

   outputs with a clock-to-output arc   220 in func, 47 in shift
   inputs with a setup check            182 in func, 179 in shift
   insertion SS shift: 268.5 ps behind the clock pin at a 40 ps edge

OpenSTA passes no clock edge through the kit's clock gate while its test
enable is held at 1, so the gated registers drop out of a ``shift`` view.

The closing rules held without a change: each corner is one session, and the
views' SDC has no driving cell. A view written with the ``BUFx2_ASAP7_75t_L``
driver of the slice's own constraints put ``out_valid``'s clock-to-output at
611.1 ps at SS against 562.8 ps, ``in_valid``'s hold at 130.2 against 88.3 ps
and the insertion at 304.5 against 257.5 ps. The FF view's clock-to-output of
``out_valid`` is 304.5 ps, the fast corner's own.

Top tree
--------

The top's placement stage took 23 minutes 38 seconds and left 50,016 cells,
with setup -38.3 ps (TNS -1,730.8 ps) and hold -29.9 ps at ideal clocks. The tree stage read the views'
insertion and balanced the spine against it::

   slice insertion from the views: 257.5 ps at slow, 153.9 ps at fast
   clock slow: spine registers 400.9 ps, slice registers 581.1 ps
   clock balance: 8 delay buffers ahead of wire20043, slices later by -21.9 ps at slow and 7.9 ps at fast
   slice clock edge SS: 25.3 to 25.5 ps at 8 pins, the views assume 40 ps
   slice clock edge FF: 15.2 to 15.4 ps at 8 pins, the views assume 25 ps

Each slice buffer's input sees 116.7 to 118.8 ps at SS from its half's
buffer. The check on the tree's database after detailed placement, and the
same check on the tree of commit ``5cb141a``::

   slice clock edge SS: 25.9 to 27.4 ps at 8 pins, the views assume 40 ps
   slice clock edge TT: 19.1 to 20.5 ps at 8 pins, the views assume 30 ps
   slice clock edge FF: 15.9 to 17.5 ps at 8 pins, the views assume 25 ps

   slice clock edge SS: 333.7 to 336.6 ps at 8 pins, the views assume 40 ps
   slice clock edge TT: 311.3 to 314.3 ps at 8 pins, the views assume 30 ps
   slice clock edge FF: 301.7 to 304.8 ps at 8 pins, the views assume 25 ps
   FAIL: slice clock pins slower than their views' edge: u_slice_0/clk 336.6 ps at SS, ...

The whole tree stage, with its setup and hold repair, took 22 minutes 38
seconds and passed its check in both sessions. It ended at setup -130.9 ps
(TNS -27,155.8 ps) and hold +13.8 ps at placement wires, with 716 hold
buffers and 53,602 cells, and the check on its database read::

   slice clock edge SS: 25.5 to 27.4 ps at 8 pins, the views assume 40 ps
   slice clock edge TT: 18.6 to 20.5 ps at 8 pins, the views assume 30 ps
   slice clock edge FF: 15.5 to 17.5 ps at 8 pins, the views assume 25 ps

These figures rest on the slice's early views and a new placement, so they
are not comparable with ``top-20``'s.

``report_check_types -max_slew`` finds all eight pins of the old tree over
the views' ``max_transition`` (``u_slice_0/clk``: 336.6 against 40 ps at slow)
and none of the new one. ``repair_design -slew_margin 10`` on the old tree
added 797 cells elsewhere and left the eight pins on the half-spine buffers at
the same edges, because the repair does not touch clock nets. The edge is
therefore built by the tree stage and checked, not repaired.

.. list-table::
   :header-rows: 1

   * - Figure, placement wires
     - Tree of ``5cb141a``
     - This record
   * - slice clock pin edge, SS / TT / FF
     - 333.7 to 336.6 / 311.3 to 314.3 / 301.7 to 304.8 ps
     - 25.9 to 27.4 / 19.1 to 20.5 / 15.9 to 17.5 ps
   * - insertion behind the pin that the tree balances against, SS / FF
     - 294.8 / 170.8 ps, typed in the settings
     - 257.5 / 153.9 ps, read from the views
   * - slice pins over the views' ``max_transition``
     - 8
     - 0
   * - delay buffers on the register trunk; slices later at SS / FF
     - 11; -28.9 / +24.3 ps against the typed figure
     - 8; -21.9 / +7.9 ps
   * - the flow's own check
     - fails
     - passes

Not done
--------

No routed top exists with this tree, so the check's extracted branch after
routing has not run, and no edge after routing was measured. The views came
from the slice's tree database with placement wires, not from a routed slice.
The top's timing models in ``func`` and the slice's hand-off copy were not
written, because no final database exists on this machine, so ``make
handoff`` was checked by its recipes only (``SIGNOFF_MODE=func`` on the top's
sessions, the manifest's ``mode`` line). Whether ``write_timing_model`` gives
``rst_n`` and ``presetn`` any arc in ``func`` is not known yet. Flat timing was
not run.
