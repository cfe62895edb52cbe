top-10: port registers at the die edge, a placement trial
=========================================================

The quad pins lie on the south edge and the spine's logic about 160 um
north, behind the south row of slices. The placement stage holds every port
register at the spine's edge, under its pin, so that the wire to the pin is
spent inside the port budget (about 350 ps of the period). This trial held the
quad registers in the south channel beside their pins, and the shading ones
in the north channel, so that the wire would fall inside a full cycle
instead. It placed the trial RTL of ``rtl-3`` (the slice number hashed behind
the port register, and the response head's hold mux) with the top's grid of
commit ``f20e083``, on ``slice-8``'s final abstract, four threads.

``make top-report`` on the placed database::

   worst slack max -309.38
   tns max -255877.44
   worst slack min -30.66
   cells: 52096 (L 16965, R 27971, SL 7160), slvt 13.7%

against -128.1 ps and -74,075 ps for the same RTL with the registers at the
spine (``rtl-3``). The wire moves into the next cycle and meets the logic
there: a port register beside the pin now reaches the allocator's claim bus
through 200 ps of wire, the key hash and the admission count (-198.9 ps), and
the ready outputs leave the spine's registers for the pins through the same
wire (q0_req_ready -248.7 ps)::

   0.0 ^ gen_window[0].u_window.port_payload_q[1]$_DFF_P_/CLK
 263.6 v place24490/Y (BUFx12f_ASAP7_75t_SL)      36.6 fF of wire ahead of it
 ...
 u_allocator.bus_slice[8]$_DFFE_PN_/D              -198.9 slack (VIOLATED)

Port registers at the die edge would need a second register at the spine on
every quad path, which adds a cycle to each hit (the ``rtl-3`` trial of an
extra cycle gave 12-cycle hits). The flow keeps the registers at the spine;
the change to the placement stage was not kept.
