top-6: the top on the slice's final views
=========================================

The top RTL of ``top-4`` (commit 48cf95a) was synthesized and placed on the
views that the slice flow wrote from its final database in ``slice-6``, with
five threads. The slice's outline on those views is 81.0 by 153.9 um, so the
die grew from 354.7 by 428.2 um to 373.7 by 439.0 um with the spine kept at
106.4 um. The floorplan stage first stopped on an unclocked register: the
entry number's top bit in a slice's shading request is tied low while
``PMT_ENTRIES`` is 32, so the slice's own timing view has no arc to it. The
constraints now hold that pin at 0 by case analysis, with its reason::

   spine: 2294 wires cross the midline, 106.38 um tall
   die: 373.680 x 439.020 um
   port registers held beside their pins: 902
   cells: 49658 (L 15762, R 27204, SL 6692), slvt 13.5%
   worst slack max -130.01 / tns max -1927.32 / worst slack min -25.30
   spine: 2021 nets cross the midline
   timing with global-route parasitics: worst slack max -127.75 / tns max -9022.46

The trial global route has no overflow on any layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - usage
     - 17.3%
     - 23.5%
     - 18.4%
     - 20.2%
     - 12.2%
     - 5.1%

So the spine, sized for 2,294 wires at 60% of its east-west tracks, carries
the 2,021 nets that cross the midline with room to spare, and the lowest
usage is on M6 and M7 (DR-8). A spine sized from the measured count would be
about 12 um lower.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-4`` (provisional abstract)
     - ``top-6`` (final slice views)
   * - WNS / TNS at placement (ps)
     - -195.4 / -7,413
     - -130.0 / -1,927
   * - WNS at global route (ps)
     - -188.0
     - -127.8
   * - cells placed
     - 49,483
     - 49,658

The worst paths are still the quad port registers' (``req_ready`` and
``rsp_data`` to their pins) recorded in ``top-4``. Not done: the clock tree was
started on this database but had not finished when the run was written up;
routing, the final stage, the GDS and the sign-off run of the top have not
been run. The RTL fix of the stall run's 12-cycle hit (commit c1eeb1c)
came after this placement, so the placed netlist is one RTL commit behind.
