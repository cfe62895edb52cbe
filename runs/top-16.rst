top-16: the allocator's shorter claim path placed, its tree and global route
============================================================================

The top RTL of commit ``6e85b3f`` (``rtl-5``) on ``slice-10``'s final views,
with the flow of commit ``706fec4``: synthesis, placement and the placement
reports on four threads, the tree and the global route with its repair on
three. Both later stages skipped their setup repair
(``TOP_NO_SETUP_REPAIR=1``), as in ``top-15``, so that the two runs compare.
No detailed route was made.

Synthesis and placement
-----------------------

Synthesis gave 46,580 cells, 648 more than ``top-15`` (the allocator alone
grows by 259 cells in ``make allocator-timing``; the rest is the synthesis of
the whole top around it). ``make top-report``::

   worst slack max -24.20
   tns max -2131.39
   worst slack min -29.62
   cells: 50218 (L 14261, R 27612, SL 8345), slvt 16.6%

and its trial global route (ideal clocks)::

   worst slack max -138.71
   tns max -37165.37

.. list-table::
   :header-rows: 1

   * - Placed, SS, ideal clocks
     - ``top-15`` (``rtl-4``)
     - ``top-16`` (``rtl-5``)
   * - worst slack
     - -119.2 ps (``q0_req_ready``)
     - -24.2 ps (``q0_req_data[16]`` into a window's ``port_slice``)
   * - total negative slack
     - -56,077 ps
     - -2,131 ps over 309 endpoints
   * - trial global route
     - -242.8 ps, -136,126 ps
     - -138.7 ps, -37,165 ps
   * - cells placed, SLVT
     - 51,476, 12.8%
     - 50,218, 16.6%

The worst placed path is the request port's wire and the key hash::

   720.0  720.0 v input external delay
    10.3  730.3 v q0_req_data[16] (in)
    28.1  758.4 v wire4813/Y (BUFx16f_ASAP7_75t_SL)
   190.6  949.0 v place17571/Y (BUFx12f_ASAP7_75t_SL)
    50.5  999.6 ^ _80579_/Y (XNOR2x2_ASAP7_75t_SL)
    33.0 1032.6 v _80580_/Y (XNOR2x2_ASAP7_75t_SL)
    34.6 1067.2 ^ _80581_/Y (XNOR2x2_ASAP7_75t_SL)
         1068.8 ^ gen_window[0].u_window.port_slice[2]$_DFF_P_/D
   -24.2   slack (VIOLATED)

Of the 309 failing endpoints, 154 are response head data registers behind
``rsp_ready``, 76 the allocator's bus payloads, 68 the response data outputs,
and the rest single endpoints (``q3_req_ready`` at -6.5 ps among them). The
allocator's claim registers no longer appear. The whole placement moved, not
only the allocator: admission's ``req_ready`` registers and ``q0_req_ready``,
-96.7 and -119.2 ps in ``top-15``, now meet. Why the placer packs the spine so
differently around the shorter cone was not traced. The picture (``doc/images/afu_top_placed.png``) shows the spine's
cells still gathered in its middle.

Clock tree
----------

The tree stage put 6 delay buffers ahead of clock gates (earliest branch
11.4 ps before the ungated mean of 312.8 ps at placement wires), balanced the
spine against the slices with 10 (slices later by -15.3 ps at SS and 27.6 ps
at FF), repaired slew with 126 buffers and 4,136 hold endpoints with 5,057
hold buffers::

   worst slack max -121.6
   tns max -49227.9
   worst slack min 12.5

against -187.7 ps, -128,625 ps and 13.1 ps for ``top-15``.

Global route
------------

The global route took 13 minutes 48 seconds and has no overflow on any layer
(M2 16.2%, M3 23.8%, M4 18.2%, M5 16.9%, M6 15.8%, M7 20.9%). With the
constraints read again on its wires::

   worst slack max -85.5
   tns max -24004.0
   worst slack min -36.1

.. list-table::
   :header-rows: 1

   * - SS, propagated clocks, global route wires
     - ``top-15`` (``rtl-4``)
     - ``top-16`` (``rtl-5``)
   * - after the tree (placement wires)
     - -187.7 ps, -128,625 ps
     - -121.6 ps, -49,228 ps
   * - global route, before its repair
     - -142.9 ps, -119,518 ps
     - -85.5 ps, -24,004 ps
   * - hold at global route, before its repair
     - -35.5 ps
     - -36.1 ps

The stage then stopped in its slew repair, on a net that the repair had just
made::

   [ERROR GRT-0183] Net net24632: heap underflow during 3D maze routing.
   Error: global_route.tcl, 52 GRT-0183

``net24632`` is not in the unrepaired global route's database, so it is a
buffer's new net, routed by the repair's incremental global route. A trial
that repeated the stage's global route and took the non-default rules off all
190 clock nets before the slew repair stopped on the same net with the same
error, so those rules are not its cause. The cause was not traced, so
``top-16`` has no repaired global route, detailed route, GDS or sign-off run.

What it shows
-------------

The allocator's claim path was the cone that held the whole top back: with it
shortened, and nothing else changed, the placed worst slack is within the 5%
of the period that placement must reach (-24.2 against -55 ps), and the
global route starts 57 ps and about 95,000 ps of TNS better. What is left is
the response heads behind ``rsp_ready``, the allocator's bus payloads and the
response data outputs, with the port wires to the south pins.
