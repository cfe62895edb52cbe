top-8: the top's own clock tree on the present RTL
==================================================

The top RTL of commit ``fbc925b`` (netlist equal to that of ``top-5``, 45,478
cells) was placed again on the slice-6 views with five threads, and the clock
tree stage was rewritten. Placement took 18 minutes.

Placement
---------

::

   worst slack max -87.5 / tns max -5991.2 / worst slack min -25.1

Against ``top-6`` (-130.0 ps) the worst paths are still the quad ports. Each
crosses the south slice row, about 166 um, on M7, the only layer over the
slices. The port registers stand at the spine's south edge, so the wire is
the whole of the port path::

   gen_response[2].u_fifo.rsp_data[2]/QN   101.4  101.4
   _73261_/Y (INVx2)                        70.7  172.1
   wire13202/Y (BUFx16f)                    75.5  247.6
   q2_rsp_data[2] (out)                    144.3  391.9   slew 436.2
   required 356.0, slack -35.9

At placement the wires are estimated with the platform's average signal
resistance of 32.3 ohm/um; M7 has 12.5 ohm/um in the same table, so these
figures are pessimistic for wires that can only lie on M7. Global-route
parasitics of this database have not been read.

A trial held the quad port registers in the 10.8 um channel between the die
edge and the south row instead, beside their pins, and opened that channel to
placement. Its setup repair started at -531.5 ps (``q0_req_ready``) against
-234.5 ps for the committed placement, because ``req_ready`` and the response
valid depend on the port inputs within the cycle, so those paths then cross the
row twice. It was stopped, and the registers stay at the spine's edge.

Clock tree
----------

The stock tree on the whole ``clk`` net had put the slices' clock pins on a
macro tree and reached the spine's registers between 372 and 835 ps (an
earlier trial on the ``top-6`` database). The stage now works in three steps:

1. The eight slice clock pins are taken off the net, and the tree builder
   builds the register tree alone, with its gated branches. Its root chain from
   the ``clk`` pin runs down the central channel, repeated at y = 351.7 and
   273.0 um.
2. A branch of its own splits off ahead of the last root buffer (the spine's
   north edge): one buffer there, and one buffer in each half of the spine
   driving its four slices' pins.
3. Delay buffers (``BUFx4``) go ahead of the register tree until the mean
   arrival at the spine's registers equals the mean arrival at the slices'
   pins plus the slice's own insertion (331.1 ps at SS, 194.3 ps at FF, from
   ``slice-6``), on the mean of the two corners' offsets.

::

   clock slow: spine registers 425.7 ps, slice registers 659.4 ps   (no delay buffer)
   clock slow: spine registers 672.0 ps, slice registers 656.1 ps
   clock fast: spine registers 401.8 ps, slice registers 429.3 ps
   clock balance: 10 delay buffers ahead of wire22333, slices later by -15.9 ps at slow and 27.5 ps at fast

Each delay buffer moves the spine by about 24 ps at SS and 14 ps at FF, while
the slices' branch, mostly long wire, moves less between corners, so no single
setting balances both corners. At SS the spine's registers arrive between
610 and 699 ps, about 89 ps apart, grouped by clock gate (measured on the tree
with nine delay buffers)::

   gen_response[*].u_fifo.u_head_clock_gate        448 registers  610.2 to 628.6
   gen_window[*].u_window.gen_payload[*]          1484 registers  611.9 to 663.1
   gen_response[*].u_fifo.gen_slot[*]             1984 registers  615.0 to 682.7
   ungated                                        2228 registers  642.4 to 698.6

The flow mode's first timing after the tree showed 2,059 setup endpoints
failing, the worst -585.4 ps from ``test_mode`` to the APB side's state
register: the input delay of the test controls counts from the main clock's
mean arrival (about 704 ps), and the crossing bound to ``pclk`` then counts that
latency against them. The flow mode now cuts the test controls' paths into the
``pclk`` side, with its reason in the constraints (the sign-off modes hold both
by case analysis).

The setup repair after the tree was stopped twice unfinished, after 30 and 24
minutes in ``repair_timing``, and has been restarted on two threads. To reach
the layout and a first sign-off run of the top, the route was started from the
tree's database with its repair skipped (``TOP_NO_REPAIR=1``).

Trial route
-----------

The global route of the tree's database, without repair, has no overflow on
any layer (``doc/images/afu_top_congestion.png`` was its congestion map until
``top-15``'s replaced it; the
spine's middle, where the eight-way buses of the four clusters meet, is the
most used area)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1873743        318812           17.01%             0 /  0 /  0
   M3             2375913        625188           26.31%             0 /  0 /  0
   M4             1808672        339259           18.76%             0 /  0 /  0
   M5             1751535        369834           21.11%             0 /  0 /  0
   M6             1188918        164376           13.83%             0 /  0 /  0
   M7             1175504         96609            8.22%             0 /  0 /  0
   worst slack max -326.6 / tns max -135302.1 / worst slack min -136.1

These timing figures are before any repair after the tree, and the placed
repair was made with ideal clocks, so they say little about the closed design.
The detailed route's first pass left 24,797 markers after 38 minutes on five
threads (short 2,321 on M2, end-of-line keep-out 6,241 on M2); its later
passes were still running when this record was written.

Not done: setup and hold repair after the tree, the trial route's outcome (see
the runs table), the final stage, the GDS and the sign-off run of the top.
