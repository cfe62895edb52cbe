top-3: the merged top RTL, held port registers and timing at global route
=========================================================================

The top RTL of ``top-2`` (run 4), with the slices' RTL of ``slice-3`` and the
admission registers that now reset, was synthesized and placed on the
provisional slice abstract with six threads. Three flow changes entered with
it: registers that feed or drive a quad or shading port are held on the
spine's edge above their pins through global placement, the flow's own mode of
the constraints leaves ``scan_en`` and ``test_mode`` free (``scan_en`` gets a
buffer tree and a multicycle of nine main periods), and the report also times
the design on global-route parasitics::

   spine: 2293 wires cross the midline, 106.38 um tall
   port registers held beside their pins: 901
   cells: 57073 (L 20524, R 27789, SL 8760), slvt 15.3%
   worst slack max -223.86
   tns max -133793.34
   worst slack min 0.08
   timing with global-route parasitics:
   worst slack max -272.62
   tns max -269016.78

.. list-table:: Worst path groups at placement, SS
   :header-rows: 1

   * - Worst slack (ps)
     - Endpoints
     - Path
   * - -223.9
     - 4
     - admission logic into ``req_ready``
   * - -127.6
     - 1 a port
     - ``req_ready`` register to ``q*_req_ready``, about 160 um over the south row
   * - -127.3
     - 2,441
     - answer slots, oldest select and head register of the response FIFOs
   * - -92.6
     - 15
     - issue-window valid bits
   * - -90.1
     - 280
     - allocator plan and claim-bus registers
   * - -57.9
     - 21
     - ``test_mode`` (half a period of input delay in the flow's mode) through the
       reset synchronizer bypass

The global route has no overflow (M2 18%, M3 26%, M4 21%, M5 20%, M6 11%,
M7 3%). 1,742 nets cross the die's vertical midline at placement, fewer than
the 2,293 wires that the floorplan's formula counts from the slice pins, since
the claim buses replaced the full request crossbar; the spine height has not
been derived again from the new count.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-2`` run 4
     - ``top-3``
   * - WNS at placement (ps)
     - -183.1
     - -223.9
   * - TNS at placement (ps)
     - -137,084
     - -133,793
   * - WNS at global route (ps)
     - not run
     - -272.6
   * - hold, ideal clocks (ps)
     - -1.9
     - +0.08
   * - cells synthesized / placed
     - 50,362 / 57,206
     - 49,547 / 57,073
   * - SLVT share
     - 18.2%
     - 15.3%

The admission path moved between runs by about 40 ps with the placement, and
the new ``scan_en`` tree and ``test_mode`` paths come from the flow's mode.
The -55 ps target is missed by the admission logic, the answer slots and the
port wires over the south row, which are RTL and floorplan work (shallower
admission, registered age order in the answer slots, and port registers
nearer the pins than the spine edge). The synthesized cell count stays above
sign-off's bar of 42,000.

Not run: the clock tree and routing of the top (the stages exist and were
tried on the ``top-1`` database only), the real slice views, IR analysis.
