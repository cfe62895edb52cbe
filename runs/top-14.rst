top-14: resistance-aware global route, and the response heads at the die edge
===============================================================================

``top-11``'s global route put the port wires between the south pins and the
spine on the channels' M3 and M5 (``runs/top-11.rst``). Two changes were tried
against that, both on ``slice-9``'s final views and the RTL of ``top-11``.

Global route with the wires' resistance
---------------------------------------

Three more trials of the route stage's global route ran on copies of
``top-11``'s tree database, without repair (``TOP_NO_REPAIR=1
TOP_GLOBAL_ONLY=1``), one thread each, and are compared with trial A of
``top-11`` (the flow as it stood):

.. list-table::
   :header-rows: 1

   * - Trial
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Long north-south guides (M3, M5, M7)
   * - A: ``global_route``
     - -261.5
     - -156,432
     - -5.5
     - 0
     - 1,142, 530, 180
   * - E: ``global_route -resistance_aware``
     - -142.8
     - -78,325
     - -28.8
     - 0
     - 1,084, 487, 280
   * - F: ``global_route -critical_nets_percentage 10``
     - -261.5
     - -156,432
     - -5.5
     - 0
     - 1,174, 524, 152
   * - G: both options
     - -142.8
     - -78,325
     - -28.8
     - 0
     - 1,084, 487, 280

The router needed 50 more rip-up passes to end without overflow in E (11
minutes against 4), and M7's use rose from 3.2% to 9.6%. On the worst path of
A, ``q3_rsp_ready`` into the response head, the stage that carries the wire
from the south strip to the spine fell from 239.1 ps to 107.4 ps::

   659.2  clock network delay (propagated)      (the mean arrival)
   720.0 1379.2 ^ input external delay
   107.4 1542.0 ^ _74272_/Y (OR2x4_ASAP7_75t_SL)   the wire to the spine
   ...   1720.1 ^ gen_response[3].u_fifo.rsp_data[91]$_SDFFCE_PN0P_/D
   531.0  clock network delay (propagated) at the capturing register
        -139.3   slack (VIOLATED)

The worst endpoint of E is no longer a port path but a clock gate's enable in
the allocator (``u_allocator.gen_bus[0].gen_payload[1].u_clock_gate``,
-142.8 ps). The route stage and the report's trial route now use
``-resistance_aware``.

A last trial (H) ran the route stage as it now stands, with its repair, on
another copy of ``top-11``'s tree database, three threads, stopping before the
detailed route (``TOP_GLOBAL_ONLY=1``). The global route gave E's figures
again. The repair then fixed 66 slew violations with 62 buffers and started
setup repair at -142.8 ps (1,657 violating endpoints, end TNS -78,313 ps). It
reached -76.1 ps (end TNS -54,909 ps) near its 250th iteration and drifted
back to -86.6 ps (-47,794 ps) by the 673rd, when it was stopped before hold
repair. No database of it was kept.

Response heads at the die edge
------------------------------

The response store's head and spare registers are meant to sit beside the
pins, so that ``rsp_ready`` acts only there. ``top-11`` held them at the
spine's edge with every other quad register. This trial held the registers
of the response ports in the south strip beside their pins instead, and left
that strip open through global placement, so that the gates between
``rsp_ready`` and the head could follow them. It placed ``top-11``'s netlist
with the flow above on two threads (53 minutes) and then started the tree
stage on three.

Placed, with ideal clocks and placement parasitics::

   worst slack max -116.9
   tns max -41518.0
   worst slack min -37.5

against -86.7 ps and -11,880 ps for ``top-11``. Failing endpoints by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ps)
   * - allocator
     - 661
     - -84.9
   * - response head (``rsp_data``)
     - 295
     - -81.3
   * - response credits and slots
     - 121
     - -84.7
   * - ``q?_req_ready`` outputs
     - 4
     - -116.9
   * - admission
     - 8
     - -98.8

The head moved its loss rather than losing it. Its data now cross the slice
row inside a register-to-register cycle after the answer select, 1,133 ps in
all. The worst allocator path runs from a window's port register at the
spine's edge through three 12x buffers (about 200 ps of wire) and 37 gates
into ``u_allocator.slice_busy_q[6]`` (1,138 ps). ``q0_req_ready`` again
leaves admission's register through an inverter that other loads placed in
the spine's middle (117.9, 236.5) and then crosses it twice before it
reaches the pin buffer at (4.4, 0.5).

The tree stage balanced the spine against the slices with 6 delay buffers
(slices later by -10.7 ps at slow, 17.9 ps at fast). Its setup repair started
at -221.7 ps, reached -122.5 ps and then turned back to -142.1 ps after 620
iterations, with 2,825 violating endpoints. It was stopped there, since it no
longer converged, before hold repair, and no global route was made. The
change to the placement stage was not kept.

What it shows
-------------

With the wires on M7, the ports are no longer the top's worst paths at global
route. What remains is the logic between the issue windows' port registers
and the allocator and admission registers: about 40 gates, 900 ps at ideal
clocks before any wire, and the clock gates of the allocator's buses, whose
enables are sampled earlier than the registers they clock. Closing it needs a
pipeline stage in the claim path or admission, which changes the plan's hit
latency and its admission bound, and has not been designed.
